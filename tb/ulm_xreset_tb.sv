// Four-state reset of ulm from power-up and in mid-traffic, with the tag state probed in the netlist
`timescale 1ns/1ps
module ulm_xreset_tb;
  localparam int TAG_ENTRIES = 32;
  localparam int CONTROLS = 15;
  localparam int TIMEOUT = 400;

  logic clk = 1'b0;
  logic rst_n;

  logic oc_rd0_valid;
  wire oc_rd0_ready;
  logic [2:0] oc_rd0_wg;
  logic [7:0] oc_rd0_reg;
  logic [5:0] oc_rd0_tag;
  logic oc_rd1_valid;
  wire oc_rd1_ready;
  wire oc_rdata0_valid;
  wire [5:0] oc_rdata0_tag;
  wire oc_rdata0_err;
  wire [511:0] oc_rdata0_data;
  wire oc_rdata1_valid;
  wire [5:0] oc_rdata1_tag;
  wire oc_rdata1_err;
  wire [511:0] oc_rdata1_data;
  logic oc_wr_valid;
  wire oc_wr_ready;
  logic [2:0] oc_wr_wg;
  logic [7:0] oc_wr_reg;
  logic [15:0] oc_wr_mask;
  logic [511:0] oc_wr_data;

  logic lsu_req_valid;
  wire lsu_req_ready;
  logic [1:0] lsu_req_op;
  logic [2:0] lsu_req_wg;
  logic [5:0] lsu_req_tag;
  logic [15:0] lsu_req_mask;
  logic [511:0] lsu_req_addr;
  logic [511:0] lsu_req_data;
  wire lsu_resp_valid;
  wire [5:0] lsu_resp_tag;
  wire lsu_resp_err;
  wire [511:0] lsu_resp_data;

  logic disp_valid;
  wire disp_ready;
  logic [63:0] disp_data;
  wire disp_resp_valid;
  wire [15:0] disp_resp;

  wire l2_req_valid;
  wire [63:0] l2_req;
  logic l2_req_credit;
  logic l2_fill_valid;
  logic [5:0] l2_fill_entry;
  logic [1:0] l2_fill_beat;
  logic [255:0] l2_fill_data;
  wire l2_fill_credit;
  wire l2_link_up;

  wire [31:0] scan_out;

  ulm dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out),
    .oc_rd0_valid(oc_rd0_valid),
    .oc_rd0_ready(oc_rd0_ready),
    .oc_rd0_wg(oc_rd0_wg),
    .oc_rd0_reg(oc_rd0_reg),
    .oc_rd0_tag(oc_rd0_tag),
    .oc_rd1_valid(oc_rd1_valid),
    .oc_rd1_ready(oc_rd1_ready),
    .oc_rd1_wg(3'd0),
    .oc_rd1_reg(8'd0),
    .oc_rd1_tag(6'd0),
    .oc_rdata0_valid(oc_rdata0_valid),
    .oc_rdata0_tag(oc_rdata0_tag),
    .oc_rdata0_err(oc_rdata0_err),
    .oc_rdata0_data(oc_rdata0_data),
    .oc_rdata1_valid(oc_rdata1_valid),
    .oc_rdata1_tag(oc_rdata1_tag),
    .oc_rdata1_err(oc_rdata1_err),
    .oc_rdata1_data(oc_rdata1_data),
    .oc_wr_valid(oc_wr_valid),
    .oc_wr_ready(oc_wr_ready),
    .oc_wr_wg(oc_wr_wg),
    .oc_wr_reg(oc_wr_reg),
    .oc_wr_mask(oc_wr_mask),
    .oc_wr_data(oc_wr_data),
    .lsu_req_valid(lsu_req_valid),
    .lsu_req_ready(lsu_req_ready),
    .lsu_req_op(lsu_req_op),
    .lsu_req_wg(lsu_req_wg),
    .lsu_req_tag(lsu_req_tag),
    .lsu_req_mask(lsu_req_mask),
    .lsu_req_addr(lsu_req_addr),
    .lsu_req_data(lsu_req_data),
    .lsu_resp_valid(lsu_resp_valid),
    .lsu_resp_tag(lsu_resp_tag),
    .lsu_resp_err(lsu_resp_err),
    .lsu_resp_data(lsu_resp_data),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .disp_resp_valid(disp_resp_valid),
    .disp_resp(disp_resp),
    .l2_req_valid(l2_req_valid),
    .l2_req(l2_req),
    .l2_req_credit(l2_req_credit),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_entry(l2_fill_entry),
    .l2_fill_beat(l2_fill_beat),
    .l2_fill_data(l2_fill_data),
    .l2_fill_credit(l2_fill_credit),
    .l2_link_up(l2_link_up)
  );

  always #0.5 clk = ~clk;

  // tag state, tied to the netlist's flops by the generated probes
  wire [TAG_ENTRIES-1:0] tag_valid;
  wire [TAG_ENTRIES-1:0] tag_pending;
  wire [TAG_ENTRIES-1:0] tag_drop;
  `include "tag_probes.svh"

  // control outputs
  wire [CONTROLS-1:0] control = {
    oc_rd0_ready, oc_rd1_ready, oc_wr_ready, oc_rdata0_valid, oc_rdata0_err,
    oc_rdata1_valid, oc_rdata1_err, lsu_req_ready, lsu_resp_valid, lsu_resp_err,
    disp_ready, disp_resp_valid, l2_req_valid, l2_fill_credit, l2_link_up
  };

  function automatic string control_name(int bit_index);
    case (CONTROLS - 1 - bit_index)
      0: return "oc_rd0_ready";
      1: return "oc_rd1_ready";
      2: return "oc_wr_ready";
      3: return "oc_rdata0_valid";
      4: return "oc_rdata0_err";
      5: return "oc_rdata1_valid";
      6: return "oc_rdata1_err";
      7: return "lsu_req_ready";
      8: return "lsu_resp_valid";
      9: return "lsu_resp_err";
      10: return "disp_ready";
      11: return "disp_resp_valid";
      12: return "l2_req_valid";
      13: return "l2_fill_credit";
      default: return "l2_link_up";
    endcase
  endfunction

  // Every ready, every response valid, l2_link_up and l2_req_valid must be
  // low in reset. The err bits and l2_fill_credit only have to be known.
  function automatic bit low_in_reset(string name);
    return name.substr(name.len() - 6, name.len() - 1) == "_ready"
        || name.substr(name.len() - 6, name.len() - 1) == "_valid"
        || name == "l2_link_up";
  endfunction

  // results
  int cycle = 0;
  int checks = 0;
  int failures = 0;
  int resets = 0;

  task automatic report(bit passed, string what);
    checks++;
    if (passed) begin
      $display("PASS %s", what);
    end else begin
      failures++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic check_control(string when, bit in_reset);
    string bad = "";
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1)
        bad = {bad, " ", control_name(bit_index), "=", control[bit_index] === 1'bz ? "z" : "x"};
      else if (in_reset && low_in_reset(control_name(bit_index)) && control[bit_index] === 1'b1)
        bad = {bad, " ", control_name(bit_index), "=1"};
    end
    if (in_reset)
      report(bad == "", $sformatf("%s, cycle %0d: %0d control outputs known and low where required%s",
                                  when, cycle, CONTROLS, bad));
    else
      report(bad == "", $sformatf("%s, cycle %0d: %0d control outputs known%s", when, cycle, CONTROLS, bad));
  endtask

  task automatic check_tags(string when);
    report(tag_valid === '0, $sformatf("%s, cycle %0d: tag valid bits %b", when, cycle, tag_valid));
    report(tag_pending === '0 && tag_drop === '0,
           $sformatf("%s, cycle %0d: tag pending bits %b, drop bits %b", when, cycle, tag_pending, tag_drop));
  endtask

  function automatic int ones(logic [TAG_ENTRIES-1:0] bits);
    int count = 0;
    for (int entry = 0; entry < TAG_ENTRIES; entry++)
      count += bits[entry] === 1'b1;
    return count;
  endfunction

  // L2 responder
  //
  // It drives the block from its state at the end of the previous cycle, as
  // a registered L2 would, and sees a reset only through l2_link_up.
  logic [5:0] miss_entry [0:7];
  logic [24:0] miss_line [0:7];
  int miss_head = 0;
  int miss_tail = 0;
  bit link_seen = 0;
  int credits_owed = 0;
  int fill_credits = 0;
  bit filling = 0;
  int beat = 0;
  logic [5:0] fill_entry;
  logic [24:0] fill_line;
  int misses_taken = 0;

  function automatic logic [31:0] memory_word(logic [24:0] line, int word);
    return {2'b10, line[24:0], 5'(word)};
  endfunction

  task automatic l2_step();
    l2_req_credit = 1'b0;
    l2_fill_valid = 1'b0;
    if (link_seen) begin
      if (credits_owed > 0) begin
        l2_req_credit = 1'b1;
        credits_owed--;
      end
      if (!filling && miss_head != miss_tail && fill_credits > 0) begin
        fill_entry = miss_entry[miss_head % 8];
        fill_line = miss_line[miss_head % 8];
        miss_head++;
        fill_credits--;
        filling = 1;
        beat = 0;
      end
      if (filling) begin
        l2_fill_valid = 1'b1;
        l2_fill_entry = fill_entry;
        l2_fill_beat = 2'(beat);
        for (int word = 0; word < 8; word++)
          l2_fill_data[32*word +: 32] = memory_word(fill_line, 8 * beat + word);
        beat++;
        filling = beat < 4;
      end
    end

    if (l2_link_up !== 1'b1) begin
      link_seen = 0;
      credits_owed = 0;
      fill_credits = 0;
      filling = 0;
      miss_head = miss_tail;
    end else begin
      if (!link_seen) begin
        link_seen = 1;
        credits_owed = 4;
      end
      if (l2_fill_credit === 1'b1)
        fill_credits++;
      if (l2_req_valid === 1'b1) begin
        credits_owed++;
        if (l2_req[63:62] == 2'b01) begin
          miss_entry[miss_tail % 8] = l2_req[37:32];
          miss_line[miss_tail % 8] = l2_req[24:0];
          miss_tail++;
          misses_taken++;
        end
      end
    end
  endtask

  // Inputs change at the falling edge, after the outputs of the cycle are
  // sampled. A transfer happens at the next rising edge.
  bit watch_control = 0;

  task automatic tick();
    @(negedge clk);
    cycle++;
    if (watch_control)
      check_control("after reset", 0);
    l2_step();
  endtask

  task automatic apply_reset(string when, int cycles);
    rst_n = 1'b0;
    resets++;
    tick();
    for (int count = 1; count < cycles; count++) begin
      check_control($sformatf("%s, in reset", when), 1);
      tick();
    end
    check_control($sformatf("%s, last cycle of reset", when), 1);
    check_tags($sformatf("%s, last cycle of reset", when));
    rst_n = 1'b1;
    tick();
    check_control($sformatf("%s, first cycle after reset", when), 0);
    report(l2_link_up === 1'b1, $sformatf("%s, first cycle after reset, cycle %0d: l2_link_up is %b", when,
                                          cycle, l2_link_up));
    check_tags($sformatf("%s, first cycle after reset", when));
    watch_control = 1;
    repeat (4)
      tick();
    watch_control = 0;
  endtask

  // requests
  task automatic dispatch(logic [63:0] packet, output logic [15:0] response);
    int waited = 0;
    disp_valid = 1'b1;
    disp_data = packet;
    while (disp_ready !== 1'b1 && waited < TIMEOUT) begin
      tick();
      waited++;
    end
    tick();
    disp_valid = 1'b0;
    while (disp_resp_valid !== 1'b1 && waited < TIMEOUT) begin
      tick();
      waited++;
    end
    response = disp_resp;
    report(waited < TIMEOUT, $sformatf("dispatcher packet 0x%016h answered 0x%04h", packet, response));
  endtask

  task automatic register_write(int register_index, logic [511:0] data);
    int waited = 0;
    oc_wr_valid = 1'b1;
    oc_wr_wg = 3'd0;
    oc_wr_reg = 8'(register_index);
    oc_wr_mask = 16'hffff;
    oc_wr_data = data;
    while (oc_wr_ready !== 1'b1 && waited < TIMEOUT) begin
      tick();
      waited++;
    end
    tick();
    oc_wr_valid = 1'b0;
    report(waited < TIMEOUT, $sformatf("register write of row %0d taken", register_index));
  endtask

  task automatic register_read_request(int register_index, logic [5:0] tag);
    int waited = 0;
    oc_rd0_valid = 1'b1;
    oc_rd0_wg = 3'd0;
    oc_rd0_reg = 8'(register_index);
    oc_rd0_tag = tag;
    while (oc_rd0_ready !== 1'b1 && waited < TIMEOUT) begin
      tick();
      waited++;
    end
    tick();
    oc_rd0_valid = 1'b0;
    report(waited < TIMEOUT, $sformatf("register read of row %0d taken", register_index));
  endtask

  task automatic register_read(int register_index, logic [5:0] tag, logic [511:0] expected);
    int waited = 0;
    register_read_request(register_index, tag);
    while (oc_rdata0_valid !== 1'b1 && waited < TIMEOUT) begin
      tick();
      waited++;
    end
    report(waited < TIMEOUT && oc_rdata0_tag === tag && oc_rdata0_err === 1'b0 && oc_rdata0_data === expected,
           $sformatf("register read of row %0d returned tag %0d, err %b, %s data", register_index,
                     oc_rdata0_tag, oc_rdata0_err, oc_rdata0_data === expected ? "the written" : "wrong"));
  endtask

  task automatic load_request(logic [24:0] line, logic [5:0] tag);
    int waited = 0;
    lsu_req_valid = 1'b1;
    lsu_req_op = 2'd2;
    lsu_req_wg = 3'd0;
    lsu_req_tag = tag;
    lsu_req_mask = 16'h0001;
    lsu_req_addr = '0;
    lsu_req_addr[31:0] = {line, 7'd0};
    while (lsu_req_ready !== 1'b1 && waited < TIMEOUT) begin
      tick();
      waited++;
    end
    tick();
    lsu_req_valid = 1'b0;
    report(waited < TIMEOUT, $sformatf("global load of line 0x%07h taken", line));
  endtask

  task automatic global_load(logic [24:0] line, logic [5:0] tag);
    int waited = 0;
    load_request(line, tag);
    while (lsu_resp_valid !== 1'b1 && waited < TIMEOUT) begin
      tick();
      waited++;
    end
    report(waited < TIMEOUT && lsu_resp_tag === tag && lsu_resp_err === 1'b0
           && lsu_resp_data[31:0] === memory_word(line, 0),
           $sformatf("global load of line 0x%07h returned tag %0d, err %b, lane 0 0x%08h", line,
                     lsu_resp_tag, lsu_resp_err, lsu_resp_data[31:0]));
  endtask

  initial begin
    logic [63:0] packet;
    logic [15:0] response;
    logic [511:0] row;
    int waited;

    rst_n = 1'b0;
    oc_rd0_valid = 1'b0;
    oc_rd0_wg = '0;
    oc_rd0_reg = '0;
    oc_rd0_tag = '0;
    oc_rd1_valid = 1'b0;
    oc_wr_valid = 1'b0;
    oc_wr_wg = '0;
    oc_wr_reg = '0;
    oc_wr_mask = '0;
    oc_wr_data = '0;
    lsu_req_valid = 1'b0;
    lsu_req_op = '0;
    lsu_req_wg = '0;
    lsu_req_tag = '0;
    lsu_req_mask = '0;
    lsu_req_addr = '0;
    lsu_req_data = '0;
    disp_valid = 1'b0;
    disp_data = '0;
    l2_req_credit = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_entry = '0;
    l2_fill_beat = '0;
    l2_fill_data = '0;

    // power-up, every flop unknown
    apply_reset("power-up", 4);

    // registers of slot 0
    packet = '0;
    packet[63:60] = 4'd1;
    packet[22:16] = 7'd2;
    packet[14:8] = 7'd4;
    dispatch(packet, response);
    report(response[15:8] === 8'h10, $sformatf("allocate of slot 0 returned kind %0d, status %0d",
                                                 response[15:12], response[11:8]));
    for (int lane = 0; lane < 16; lane++)
      row[32*lane +: 32] = 32'h5a00_0000 + lane;
    register_write(3, row);
    register_read(3, 6'd1, row);

    // three cache lines through L2
    for (int line = 0; line < 3; line++)
      global_load(25'h12340 + 25'(line), 6'(2 + line));
    report(ones(tag_valid) == 3, $sformatf("before the reset, %0d tag entries valid after three line fills: %b",
                                         ones(tag_valid), tag_valid));

    // Reset in mid-traffic: a fourth miss whose fill is on the bus and a
    // register read taken one edge before rst_n falls.
    load_request(25'h12343, 6'd5);
    waited = 0;
    while (!(filling && beat == 1) && waited < TIMEOUT) begin
      tick();
      waited++;
    end
    register_read_request(3, 6'd6);
    report(waited < TIMEOUT && ones(tag_valid) == 3 && ones(tag_pending) == 1,
           $sformatf("reset with beat %0d of the fourth fill on the bus, tag valid bits %b, pending bits %b",
                     beat - 1, tag_valid, tag_pending));
    apply_reset("mid-traffic", 4);

    // the first miss after reset is served normally
    global_load(25'h12344, 6'd7);
    report(ones(tag_valid) == 1, $sformatf("after the reset, %0d tag entry valid after one line fill: %b",
                                         ones(tag_valid), tag_valid));

    $display("xreset-sim: %0d control outputs, %0d tag entries, %0d resets, %0d checks, %0d failed, %s",
             CONTROLS, TAG_ENTRIES, resets, checks, failures, failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #(20 * TIMEOUT);
    $display("xreset-sim: watchdog at cycle %0d, FAIL", cycle);
    $finish;
  end
endmodule
