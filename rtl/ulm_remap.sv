// Slot table lookups: limit checks in P1 and pool rows in P2.
// Rows are computed in the same cycle as arbitration, so every issue attempt sees
// the current base and moved count of a segment that compaction is copying.
module ulm_remap (
  // Slot table
  input  logic [15:0][6:0] seg_base,
  input  logic [15:0][6:0] seg_size,
  input  logic             move_active,
  input  logic [3:0]       move_seg,
  input  logic [6:0]       move_base,
  input  logic [6:0]       move_count,

  // P1 limit checks of the register ports
  input  logic [2:0][2:0]  check_reg_wg,
  input  logic [2:0][6:0]  check_reg_offset,
  output logic [2:0]       check_reg_fits,

  // P1 limit checks of the LSU lanes
  input  logic [2:0]       check_lsu_wg,
  input  logic [15:0][6:0] check_lsu_offset,
  output logic [15:0]      check_lsu_fits,

  // P2 rows of the register ports
  input  logic [2:0][3:0]  reg_seg,
  input  logic [2:0][6:0]  reg_offset,
  output logic [2:0][6:0]  reg_row,
  output logic [2:0]       reg_moving,
  output logic [2:0]       reg_copy_source,

  // P2 rows of the LSU banks
  input  logic [3:0]       lsu_seg,
  input  logic [15:0][6:0] lsu_offset,
  output logic [15:0][6:0] lsu_row,
  output logic             lsu_moving,
  output logic [15:0]      lsu_copy_source
);

  // Register limit checks
  for (genvar port = 0; port < 3; port++) begin : g_reg_check
    assign check_reg_fits[port] = check_reg_offset[port] < seg_size[{check_reg_wg[port], 1'b0}];
  end

  // Shared limit checks
  logic [6:0] lsu_size;

  assign lsu_size = seg_size[{check_lsu_wg, 1'b1}];

  for (genvar lane = 0; lane < 16; lane++) begin : g_lsu_check
    assign check_lsu_fits[lane] = check_lsu_offset[lane] < lsu_size;
  end

  // Register rows
  for (genvar port = 0; port < 3; port++) begin : g_reg_row
    logic moving;
    logic moved;
    logic [6:0] base;

    assign moving = move_active && reg_seg[port] == move_seg;
    assign moved = moving && reg_offset[port] < move_count;
    assign base = moved ? move_base : seg_base[reg_seg[port]];
    assign reg_row[port] = base + reg_offset[port];
    assign reg_moving[port] = moving;
    assign reg_copy_source[port] = moving && reg_offset[port] == move_count;
  end

  // Shared rows
  logic [6:0] lsu_old_base;

  assign lsu_moving = move_active && lsu_seg == move_seg;
  assign lsu_old_base = seg_base[lsu_seg];

  for (genvar bank = 0; bank < 16; bank++) begin : g_lsu_row
    logic moved;
    logic [6:0] base;

    assign moved = lsu_moving && lsu_offset[bank] < move_count;
    assign base = moved ? move_base : lsu_old_base;
    assign lsu_row[bank] = base + lsu_offset[bank];
    assign lsu_copy_source[bank] = lsu_moving && lsu_offset[bank] == move_count;
  end

endmodule
