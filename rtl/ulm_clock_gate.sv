// Integrated clock gate of the kit, held open in reset and scan shift
module ulm_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,
  output logic gated_clk
);

  // The gate is open while rst_n is low so that a synchronous reset reaches every flop behind it.
  logic gate_enable;

  assign gate_enable = enable | ~rst_n;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
