// Bank arbitration for the P2 stage.
// The register pipe wins every bank port it needs, except in a cycle taken by a forced
// grant or by the write half of a compaction copy. The LSU, the fill buffer and the
// compaction engine share what is left, and one that has lost four cycles in a row gets
// a forced grant three cycles later. Forced grants rotate among the three and are spaced
// at least eight cycles apart, and every copy read counts as one of them, so the
// register pipe never loses more than two cycles in any eight. A write that reaches the
// copy's source row in the cycle after the copy read is merged into the copy's write.
module ulm_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  // Register group in P2
  input  logic        rd0_pend,
  input  logic        rd0_in_range,
  input  logic        rd0_half,
  input  logic        rd1_pend,
  input  logic        rd1_in_range,
  input  logic        rd1_half,
  input  logic        same_half,
  input  logic        write_after_rd0,
  input  logic        write_after_rd1,
  input  logic        wr_pend,
  input  logic        wr_in_range,
  input  logic        wr_half,
  input  logic [7:0]  wr_banks,
  input  logic        wr_moving,
  input  logic        wr_copy_source,
  output logic        rd0_go,
  output logic        rd1_go,
  output logic        wr_go,

  // LSU attempt in P2
  input  logic        lsu_valid,
  input  logic        lsu_write,
  input  logic [15:0] lsu_banks,
  input  logic        lsu_moving,
  input  logic [15:0] lsu_copy_source,
  output logic        lsu_grant,

  // Fill beat
  input  logic        fill_request,
  input  logic [15:0] fill_request_banks,
  output logic        fill_grant,

  // Compaction copy and row clear
  input  logic        copy_read_request,
  input  logic        clear_request,
  output logic        copy_read_grant,
  output logic        clear_grant,
  output logic        copy_write,
  output logic [15:0] copy_write_banks,
  output logic [15:0] copy_merge_banks,

  // Port selects for the request crossbar
  output logic [15:0] read_rd0,
  output logic [15:0] read_rd1,
  output logic [15:0] read_lsu,
  output logic [15:0] write_reg,
  output logic [15:0] write_fill,
  output logic [15:0] write_lsu,

  // A forced grant or a copy write may take the register pipe's ports next cycle
  output logic        pipe_interference
);

  localparam logic [15:0] LOWER = 16'h00ff;
  localparam logic [15:0] UPPER = 16'hff00;

  // Forced grant state
  logic [2:0] force_plan;
  logic [2:0] force_active;
  logic [2:0] cooldown;
  logic [1:0] rotate;
  logic [2:0] lost_lsu;
  logic [2:0] lost_fill;
  logic [2:0] lost_copy;
  logic       copy_read_stage;
  logic       copy_write_stage;

  logic force_lsu;
  logic force_fill;
  logic force_copy;

  assign force_lsu = force_active[0];
  assign force_fill = force_active[1];
  assign force_copy = force_active[2];

  // Banks of each request
  logic [15:0] rd0_banks;
  logic [15:0] rd1_banks;
  logic [15:0] wr_banks16;
  logic [15:0] lsu_read_banks;
  logic [15:0] lsu_write_banks;
  logic [15:0] fill_banks;
  logic        lsu_no_banks;

  assign rd0_banks = rd0_in_range ? (rd0_half ? UPPER : LOWER) : 16'h0000;
  assign rd1_banks = rd1_in_range ? (rd1_half ? UPPER : LOWER) : 16'h0000;
  assign wr_banks16 = wr_in_range ? (wr_half ? {wr_banks, 8'h00} : {8'h00, wr_banks}) : 16'h0000;
  assign lsu_read_banks = lsu_valid && !lsu_write ? lsu_banks : 16'h0000;
  assign lsu_write_banks = lsu_valid && lsu_write ? lsu_banks : 16'h0000;
  assign fill_banks = fill_request_banks;
  assign lsu_no_banks = lsu_banks == 16'h0000;

  // Ports taken by a forced grant
  logic [15:0] forced_read_banks;
  logic [15:0] forced_write_banks;

  always_comb begin
    forced_read_banks = 16'h0000;
    forced_write_banks = 16'h0000;
    if (force_lsu) begin
      forced_read_banks = lsu_read_banks;
      forced_write_banks = lsu_write_banks;
    end
    if (force_fill) begin
      forced_write_banks = fill_banks;
    end
    if (force_copy && copy_read_request) begin
      forced_read_banks = 16'hffff;
    end
    if (force_copy && clear_request) begin
      forced_write_banks = 16'hffff;
    end
  end

  // A forced copy read also holds back writes to the segment that is moving. Matching
  // the segment rather than the source row keeps the moved count off the grant paths.
  logic block_copy_source;

  assign block_copy_source = force_copy && copy_read_request;

  // Register reads
  assign rd0_go = rd0_pend && (rd0_banks & forced_read_banks) == 16'h0000;
  assign rd1_go = rd1_pend && !(same_half && rd0_pend) && (rd1_banks & forced_read_banks) == 16'h0000;

  logic [15:0] reg_read_banks;

  assign reg_read_banks = (rd0_go ? rd0_banks : 16'h0000) | (rd1_go ? rd1_banks : 16'h0000);

  // Register write, after both reads and never beside a read of its own row
  logic reads_done;
  logic wr_ports_free;

  assign reads_done = (!rd0_pend || rd0_go) && (!rd1_pend || rd1_go);
  assign wr_ports_free = (wr_banks16 & forced_write_banks) == 16'h0000
                      && !(copy_write_stage && wr_banks16 != 16'h0000)
                      && !(block_copy_source && wr_moving && wr_in_range);
  assign wr_go = wr_pend && reads_done && !(rd0_go && write_after_rd0) && !(rd1_go && write_after_rd1) && wr_ports_free;

  logic [15:0] reg_write_banks;

  assign reg_write_banks = wr_go ? wr_banks16 : 16'h0000;

  // The lower priorities yield to the register ports that the pipe can use this cycle
  // unless a forced grant stops it, rather than to those it is granted, so that their
  // grants do not wait for the register grants.
  logic [15:0] reg_read_asks;
  logic [15:0] reg_write_asks;
  logic        lsu_reads_ask;
  logic        lsu_writes_ask;

  assign reg_read_asks = (rd0_pend ? rd0_banks : 16'h0000)
                       | (rd1_pend && !(same_half && rd0_pend) ? rd1_banks : 16'h0000);
  assign reg_write_asks = wr_pend
                        && !(rd0_pend && write_after_rd0)
                        && !(rd1_pend && write_after_rd1)
                        && !(rd0_pend && rd1_pend && same_half) ? wr_banks16 : 16'h0000;
  assign lsu_reads_ask = lsu_read_banks != 16'h0000;
  assign lsu_writes_ask = lsu_write_banks != 16'h0000;

  // Fill beat
  assign fill_grant = fill_request
                   && (force_fill
                       || ((fill_banks & (reg_write_asks | forced_write_banks)) == 16'h0000
                           && !copy_write_stage));

  logic [15:0] fill_write_banks;

  assign fill_write_banks = fill_grant ? fill_banks : 16'h0000;

  // LSU access, all banks or none, behind the register pipe and any fill request
  logic lsu_read_free;
  logic lsu_write_free;

  assign lsu_read_free = (lsu_read_banks & (reg_read_asks | forced_read_banks)) == 16'h0000;
  assign lsu_write_free = (lsu_write_banks & (reg_write_asks | fill_banks | forced_write_banks)) == 16'h0000
                       && !copy_write_stage
                       && !(block_copy_source && lsu_moving);
  assign lsu_grant = lsu_valid && (lsu_no_banks || force_lsu || (lsu_write ? lsu_write_free : lsu_read_free));

  // Banks written to the copy's source row
  logic [15:0] source_write_banks;

  assign source_write_banks = (wr_copy_source ? reg_write_banks : 16'h0000)
                            | (write_lsu & lsu_copy_source);

  // Copy read, whole row, only in a cycle allowed to the forced grants and with no write
  // to the moving segment asked for
  logic budget_free;
  logic source_write_asks;

  assign budget_free = cooldown == 3'd0 && force_plan == 3'b000 && force_active == 3'b000;
  assign source_write_asks = (wr_pend && wr_in_range && wr_moving && wr_banks16 != 16'h0000)
                          || (lsu_writes_ask && lsu_moving);
  assign copy_read_grant = copy_read_request
                        && !copy_read_stage
                        && !copy_write_stage
                        && (force_copy || (budget_free && reg_read_asks == 16'h0000 && !lsu_reads_ask && !source_write_asks));

  // Row clear, whole row, in a cycle with no other write asked for
  assign clear_grant = clear_request
                    && (force_copy
                        || (reg_write_asks == 16'h0000 && !fill_request && !lsu_writes_ask && !copy_write_stage));

  // Copy stages: read in c, write in c+2
  assign copy_write = copy_write_stage;

  // Next states are kept as nets, so synthesis applies rst_n after them and cannot fold it
  // into their logic. rst_n arrives 470 ps into the cycle and must pass only the reset gate.
  (* keep *) logic copy_read_stage_next;
  (* keep *) logic copy_write_stage_next;

  assign copy_read_stage_next = copy_read_grant;
  assign copy_write_stage_next = copy_read_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_read_stage <= 1'b0;
      copy_write_stage <= 1'b0;
    end else begin
      copy_read_stage <= copy_read_stage_next;
      copy_write_stage <= copy_write_stage_next;
    end
  end

  // The copy's write selects the data of all 16 banks, about 1,000 loads, so each bank
  // gets its own copy of the stage. The keep attribute stops synthesis from merging them.
  for (genvar bank = 0; bank < 16; bank++) begin : g_copy_write
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy_write_banks[bank] <= 1'b0;
      end else begin
        copy_write_banks[bank] <= copy_read_stage;
      end
    end
  end

  // A write granted to the source row in c+1 missed the copy's read. It is still in its
  // bank's request register in c+2, where the crossbar merges it into the copy's data.
  (* keep *) logic [15:0] copy_merge_banks_next;

  assign copy_merge_banks_next = copy_read_stage ? source_write_banks : 16'h0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_merge_banks <= 16'h0000;
    end else begin
      copy_merge_banks <= copy_merge_banks_next;
    end
  end

  // Port selects
  assign read_rd0 = rd0_go ? rd0_banks : 16'h0000;
  assign read_rd1 = rd1_go ? rd1_banks : 16'h0000;
  assign read_lsu = lsu_grant ? lsu_read_banks : 16'h0000;
  assign write_reg = reg_write_banks;
  assign write_fill = fill_write_banks;
  assign write_lsu = lsu_grant ? lsu_write_banks : 16'h0000;

  // At most one source for each bank port
  logic [15:0] read_sources_ok;
  logic [15:0] write_sources_ok;

  for (genvar bank = 0; bank < 16; bank++) begin : g_check
    logic [3:0] read_sources;
    logic [4:0] write_sources;

    assign read_sources = {read_rd0[bank], read_rd1[bank], read_lsu[bank], copy_read_grant};
    assign write_sources = {write_reg[bank], write_fill[bank], write_lsu[bank], copy_write, clear_grant};
    assign read_sources_ok[bank] = (read_sources & (read_sources - 4'd1)) == 4'd0;
    assign write_sources_ok[bank] = (write_sources & (write_sources - 5'd1)) == 5'd0;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (read_sources_ok == 16'hffff);
      assert (write_sources_ok == 16'hffff);
    end
  end

  // Lost cycles in a row, counted one cycle late to keep them off the grant paths
  logic lsu_lost;
  logic fill_lost;
  logic copy_lost;

  (* keep *) logic lsu_lost_next;
  (* keep *) logic fill_lost_next;
  (* keep *) logic copy_lost_next;

  always_comb begin
    lsu_lost_next = lsu_valid && !lsu_grant;
    fill_lost_next = fill_request && !fill_grant;
    copy_lost_next = (copy_read_request && !copy_read_grant && !copy_read_stage && !copy_write_stage)
                  || (clear_request && !clear_grant);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lsu_lost <= 1'b0;
      fill_lost <= 1'b0;
      copy_lost <= 1'b0;
    end else begin
      lsu_lost <= lsu_lost_next;
      fill_lost <= fill_lost_next;
      copy_lost <= copy_lost_next;
    end
  end

  // Pick the next forced grant, rotating from the last one
  logic [2:0] starving;
  logic [2:0] pick;
  logic       plan_now;

  assign starving = {lost_copy >= 3'd3 && copy_lost, lost_fill >= 3'd3 && fill_lost, lost_lsu >= 3'd3 && lsu_lost};
  assign plan_now = budget_free && !copy_read_grant && starving != 3'b000;

  always_comb begin
    pick = 3'b000;
    case (rotate)
      2'd0: pick = starving[0] ? 3'b001 : (starving[1] ? 3'b010 : (starving[2] ? 3'b100 : 3'b000));
      2'd1: pick = starving[1] ? 3'b010 : (starving[2] ? 3'b100 : (starving[0] ? 3'b001 : 3'b000));
      default: pick = starving[2] ? 3'b100 : (starving[0] ? 3'b001 : (starving[1] ? 3'b010 : 3'b000));
    endcase
  end

  (* keep *) logic [2:0] force_plan_next;
  (* keep *) logic [2:0] force_active_next;
  (* keep *) logic [2:0] cooldown_next;
  (* keep *) logic [1:0] rotate_next;
  (* keep *) logic [2:0] lost_lsu_next;
  (* keep *) logic [2:0] lost_fill_next;
  (* keep *) logic [2:0] lost_copy_next;

  always_comb begin
    cooldown_next = cooldown;
    rotate_next = rotate;
    lost_lsu_next = lsu_lost ? (lost_lsu == 3'd4 ? 3'd4 : lost_lsu + 3'd1) : 3'd0;
    lost_fill_next = fill_lost ? (lost_fill == 3'd4 ? 3'd4 : lost_fill + 3'd1) : 3'd0;
    lost_copy_next = copy_lost ? (lost_copy == 3'd4 ? 3'd4 : lost_copy + 3'd1) : 3'd0;
    force_active_next = force_plan;
    force_plan_next = plan_now ? pick : 3'b000;
    if (plan_now || (copy_read_grant && !force_copy)) begin
      cooldown_next = 3'd7;
    end else if (cooldown != 3'd0) begin
      cooldown_next = cooldown - 3'd1;
    end
    if (plan_now) begin
      rotate_next = pick[0] ? 2'd1 : (pick[1] ? 2'd2 : 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_plan <= 3'b000;
      force_active <= 3'b000;
      cooldown <= 3'd0;
      rotate <= 2'd0;
      lost_lsu <= 3'd0;
      lost_fill <= 3'd0;
      lost_copy <= 3'd0;
    end else begin
      force_plan <= force_plan_next;
      force_active <= force_active_next;
      cooldown <= cooldown_next;
      rotate <= rotate_next;
      lost_lsu <= lost_lsu_next;
      lost_fill <= lost_fill_next;
      lost_copy <= lost_copy_next;
    end
  end

  assign pipe_interference = force_plan != 3'b000 || copy_read_stage;

endmodule
