module ulm #(
  // Tag entries are the area lever, accepted from 32 to 64. Trial synthesis at 64 came out
  // well above the planned 50,000 cells as placed, so the default is the low end.
  parameter int TAG_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  input  logic         oc_rd0_valid,
  output logic         oc_rd0_ready,
  input  logic [2:0]   oc_rd0_wg,
  input  logic [7:0]   oc_rd0_reg,
  input  logic [5:0]   oc_rd0_tag,
  input  logic         oc_rd1_valid,
  output logic         oc_rd1_ready,
  input  logic [2:0]   oc_rd1_wg,
  input  logic [7:0]   oc_rd1_reg,
  input  logic [5:0]   oc_rd1_tag,
  output logic         oc_rdata0_valid,
  output logic [5:0]   oc_rdata0_tag,
  output logic         oc_rdata0_err,
  output logic [511:0] oc_rdata0_data,
  output logic         oc_rdata1_valid,
  output logic [5:0]   oc_rdata1_tag,
  output logic         oc_rdata1_err,
  output logic [511:0] oc_rdata1_data,
  input  logic         oc_wr_valid,
  output logic         oc_wr_ready,
  input  logic [2:0]   oc_wr_wg,
  input  logic [7:0]   oc_wr_reg,
  input  logic [15:0]  oc_wr_mask,
  input  logic [511:0] oc_wr_data,

  input  logic         lsu_req_valid,
  output logic         lsu_req_ready,
  input  logic [1:0]   lsu_req_op,
  input  logic [2:0]   lsu_req_wg,
  input  logic [5:0]   lsu_req_tag,
  input  logic [15:0]  lsu_req_mask,
  input  logic [511:0] lsu_req_addr,
  input  logic [511:0] lsu_req_data,
  output logic         lsu_resp_valid,
  output logic [5:0]   lsu_resp_tag,
  output logic         lsu_resp_err,
  output logic [511:0] lsu_resp_data,

  input  logic         disp_valid,
  output logic         disp_ready,
  input  logic [63:0]  disp_data,
  output logic         disp_resp_valid,
  output logic [15:0]  disp_resp,

  output logic         l2_req_valid,
  output logic [63:0]  l2_req,
  input  logic         l2_req_credit,
  input  logic         l2_fill_valid,
  input  logic [5:0]   l2_fill_entry,
  input  logic [1:0]   l2_fill_beat,
  input  logic [255:0] l2_fill_data,
  output logic         l2_fill_credit,
  output logic         l2_link_up
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Slot table
  logic [7:0]       slot_allocated;
  logic [15:0][6:0] seg_base;
  logic [15:0][6:0] seg_size;
  logic             move_active;
  logic [3:0]       move_seg;
  logic [6:0]       move_base;
  logic [6:0]       move_count;
  logic             epoch;
  logic             oc_old_epoch;
  logic             lsu_old_epoch;

  // Cache boundary
  logic [6:0]             top;
  logic [6:0]             limit;
  logic                   invalidate;
  logic                   cache_hold;
  logic                   cache_busy;
  logic [TAG_ENTRIES-1:0] tag_pending;

  // Compaction requests
  logic        copy_read_request;
  logic [6:0]  copy_source_row;
  logic [6:0]  copy_target_row;
  logic        copy_read_grant;
  logic        copy_write;
  logic [15:0] copy_write_banks;
  logic [15:0] copy_merge_banks;
  logic        clear_request;
  logic [6:0]  clear_row;
  logic        clear_grant;

  ulm_alloc #(
    .TAG_ENTRIES (TAG_ENTRIES)
  ) u_alloc (
    .clk               (clk),
    .rst_n             (rst_n),
    .disp_valid        (disp_valid),
    .disp_ready        (disp_ready),
    .disp_data         (disp_data),
    .disp_resp_valid   (disp_resp_valid),
    .disp_resp         (disp_resp),
    .slot_allocated    (slot_allocated),
    .seg_base          (seg_base),
    .seg_size          (seg_size),
    .move_active       (move_active),
    .move_seg          (move_seg),
    .move_base         (move_base),
    .move_count        (move_count),
    .epoch             (epoch),
    .old_epoch_busy    (oc_old_epoch || lsu_old_epoch),
    .top               (top),
    .limit             (limit),
    .invalidate        (invalidate),
    .cache_hold        (cache_hold),
    .lsu_cache_busy    (cache_busy),
    .tag_pending       (tag_pending),
    .copy_read_request (copy_read_request),
    .copy_source_row   (copy_source_row),
    .copy_target_row   (copy_target_row),
    .copy_read_grant   (copy_read_grant),
    .copy_write        (copy_write),
    .clear_request     (clear_request),
    .clear_row         (clear_row),
    .clear_grant       (clear_grant)
  );

  // Register pipe
  logic [2:0][2:0] reg_check_wg;
  logic [2:0][6:0] reg_check_offset;
  logic [2:0]      reg_check_fits;
  logic            rd0_pend;
  logic            rd0_in_range;
  logic            rd0_half;
  logic            rd1_pend;
  logic            rd1_in_range;
  logic            rd1_half;
  logic            same_half;
  logic            write_after_rd0;
  logic            write_after_rd1;
  logic            wr_pend;
  logic            wr_in_range;
  logic            wr_half;
  logic [7:0]      wr_banks;
  logic [15:0]     wr_lanes;
  logic [511:0]    wr_data;
  logic [2:0][3:0] reg_seg;
  logic [2:0][6:0] reg_offset;
  logic [2:0][6:0] reg_row;
  logic [2:0]      reg_moving;
  logic [2:0]      reg_copy_source;
  logic            rd0_go;
  logic            rd1_go;
  logic            wr_go;
  logic            pipe_interference;
  logic            ret_rd0_half;
  logic            ret_rd0_err;
  logic            ret_rd1_half;
  logic            ret_rd1_err;
  logic [511:0]    ret_rd0_data;
  logic [511:0]    ret_rd1_data;

  ulm_oc_port u_oc_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .oc_rd0_valid      (oc_rd0_valid),
    .oc_rd0_ready      (oc_rd0_ready),
    .oc_rd0_wg         (oc_rd0_wg),
    .oc_rd0_reg        (oc_rd0_reg),
    .oc_rd0_tag        (oc_rd0_tag),
    .oc_rd1_valid      (oc_rd1_valid),
    .oc_rd1_ready      (oc_rd1_ready),
    .oc_rd1_wg         (oc_rd1_wg),
    .oc_rd1_reg        (oc_rd1_reg),
    .oc_rd1_tag        (oc_rd1_tag),
    .oc_rdata0_valid   (oc_rdata0_valid),
    .oc_rdata0_tag     (oc_rdata0_tag),
    .oc_rdata0_err     (oc_rdata0_err),
    .oc_rdata0_data    (oc_rdata0_data),
    .oc_rdata1_valid   (oc_rdata1_valid),
    .oc_rdata1_tag     (oc_rdata1_tag),
    .oc_rdata1_err     (oc_rdata1_err),
    .oc_rdata1_data    (oc_rdata1_data),
    .oc_wr_valid       (oc_wr_valid),
    .oc_wr_ready       (oc_wr_ready),
    .oc_wr_wg          (oc_wr_wg),
    .oc_wr_reg         (oc_wr_reg),
    .oc_wr_mask        (oc_wr_mask),
    .oc_wr_data        (oc_wr_data),
    .slot_allocated    (slot_allocated),
    .epoch             (epoch),
    .old_epoch_busy    (oc_old_epoch),
    .check_wg          (reg_check_wg),
    .check_offset      (reg_check_offset),
    .check_fits        (reg_check_fits),
    .rd0_pend          (rd0_pend),
    .rd0_in_range      (rd0_in_range),
    .rd0_half          (rd0_half),
    .rd1_pend          (rd1_pend),
    .rd1_in_range      (rd1_in_range),
    .rd1_half          (rd1_half),
    .same_half         (same_half),
    .write_after_rd0   (write_after_rd0),
    .write_after_rd1   (write_after_rd1),
    .wr_pend           (wr_pend),
    .wr_in_range       (wr_in_range),
    .wr_half           (wr_half),
    .wr_banks          (wr_banks),
    .wr_lanes          (wr_lanes),
    .wr_data           (wr_data),
    .map_seg           (reg_seg),
    .map_offset        (reg_offset),
    .rd0_go            (rd0_go),
    .rd1_go            (rd1_go),
    .wr_go             (wr_go),
    .pipe_interference (pipe_interference),
    .ret_rd0_half      (ret_rd0_half),
    .ret_rd0_err       (ret_rd0_err),
    .ret_rd1_half      (ret_rd1_half),
    .ret_rd1_err       (ret_rd1_err),
    .ret_rd0_data      (ret_rd0_data),
    .ret_rd1_data      (ret_rd1_data)
  );

  // LSU sequencer
  logic [2:0]        lsu_check_wg;
  logic [15:0][6:0]  lsu_check_offset;
  logic [15:0]       lsu_check_fits;
  logic              att_valid;
  logic              att_write;
  logic              att_global;
  logic [6:0]        att_row;
  logic [15:0]       att_banks;
  logic [3:0]        att_seg;
  logic [15:0][6:0]  att_offset;
  logic [15:0][1:0]  att_halves;
  logic [31:0][3:0]  att_select;
  logic [511:0]      att_data;
  logic              att_grant;
  logic [15:0][31:0] ret_lsu_select;
  logic [511:0]      ret_lsu_data;
  logic [24:0]       lookup_line;
  logic              lookup_valid;
  logic              lookup_pending;
  logic [5:0]        lookup_entry;
  logic              victim_valid;
  logic [5:0]        victim_entry;
  logic              miss_allocate;
  logic              l2_request_valid;
  logic [63:0]       l2_request;
  logic              l2_request_ready;

  ulm_lsu_seq #(
    .TAG_ENTRIES (TAG_ENTRIES)
  ) u_lsu_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lsu_req_valid    (lsu_req_valid),
    .lsu_req_ready    (lsu_req_ready),
    .lsu_req_op       (lsu_req_op),
    .lsu_req_wg       (lsu_req_wg),
    .lsu_req_tag      (lsu_req_tag),
    .lsu_req_mask     (lsu_req_mask),
    .lsu_req_addr     (lsu_req_addr),
    .lsu_req_data     (lsu_req_data),
    .lsu_resp_valid   (lsu_resp_valid),
    .lsu_resp_tag     (lsu_resp_tag),
    .lsu_resp_err     (lsu_resp_err),
    .lsu_resp_data    (lsu_resp_data),
    .slot_allocated   (slot_allocated),
    .epoch            (epoch),
    .old_epoch_busy   (lsu_old_epoch),
    .check_wg         (lsu_check_wg),
    .check_offset     (lsu_check_offset),
    .check_fits       (lsu_check_fits),
    .att_valid        (att_valid),
    .att_write        (att_write),
    .att_global       (att_global),
    .att_row          (att_row),
    .att_banks        (att_banks),
    .att_seg          (att_seg),
    .att_offset       (att_offset),
    .att_halves       (att_halves),
    .att_select       (att_select),
    .att_data         (att_data),
    .att_grant        (att_grant),
    .ret_select       (ret_lsu_select),
    .ret_data         (ret_lsu_data),
    .lookup_line      (lookup_line),
    .lookup_valid     (lookup_valid),
    .lookup_pending   (lookup_pending),
    .lookup_entry     (lookup_entry),
    .victim_valid     (victim_valid),
    .victim_entry     (victim_entry),
    .miss_allocate    (miss_allocate),
    .tag_pending      (tag_pending),
    .cache_hold       (cache_hold),
    .cache_busy       (cache_busy),
    .l2_request_valid (l2_request_valid),
    .l2_request       (l2_request),
    .l2_request_ready (l2_request_ready)
  );

  // Remapping
  logic [15:0][6:0] lsu_shared_row;
  logic             lsu_moving;
  logic [15:0]      lsu_copy_source;

  ulm_remap u_remap (
    .seg_base         (seg_base),
    .seg_size         (seg_size),
    .move_active      (move_active),
    .move_seg         (move_seg),
    .move_base        (move_base),
    .move_count       (move_count),
    .check_reg_wg     (reg_check_wg),
    .check_reg_offset (reg_check_offset),
    .check_reg_fits   (reg_check_fits),
    .check_lsu_wg     (lsu_check_wg),
    .check_lsu_offset (lsu_check_offset),
    .check_lsu_fits   (lsu_check_fits),
    .reg_seg          (reg_seg),
    .reg_offset       (reg_offset),
    .reg_row          (reg_row),
    .reg_moving       (reg_moving),
    .reg_copy_source  (reg_copy_source),
    .lsu_seg          (att_seg),
    .lsu_offset       (att_offset),
    .lsu_row          (lsu_shared_row),
    .lsu_moving       (lsu_moving),
    .lsu_copy_source  (lsu_copy_source)
  );

  logic [15:0][6:0] lsu_row;
  logic             lsu_writes_moving;
  logic [15:0]      lsu_source_banks;

  for (genvar bank = 0; bank < 16; bank++) begin : g_lsu_row
    assign lsu_row[bank] = att_global ? att_row : lsu_shared_row[bank];
  end

  assign lsu_writes_moving = att_write && !att_global && lsu_moving;
  assign lsu_source_banks = att_write && !att_global ? lsu_copy_source & att_banks : 16'h0000;

  // Cache tags and fill
  logic         fill_request;
  logic [6:0]   fill_row;
  logic [15:0]  fill_banks;
  logic [1:0]   fill_halves;
  logic [255:0] fill_data;
  logic         fill_grant;
  logic         fill_done;
  logic [5:0]   fill_entry;

  ulm_tags #(
    .TAG_ENTRIES (TAG_ENTRIES)
  ) u_tags (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .limit          (limit),
    .top            (top),
    .invalidate     (invalidate),
    .lookup_line    (lookup_line),
    .lookup_valid   (lookup_valid),
    .lookup_pending (lookup_pending),
    .lookup_entry   (lookup_entry),
    .victim_valid   (victim_valid),
    .victim_entry   (victim_entry),
    .miss_allocate  (miss_allocate),
    .fill_done      (fill_done),
    .fill_entry     (fill_entry),
    .pending        (tag_pending)
  );

  ulm_fill u_fill (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .link_up         (l2_link_up),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_entry   (l2_fill_entry),
    .l2_fill_beat    (l2_fill_beat),
    .l2_fill_data    (l2_fill_data),
    .write_request   (fill_request),
    .write_row       (fill_row),
    .write_banks     (fill_banks),
    .write_halves    (fill_halves),
    .write_data      (fill_data),
    .write_grant     (fill_grant),
    .fill_done       (fill_done),
    .fill_entry      (fill_entry)
  );

  ulm_l2_port u_l2_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .request_valid  (l2_request_valid),
    .request        (l2_request),
    .request_ready  (l2_request_ready),
    .fill_done      (fill_done),
    .l2_req_valid   (l2_req_valid),
    .l2_req         (l2_req),
    .l2_req_credit  (l2_req_credit),
    .l2_fill_credit (l2_fill_credit),
    .l2_link_up     (l2_link_up)
  );

  // Bank arbitration
  logic [15:0] read_rd0;
  logic [15:0] read_rd1;
  logic [15:0] read_lsu;
  logic [15:0] write_reg;
  logic [15:0] write_fill;
  logic [15:0] write_lsu;

  ulm_arbiter u_arbiter (
    .clk               (clk),
    .rst_n             (rst_n),
    .rd0_pend          (rd0_pend),
    .rd0_in_range      (rd0_in_range),
    .rd0_half          (rd0_half),
    .rd1_pend          (rd1_pend),
    .rd1_in_range      (rd1_in_range),
    .rd1_half          (rd1_half),
    .same_half         (same_half),
    .write_after_rd0   (write_after_rd0),
    .write_after_rd1   (write_after_rd1),
    .wr_pend           (wr_pend),
    .wr_in_range       (wr_in_range),
    .wr_half           (wr_half),
    .wr_banks          (wr_banks),
    .wr_moving         (reg_moving[2]),
    .wr_copy_source    (reg_copy_source[2]),
    .rd0_go            (rd0_go),
    .rd1_go            (rd1_go),
    .wr_go             (wr_go),
    .lsu_valid         (att_valid),
    .lsu_write         (att_write),
    .lsu_banks         (att_banks),
    .lsu_moving        (lsu_writes_moving),
    .lsu_copy_source   (lsu_source_banks),
    .lsu_grant         (att_grant),
    .fill_request      (fill_request),
    .fill_request_banks (fill_banks),
    .fill_grant        (fill_grant),
    .copy_read_request (copy_read_request),
    .clear_request     (clear_request),
    .copy_read_grant   (copy_read_grant),
    .clear_grant       (clear_grant),
    .copy_write        (copy_write),
    .copy_write_banks  (copy_write_banks),
    .copy_merge_banks  (copy_merge_banks),
    .read_rd0          (read_rd0),
    .read_rd1          (read_rd1),
    .read_lsu          (read_lsu),
    .write_reg         (write_reg),
    .write_fill        (write_fill),
    .write_lsu         (write_lsu),
    .pipe_interference (pipe_interference)
  );

  // Bank requests
  logic [15:0]       bank_read_enable;
  logic [15:0][6:0]  bank_read_row;
  logic [15:0][63:0] bank_read_data;
  logic [15:0]       bank_write_enable;
  logic [15:0][6:0]  bank_write_row;
  logic [15:0][1:0]  bank_write_halves;
  logic [15:0][63:0] bank_write_data;

  ulm_req_xbar u_req_xbar (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .read_rd0          (read_rd0),
    .read_rd1          (read_rd1),
    .read_lsu          (read_lsu),
    .read_copy         (copy_read_grant),
    .rd0_row           (reg_row[0]),
    .rd1_row           (reg_row[1]),
    .lsu_row           (lsu_row),
    .copy_source_row   (copy_source_row),
    .write_reg         (write_reg),
    .write_fill        (write_fill),
    .write_lsu         (write_lsu),
    .write_copy        (copy_write_banks),
    .merge_copy        (copy_merge_banks),
    .write_clear       (clear_grant),
    .wr_row            (reg_row[2]),
    .wr_lanes          (wr_lanes),
    .wr_data           (wr_data),
    .fill_row          (fill_row),
    .fill_halves       (fill_halves),
    .fill_data         (fill_data),
    .lsu_halves        (att_halves),
    .lsu_lane_select   (att_select),
    .lsu_data          (att_data),
    .copy_target_row   (copy_target_row),
    .clear_row         (clear_row),
    .bank_read_data    (bank_read_data),
    .bank_read_enable  (bank_read_enable),
    .bank_read_row     (bank_read_row),
    .bank_write_enable (bank_write_enable),
    .bank_write_row    (bank_write_row),
    .bank_write_halves (bank_write_halves),
    .bank_write_data   (bank_write_data)
  );

  // Pool banks
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    ulm_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .read_enable  (bank_read_enable[bank]),
      .read_row     (bank_read_row[bank]),
      .read_data    (bank_read_data[bank]),
      .write_enable (bank_write_enable[bank]),
      .write_row    (bank_write_row[bank]),
      .write_halves (bank_write_halves[bank]),
      .write_data   (bank_write_data[bank])
    );
  end

  // Return crossbar
  ulm_ret_xbar u_ret_xbar (
    .bank_read_data (bank_read_data),
    .rd0_half       (ret_rd0_half),
    .rd0_err        (ret_rd0_err),
    .rd1_half       (ret_rd1_half),
    .rd1_err        (ret_rd1_err),
    .lsu_select     (ret_lsu_select),
    .rd0_data       (ret_rd0_data),
    .rd1_data       (ret_rd1_data),
    .lsu_data       (ret_lsu_data)
  );

endmodule
