// Clock gates held open in reset, checked at every gate cell
package ulm_gate_check_pkg;
  int gates_checked = 0;
endpackage

module ulm_gate_check (
  input logic clock,
  input logic enable
);

  bit reset_before = 1'b0;

  initial ulm_gate_check_pkg::gates_checked++;

  // ENA is read before the edge's updates, which is the value the cell's latch holds
  always @(posedge clock) begin
    if (!ulm_tb.rst_n && reset_before && !enable)
      ulm_tb.fail($sformatf("clock gate %m closed in the second or a later cycle of reset"));
    reset_before <= !ulm_tb.rst_n;
  end

endmodule

// A renamed gate cell would leave the check bound to nothing, so a run with no
// checked gate fails at its first edge.
module ulm_gate_count (
  input logic clock
);

  bit counted = 1'b0;

  always @(posedge clock) begin
    if (!counted && ulm_gate_check_pkg::gates_checked == 0)
      ulm_tb.fail("no clock gate cell carries the reset check");
    counted <= 1'b1;
  end

endmodule

// Bound to the kit cell rather than to ulm_clock_gate, because the mutant runs
// simulate a flattened design in which only library cells stay instances.
bind ICGx2_ASAP7_75t_L ulm_gate_check u_reset_open (
  .clock  (CLK),
  .enable (ENA)
);

bind ulm ulm_gate_count u_gate_count (
  .clock (clk)
);
