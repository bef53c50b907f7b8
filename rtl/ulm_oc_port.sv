// Operand collector front end: the register pipe from P0 to P2 and the read returns.
// The reads and the write accepted in one cycle form a group, which moves through P0 and
// P1 and then issues in P2 over one to three cycles (a same-half read pair or a write to
// a row read in the same cycle costs a cycle each). Ready is registered and is only
// raised when the group ahead is known to leave P2 in time, so an accepted group is never
// delayed by the groups before it, only by forced grants and copy writes.
module ulm_oc_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Collector ports
  input  logic             oc_rd0_valid,
  output logic             oc_rd0_ready,
  input  logic [2:0]       oc_rd0_wg,
  input  logic [7:0]       oc_rd0_reg,
  input  logic [5:0]       oc_rd0_tag,
  input  logic             oc_rd1_valid,
  output logic             oc_rd1_ready,
  input  logic [2:0]       oc_rd1_wg,
  input  logic [7:0]       oc_rd1_reg,
  input  logic [5:0]       oc_rd1_tag,
  output logic             oc_rdata0_valid,
  output logic [5:0]       oc_rdata0_tag,
  output logic             oc_rdata0_err,
  output logic [511:0]     oc_rdata0_data,
  output logic             oc_rdata1_valid,
  output logic [5:0]       oc_rdata1_tag,
  output logic             oc_rdata1_err,
  output logic [511:0]     oc_rdata1_data,
  input  logic             oc_wr_valid,
  output logic             oc_wr_ready,
  input  logic [2:0]       oc_wr_wg,
  input  logic [7:0]       oc_wr_reg,
  input  logic [15:0]      oc_wr_mask,
  input  logic [511:0]     oc_wr_data,

  // Slot state
  input  logic [7:0]       slot_allocated,
  input  logic             epoch,
  output logic             old_epoch_busy,

  // P1 limit checks
  output logic [2:0][2:0]  check_wg,
  output logic [2:0][6:0]  check_offset,
  input  logic [2:0]       check_fits,

  // P2 group
  output logic             rd0_pend,
  output logic             rd0_in_range,
  output logic             rd0_half,
  output logic             rd1_pend,
  output logic             rd1_in_range,
  output logic             rd1_half,
  output logic             same_half,
  output logic             write_after_rd0,
  output logic             write_after_rd1,
  output logic             wr_pend,
  output logic             wr_in_range,
  output logic             wr_half,
  output logic [7:0]       wr_banks,
  output logic [15:0]      wr_lanes,
  output logic [511:0]     wr_data,
  output logic [2:0][3:0]  map_seg,
  output logic [2:0][6:0]  map_offset,
  input  logic             rd0_go,
  input  logic             rd1_go,
  input  logic             wr_go,
  input  logic             pipe_interference,

  // P4 return
  output logic             ret_rd0_half,
  output logic             ret_rd0_err,
  output logic             ret_rd1_half,
  output logic             ret_rd1_err,
  input  logic [511:0]     ret_rd0_data,
  input  logic [511:0]     ret_rd1_data
);

  // P0 input registers
  logic       ready;
  logic       in_rd0_valid;
  logic       in_rd1_valid;
  logic       in_wr_valid;
  logic [2:0] in_rd0_wg;
  logic [2:0] in_rd1_wg;
  logic [2:0] in_wr_wg;
  logic [7:0] in_rd0_reg;
  logic [7:0] in_rd1_reg;
  logic [7:0] in_wr_reg;
  logic [5:0] in_rd0_tag;
  logic [5:0] in_rd1_tag;
  logic [2:0] in_slot_ok;
  logic       in_same_half;
  logic       in_after_rd0;
  logic       in_after_rd1;
  logic       in_epoch;
  logic [15:0]  in_wr_mask;
  logic [511:0] in_wr_data;

  assign oc_rd0_ready = ready;
  assign oc_rd1_ready = ready;
  assign oc_wr_ready = ready;

  logic accept;
  logic port_same_half;
  logic port_after_rd0;
  logic port_after_rd1;

  assign accept = ready && (oc_rd0_valid || oc_rd1_valid || oc_wr_valid);
  assign port_same_half = oc_rd0_valid && oc_rd1_valid && oc_rd0_reg[0] == oc_rd1_reg[0];
  assign port_after_rd0 = oc_rd0_valid && oc_wr_valid && oc_rd0_wg == oc_wr_wg && oc_rd0_reg == oc_wr_reg;
  assign port_after_rd1 = oc_rd1_valid && oc_wr_valid && oc_rd1_wg == oc_wr_wg && oc_rd1_reg == oc_wr_reg;

  // P1 group registers
  logic       map_pend0;
  logic       map_pend1;
  logic       map_pendw;
  logic       map_in_range0;
  logic       map_in_range1;
  logic       map_in_rangew;
  logic [2:0] map_wg0;
  logic [2:0] map_wg1;
  logic [2:0] map_wgw;
  logic [7:0] map_reg0;
  logic [7:0] map_reg1;
  logic [7:0] map_regw;
  logic [5:0] map_tag0;
  logic [5:0] map_tag1;
  logic       map_same_half;
  logic       map_after_rd0;
  logic       map_after_rd1;
  logic       map_epoch;
  logic [15:0]  map_wr_mask;
  logic [511:0] map_wr_data;

  // Group progress
  logic advance;
  logic pend0_next;
  logic pend1_next;
  logic pendw_next;
  logic in_valid;

  assign in_valid = in_rd0_valid || in_rd1_valid || in_wr_valid;
  assign advance = (!map_pend0 || rd0_go) && (!map_pend1 || rd1_go) && (!map_pendw || wr_go);
  assign pend0_next = advance ? in_rd0_valid : map_pend0 && !rd0_go;
  assign pend1_next = advance ? in_rd1_valid : map_pend1 && !rd1_go;
  assign pendw_next = advance ? in_wr_valid : map_pendw && !wr_go;

  // Cycles a group still needs in P2 when nothing interferes
  function automatic logic [1:0] cycles_left(input logic p0, input logic p1, input logic pw,
                                             input logic pair, input logic after0, input logic after1);
    logic [1:0] count;
    if (p0 && p1 && pair) begin
      count = (pw && after1) ? 2'd3 : 2'd2;
    end else if (p0 || p1) begin
      count = (pw && ((p0 && after0) || (p1 && after1))) ? 2'd2 : 2'd1;
    end else begin
      count = pw ? 2'd1 : 2'd0;
    end
    return count;
  endfunction

  // Registered ready. The port inputs reach it only through the accept and the stall
  // check of the group being accepted, because the collectors leave little of the cycle.
  logic [1:0] map_next_cycles;
  logic       in_stalls;
  logic       port_stalls;
  logic       ready_if_accept;
  logic       ready_if_idle;

  // Next states are kept as nets, so synthesis applies rst_n after them and cannot fold it
  // into their logic. rst_n arrives 470 ps into the cycle and must pass only the reset gate.
  (* keep *) logic       ready_next;

  always_comb begin
    if (advance) begin
      map_next_cycles = cycles_left(in_rd0_valid, in_rd1_valid, in_wr_valid, in_same_half, in_after_rd0, in_after_rd1);
    end else begin
      map_next_cycles = cycles_left(pend0_next, pend1_next, pendw_next, map_same_half, map_after_rd0, map_after_rd1);
    end
  end

  assign in_stalls = cycles_left(in_rd0_valid, in_rd1_valid, in_wr_valid, in_same_half, in_after_rd0, in_after_rd1) > 2'd1;
  assign port_stalls = port_same_half || port_after_rd0 || port_after_rd1;
  assign ready_if_accept = map_next_cycles <= 2'd1 && !pipe_interference;
  assign ready_if_idle = (in_valid && !advance)
                       ? (map_next_cycles <= 2'd1 && !pipe_interference && !in_stalls)
                       : (map_next_cycles <= 2'd2);
  assign ready_next = accept ? (ready_if_accept && !port_stalls) : ready_if_idle;

  // P0 control
  (* keep *) logic in_rd0_valid_next;
  (* keep *) logic in_rd1_valid_next;
  (* keep *) logic in_wr_valid_next;
  (* keep *) logic in_same_half_next;
  (* keep *) logic in_after_rd0_next;
  (* keep *) logic in_after_rd1_next;
  (* keep *) logic [2:0] in_slot_ok_next;
  (* keep *) logic in_epoch_next;

  always_comb begin
    in_rd0_valid_next = in_rd0_valid;
    in_rd1_valid_next = in_rd1_valid;
    in_wr_valid_next = in_wr_valid;
    in_same_half_next = in_same_half;
    in_after_rd0_next = in_after_rd0;
    in_after_rd1_next = in_after_rd1;
    in_slot_ok_next = in_slot_ok;
    in_epoch_next = in_epoch;
    if (accept) begin
      in_rd0_valid_next = oc_rd0_valid;
      in_rd1_valid_next = oc_rd1_valid;
      in_wr_valid_next = oc_wr_valid;
      in_same_half_next = port_same_half;
      in_after_rd0_next = port_after_rd0;
      in_after_rd1_next = port_after_rd1;
      in_slot_ok_next = {slot_allocated[oc_wr_wg], slot_allocated[oc_rd1_wg], slot_allocated[oc_rd0_wg]};
      in_epoch_next = epoch;
    end else if (advance) begin
      in_rd0_valid_next = 1'b0;
      in_rd1_valid_next = 1'b0;
      in_wr_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      in_rd0_valid <= 1'b0;
      in_rd1_valid <= 1'b0;
      in_wr_valid <= 1'b0;
      in_same_half <= 1'b0;
      in_after_rd0 <= 1'b0;
      in_after_rd1 <= 1'b0;
      in_slot_ok <= 3'b000;
      in_epoch <= 1'b0;
    end else begin
      ready <= ready_next;
      in_rd0_valid <= in_rd0_valid_next;
      in_rd1_valid <= in_rd1_valid_next;
      in_wr_valid <= in_wr_valid_next;
      in_same_half <= in_same_half_next;
      in_after_rd0 <= in_after_rd0_next;
      in_after_rd1 <= in_after_rd1_next;
      in_slot_ok <= in_slot_ok_next;
      in_epoch <= in_epoch_next;
    end
  end

  // P0 fields
  always_ff @(posedge clk) begin
    if (accept) begin
      in_rd0_wg <= oc_rd0_wg;
      in_rd1_wg <= oc_rd1_wg;
      in_wr_wg <= oc_wr_wg;
      in_rd0_reg <= oc_rd0_reg;
      in_rd1_reg <= oc_rd1_reg;
      in_wr_reg <= oc_wr_reg;
      in_rd0_tag <= oc_rd0_tag;
      in_rd1_tag <= oc_rd1_tag;
      in_wr_mask <= oc_wr_mask;
    end
  end

  // Write data groups
  logic in_data_clk;
  logic map_data_clk;
  logic load_map;

  assign load_map = advance && in_wr_valid;

  ulm_clock_gate u_in_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (accept && oc_wr_valid),
    .gated_clk (in_data_clk)
  );

  ulm_clock_gate u_map_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (load_map),
    .gated_clk (map_data_clk)
  );

  always_ff @(posedge in_data_clk) begin
    in_wr_data <= oc_wr_data;
  end

  always_ff @(posedge map_data_clk) begin
    map_wr_data <= in_wr_data;
  end

  // The registered ready must never take a group that P0 cannot hold
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!accept || !in_valid || advance);
    end
  end

  // P1 limit checks
  assign check_wg = {in_wr_wg, in_rd1_wg, in_rd0_wg};
  assign check_offset = {in_wr_reg[7:1], in_rd1_reg[7:1], in_rd0_reg[7:1]};

  // P1 control
  (* keep *) logic map_pend0_next;
  (* keep *) logic map_pend1_next;
  (* keep *) logic map_pendw_next;
  (* keep *) logic map_in_range0_next;
  (* keep *) logic map_in_range1_next;
  (* keep *) logic map_in_rangew_next;
  (* keep *) logic map_same_half_next;
  (* keep *) logic map_after_rd0_next;
  (* keep *) logic map_after_rd1_next;
  (* keep *) logic map_epoch_next;

  always_comb begin
    map_in_range0_next = map_in_range0;
    map_in_range1_next = map_in_range1;
    map_in_rangew_next = map_in_rangew;
    map_same_half_next = map_same_half;
    map_after_rd0_next = map_after_rd0;
    map_after_rd1_next = map_after_rd1;
    map_epoch_next = map_epoch;
    map_pend0_next = pend0_next;
    map_pend1_next = pend1_next;
    map_pendw_next = pendw_next;
    if (advance) begin
      map_in_range0_next = in_slot_ok[0] && check_fits[0];
      map_in_range1_next = in_slot_ok[1] && check_fits[1];
      map_in_rangew_next = in_slot_ok[2] && check_fits[2];
      map_same_half_next = in_same_half;
      map_after_rd0_next = in_after_rd0;
      map_after_rd1_next = in_after_rd1;
      map_epoch_next = in_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_pend0 <= 1'b0;
      map_pend1 <= 1'b0;
      map_pendw <= 1'b0;
      map_in_range0 <= 1'b0;
      map_in_range1 <= 1'b0;
      map_in_rangew <= 1'b0;
      map_same_half <= 1'b0;
      map_after_rd0 <= 1'b0;
      map_after_rd1 <= 1'b0;
      map_epoch <= 1'b0;
    end else begin
      map_pend0 <= map_pend0_next;
      map_pend1 <= map_pend1_next;
      map_pendw <= map_pendw_next;
      map_in_range0 <= map_in_range0_next;
      map_in_range1 <= map_in_range1_next;
      map_in_rangew <= map_in_rangew_next;
      map_same_half <= map_same_half_next;
      map_after_rd0 <= map_after_rd0_next;
      map_after_rd1 <= map_after_rd1_next;
      map_epoch <= map_epoch_next;
    end
  end

  // P1 fields
  always_ff @(posedge clk) begin
    if (advance) begin
      map_wg0 <= in_rd0_wg;
      map_wg1 <= in_rd1_wg;
      map_wgw <= in_wr_wg;
      map_reg0 <= in_rd0_reg;
      map_reg1 <= in_rd1_reg;
      map_regw <= in_wr_reg;
      map_tag0 <= in_rd0_tag;
      map_tag1 <= in_rd1_tag;
      map_wr_mask <= in_wr_mask;
    end
  end

  // P2 outputs
  assign rd0_pend = map_pend0;
  assign rd1_pend = map_pend1;
  assign wr_pend = map_pendw;
  assign rd0_in_range = map_in_range0;
  assign rd1_in_range = map_in_range1;
  assign wr_in_range = map_in_rangew;
  assign rd0_half = map_reg0[0];
  assign rd1_half = map_reg1[0];
  assign wr_half = map_regw[0];
  assign same_half = map_same_half;
  assign write_after_rd0 = map_after_rd0;
  assign write_after_rd1 = map_after_rd1;
  assign wr_lanes = map_wr_mask;
  assign wr_data = map_wr_data;
  assign map_seg = {{map_wgw, 1'b0}, {map_wg1, 1'b0}, {map_wg0, 1'b0}};
  assign map_offset = {map_regw[7:1], map_reg1[7:1], map_reg0[7:1]};

  for (genvar pair = 0; pair < 8; pair++) begin : g_wr_banks
    assign wr_banks[pair] = map_wr_mask[2 * pair] | map_wr_mask[2 * pair + 1];
  end

  assign old_epoch_busy = (in_valid && in_epoch != epoch)
                       || ((map_pend0 || map_pend1 || map_pendw) && map_epoch != epoch);

  // P3 and P4 tracking of the reads
  logic       mem_valid0;
  logic       mem_valid1;
  logic       mem_err0;
  logic       mem_err1;
  logic       mem_half0;
  logic       mem_half1;
  logic [5:0] mem_tag0;
  logic [5:0] mem_tag1;
  logic       ret_valid0;
  logic       ret_valid1;
  logic       ret_err0;
  logic       ret_err1;
  logic       ret_half0;
  logic       ret_half1;
  logic [5:0] ret_tag0;
  logic [5:0] ret_tag1;

  (* keep *) logic mem_valid0_next;
  (* keep *) logic mem_valid1_next;
  (* keep *) logic ret_valid0_next;
  (* keep *) logic ret_valid1_next;
  (* keep *) logic oc_rdata0_valid_next;
  (* keep *) logic oc_rdata1_valid_next;

  assign mem_valid0_next = rd0_go;
  assign mem_valid1_next = rd1_go;
  assign ret_valid0_next = mem_valid0;
  assign ret_valid1_next = mem_valid1;
  assign oc_rdata0_valid_next = ret_valid0;
  assign oc_rdata1_valid_next = ret_valid1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_valid0 <= 1'b0;
      mem_valid1 <= 1'b0;
      ret_valid0 <= 1'b0;
      ret_valid1 <= 1'b0;
      oc_rdata0_valid <= 1'b0;
      oc_rdata1_valid <= 1'b0;
    end else begin
      mem_valid0 <= mem_valid0_next;
      mem_valid1 <= mem_valid1_next;
      ret_valid0 <= ret_valid0_next;
      ret_valid1 <= ret_valid1_next;
      oc_rdata0_valid <= oc_rdata0_valid_next;
      oc_rdata1_valid <= oc_rdata1_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    mem_err0 <= !map_in_range0;
    mem_err1 <= !map_in_range1;
    mem_half0 <= map_reg0[0];
    mem_half1 <= map_reg1[0];
    mem_tag0 <= map_tag0;
    mem_tag1 <= map_tag1;
    ret_err0 <= mem_err0;
    ret_err1 <= mem_err1;
    ret_half0 <= mem_half0;
    ret_half1 <= mem_half1;
    ret_tag0 <= mem_tag0;
    ret_tag1 <= mem_tag1;
  end

  assign ret_rd0_half = ret_half0;
  assign ret_rd0_err = ret_err0;
  assign ret_rd1_half = ret_half1;
  assign ret_rd1_err = ret_err1;

  // Output registers
  logic out_clk0;
  logic out_clk1;

  ulm_clock_gate u_out_gate0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (ret_valid0),
    .gated_clk (out_clk0)
  );

  ulm_clock_gate u_out_gate1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (ret_valid1),
    .gated_clk (out_clk1)
  );

  always_ff @(posedge out_clk0) begin
    oc_rdata0_data <= ret_rd0_data;
  end

  always_ff @(posedge out_clk1) begin
    oc_rdata1_data <= ret_rd1_data;
  end

  (* keep *) logic [5:0] oc_rdata0_tag_next;
  (* keep *) logic oc_rdata0_err_next;
  (* keep *) logic [5:0] oc_rdata1_tag_next;
  (* keep *) logic oc_rdata1_err_next;

  always_comb begin
    oc_rdata0_tag_next = oc_rdata0_tag;
    oc_rdata0_err_next = oc_rdata0_err;
    oc_rdata1_tag_next = oc_rdata1_tag;
    oc_rdata1_err_next = oc_rdata1_err;
    if (ret_valid0) begin
      oc_rdata0_tag_next = ret_tag0;
      oc_rdata0_err_next = ret_err0;
    end
    if (ret_valid1) begin
      oc_rdata1_tag_next = ret_tag1;
      oc_rdata1_err_next = ret_err1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oc_rdata0_tag <= 6'd0;
      oc_rdata0_err <= 1'b0;
      oc_rdata1_tag <= 6'd0;
      oc_rdata1_err <= 1'b0;
    end else begin
      oc_rdata0_tag <= oc_rdata0_tag_next;
      oc_rdata0_err <= oc_rdata0_err_next;
      oc_rdata1_tag <= oc_rdata1_tag_next;
      oc_rdata1_err <= oc_rdata1_err_next;
    end
  end

endmodule
