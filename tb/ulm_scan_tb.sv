// Scan shift of the ulm netlist, written out bit by bit for the chain check
`timescale 1ns/1ps
module ulm_scan_tb;
  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;
  logic [31:0] scan_in;
  wire [31:0] scan_out;

  // Every functional input is held low. A shift must not depend on them.
  ulm dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .oc_rd0_valid(1'b0),
    .oc_rd0_wg(3'd0),
    .oc_rd0_reg(8'd0),
    .oc_rd0_tag(6'd0),
    .oc_rd1_valid(1'b0),
    .oc_rd1_wg(3'd0),
    .oc_rd1_reg(8'd0),
    .oc_rd1_tag(6'd0),
    .oc_wr_valid(1'b0),
    .oc_wr_wg(3'd0),
    .oc_wr_reg(8'd0),
    .oc_wr_mask(16'd0),
    .oc_wr_data(512'd0),
    .lsu_req_valid(1'b0),
    .lsu_req_op(2'd0),
    .lsu_req_wg(3'd0),
    .lsu_req_tag(6'd0),
    .lsu_req_mask(16'd0),
    .lsu_req_addr(512'd0),
    .lsu_req_data(512'd0),
    .disp_valid(1'b0),
    .disp_data(64'd0),
    .l2_req_credit(1'b0),
    .l2_fill_valid(1'b0),
    .l2_fill_entry(6'd0),
    .l2_fill_beat(2'd0),
    .l2_fill_data(256'd0)
  );

  always #0.5 clk = ~clk;

  int cycles;
  int seed = 1;
  string stream_path;
  int stream;
  logic [31:0] seen;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stream=%s", stream_path)) begin
      $display("ulm_scan_tb: +cycles and +stream are needed");
      $fatal(1);
    end
    void'($value$plusargs("seed=%d", seed));
    stream = $fopen(stream_path, "w");
    if (stream == 0) begin
      $display("ulm_scan_tb: cannot write %s", stream_path);
      $fatal(1);
    end

    // rst_n is held high, so every clock gate is opened by scan_en alone
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = $urandom(seed);

    // one line per cycle: scan_in as driven, then scan_out as seen just before
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen = scan_out;
      scan_in = $urandom;
      $fdisplay(stream, "%b %b", scan_in, seen);
    end
    $fclose(stream);
    $display("ulm_scan_tb: %0d shift cycles written to %s", cycles, stream_path);
    $finish;
  end
endmodule
