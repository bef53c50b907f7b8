// Integrated clock gate of the kit, held open in reset and scan shift
module ulm_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,
  output logic gated_clk
);

  // The gate opens from the second cycle of reset on, so that a synchronous
  // reset reaches every flop behind it. rst_n is registered first because the
  // gate's enable is sampled well ahead of the flops' clock edge, and rst_n
  // arrives too late in the cycle to reach every gate across the die.
  logic reset_hold;
  logic gate_enable;

  always_ff @(posedge clk) begin
    reset_hold <= ~rst_n;
  end

  assign gate_enable = enable | reset_hold;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
