// Request crossbar: steers the P2 winners into each bank's request registers
module ulm_req_xbar (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Read port winners
  input  logic [15:0]          read_rd0,
  input  logic [15:0]          read_rd1,
  input  logic [15:0]          read_lsu,
  input  logic                 read_copy,
  input  logic [6:0]           rd0_row,
  input  logic [6:0]           rd1_row,
  input  logic [15:0][6:0]     lsu_row,
  input  logic [6:0]           copy_source_row,

  // Write port winners
  input  logic [15:0]          write_reg,
  input  logic [15:0]          write_fill,
  input  logic [15:0]          write_lsu,
  input  logic [15:0]          write_copy,
  input  logic [15:0]          merge_copy,
  input  logic                 write_clear,
  input  logic [6:0]           wr_row,
  input  logic [15:0]          wr_lanes,
  input  logic [511:0]         wr_data,
  input  logic [6:0]           fill_row,
  input  logic [1:0]           fill_halves,
  input  logic [255:0]         fill_data,
  input  logic [15:0][1:0]     lsu_halves,
  input  logic [31:0][3:0]     lsu_lane_select,
  input  logic [511:0]         lsu_data,
  input  logic [6:0]           copy_target_row,
  input  logic [6:0]           clear_row,

  // Bank read data, for the copy write
  input  logic [15:0][63:0]    bank_read_data,

  // Request registers
  output logic [15:0]          bank_read_enable,
  output logic [15:0][6:0]     bank_read_row,
  output logic [15:0]          bank_write_enable,
  output logic [15:0][6:0]     bank_write_row,
  output logic [15:0][1:0]     bank_write_halves,
  output logic [15:0][63:0]    bank_write_data
);

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    localparam int PAIR = bank % 8;

    // Read side. Both enables are kept as nets so that rst_n meets their flops at the
    // reset gate.
    (* keep *) logic read_any;
    logic [6:0] read_row;

    assign read_any = read_rd0[bank] | read_rd1[bank] | read_lsu[bank] | read_copy;

    // The LSU's row is the default, so that its grant, which is formed last and reaches
    // every bank, selects nothing here: it only enables the register. The sources are
    // one-hot, so with the LSU granted no other select is set.
    always_comb begin
      read_row = lsu_row[bank];
      if (read_copy) read_row = copy_source_row;
      if (read_rd1[bank]) read_row = rd1_row;
      if (read_rd0[bank]) read_row = rd0_row;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_read_enable[bank] <= 1'b0;
      end else begin
        bank_read_enable[bank] <= read_any;
      end
    end

    always_ff @(posedge clk) begin
      if (read_any) begin
        bank_read_row[bank] <= read_row;
      end
    end

    // Store data of the LSU, one lane for each half. The selects are decoded from the
    // LSU's own registers only: the LSU is the default write source below, so its grant
    // (formed last, after the other sources' asks) selects no data bit.
    logic [1:0][15:0] lsu_take;
    logic [31:0]      lsu_low;
    logic [31:0]      lsu_high;

    always_comb begin
      lsu_low = 32'd0;
      lsu_high = 32'd0;
      for (int lane = 0; lane < 16; lane++) begin
        lsu_take[0][lane] = lsu_lane_select[2 * bank] == 4'(lane);
        lsu_take[1][lane] = lsu_lane_select[2 * bank + 1] == 4'(lane);
        lsu_low = lsu_low | ({32{lsu_take[0][lane]}} & lsu_data[32 * lane +: 32]);
        lsu_high = lsu_high | ({32{lsu_take[1][lane]}} & lsu_data[32 * lane +: 32]);
      end
    end

    // Write side
    (* keep *) logic write_any;
    logic [6:0]  write_row;
    logic [1:0]  write_halves;
    logic [63:0] write_data;
    logic [6:0]  write_row_q;
    logic [1:0]  write_halves_q;
    logic [63:0] write_data_q;

    // Copy data, with the halves of a write to the source row that is still held in the
    // request register laid over the row as the macro read it
    logic [63:0] merge_mask;
    logic [63:0] copy_data;

    assign merge_mask = {{32{merge_copy[bank] & write_halves_q[1]}},
                         {32{merge_copy[bank] & write_halves_q[0]}}};
    assign copy_data = (bank_read_data[bank] & ~merge_mask) | (write_data_q & merge_mask);

    assign write_any = write_reg[bank] | write_fill[bank] | write_lsu[bank] | write_copy[bank] | write_clear;

    // The arbiter grants at most one write source to a bank, so the selects are one-hot.
    // The LSU, the lowest priority, is the default: its fields are taken when no other
    // source is granted, and the registers load only when some source is (write_any). A
    // clear writes zero data. The LSU's grant thus reaches only the enables.
    logic lsu_default;

    assign lsu_default = !(write_reg[bank] | write_fill[bank] | write_copy[bank] | write_clear);

    always_comb begin
      write_row = ({7{write_reg[bank]}} & wr_row)
                | ({7{write_fill[bank]}} & fill_row)
                | ({7{lsu_default}} & lsu_row[bank])
                | ({7{write_copy[bank]}} & copy_target_row)
                | ({7{write_clear}} & clear_row);
      write_halves = ({2{write_reg[bank]}} & wr_lanes[2 * PAIR +: 2])
                   | ({2{write_fill[bank]}} & fill_halves)
                   | ({2{lsu_default}} & lsu_halves[bank])
                   | {2{write_copy[bank] | write_clear}};
      write_data = ({64{write_reg[bank]}} & wr_data[64 * PAIR +: 64])
                 | ({64{write_fill[bank]}} & {2{fill_data[32 * PAIR +: 32]}})
                 | ({64{lsu_default}} & {lsu_high, lsu_low})
                 | ({64{write_copy[bank]}} & copy_data);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_write_enable[bank] <= 1'b0;
      end else begin
        bank_write_enable[bank] <= write_any;
      end
    end

    // Write data group
    logic write_clk;

    ulm_clock_gate u_write_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .enable    (write_any),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_row_q <= write_row;
      write_halves_q <= write_halves;
      write_data_q <= write_data;
    end

    assign bank_write_row[bank] = write_row_q;
    assign bank_write_halves[bank] = write_halves_q;
    assign bank_write_data[bank] = write_data_q;
  end

endmodule
