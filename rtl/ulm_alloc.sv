// Segment allocator: dispatcher packets, the slot table and compaction.
// Segments are packed from row 0 in allocation order, and the cache keeps the rows from
// row 127 down to the top of the packed segments. A release lets the accesses already in
// flight for the slot drain, then the compaction engine scans the table for the lowest
// segment above the first gap and copies it down one row at a time, while the remap unit
// steers each access to the old or new row by the moved count.
module ulm_alloc #(
  parameter int TAG_ENTRIES = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  // Dispatcher
  input  logic             disp_valid,
  output logic             disp_ready,
  input  logic [63:0]      disp_data,
  output logic             disp_resp_valid,
  output logic [15:0]      disp_resp,

  // Slot table
  output logic [7:0]       slot_allocated,
  output logic [15:0][6:0] seg_base,
  output logic [15:0][6:0] seg_size,
  output logic             move_active,
  output logic [3:0]       move_seg,
  output logic [6:0]       move_base,
  output logic [6:0]       move_count,
  output logic             epoch,
  input  logic             old_epoch_busy,

  // Cache boundary
  output logic [6:0]       top,
  output logic [6:0]       limit,
  output logic             invalidate,
  output logic             cache_hold,
  input  logic             lsu_cache_busy,
  input  logic [TAG_ENTRIES-1:0] tag_pending,

  // Copy and clear requests
  output logic             copy_read_request,
  output logic [6:0]       copy_source_row,
  output logic [6:0]       copy_target_row,
  input  logic             copy_read_grant,
  input  logic             copy_write,
  output logic             clear_request,
  output logic [6:0]       clear_row,
  input  logic             clear_grant
);

  import ulm_pkg::*;

  // Packet states
  typedef enum logic [2:0] {
    D_IDLE,
    D_DECODE,
    D_DRAIN,
    D_ALLOC_WAIT,
    D_ALLOC_HOLD,
    D_ALLOC_CLEAR,
    D_CONFIG_WAIT
  } dispatch_state_t;

  // Left in its own encoding, because a re-encoded state register takes rst_n into the
  // new next-state logic.
  (* fsm_encoding = "none" *) dispatch_state_t state;

  logic [3:0] packet_kind;
  logic [2:0] packet_slot;
  logic [6:0] packet_regs;
  logic [6:0] packet_shared;
  logic [6:0] packet_limit;

  logic accept;
  logic release_now;

  assign accept = disp_valid && disp_ready;
  assign release_now = accept && disp_data[63:60] == KIND_RELEASE && slot_allocated[disp_data[2:0]];

  // Fit check of an allocation. Two segments of up to 127 rows each on top of up to 127
  // rows in use reach 381, so the new top needs nine bits.
  logic [7:0] alloc_rows;
  logic [8:0] alloc_top;
  logic       alloc_fits;

  assign alloc_rows = {1'b0, packet_regs} + {1'b0, packet_shared};
  assign alloc_top = {2'b00, top} + {1'b0, alloc_rows};
  assign alloc_fits = alloc_top <= 9'd127;

  // Cache entries whose rows the allocation takes
  logic [TAG_ENTRIES-1:0] taken;
  logic                   taken_pending;
  logic                   taken_waits;

  for (genvar entry = 0; entry < TAG_ENTRIES; entry++) begin : g_taken
    assign taken[entry] = 9'(127 - entry) < alloc_top;
  end

  assign taken_pending = (taken & tag_pending) != '0;

  // Cache entries at or above the limit that still wait for a fill
  logic [TAG_ENTRIES-1:0] above_limit;
  logic                   above_pending;

  for (genvar entry = 0; entry < TAG_ENTRIES; entry++) begin : g_above_limit
    assign above_limit[entry] = 7'(entry) >= limit;
  end

  assign above_pending = (above_limit & tag_pending) != '0;

  // Next states are kept as nets, so synthesis applies rst_n after them and cannot fold it
  // into their logic. rst_n arrives 470 ps into the cycle and must pass only the reset gate.
  (* keep *) logic taken_waits_next;

  assign taken_waits_next = taken_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_waits <= 1'b1;
    end else begin
      taken_waits <= taken_waits_next;
    end
  end

  // Compaction state
  typedef enum logic [2:0] {
    C_IDLE,
    C_SCAN,
    C_DECIDE,
    C_COPY,
    C_READ,
    C_WRITE,
    C_GAP
  } compact_state_t;

  (* fsm_encoding = "none" *) compact_state_t compact;

  logic       compact_request;
  logic       compact_idle;
  logic [6:0] cursor;
  logic [3:0] scan_index;
  logic       best_valid;
  logic [3:0] best_seg;
  logic [6:0] best_base;
  logic [6:0] best_size;

  assign compact_idle = compact == C_IDLE && !compact_request;

  // Response
  logic        release_pending;
  logic        commit;
  logic        respond;
  logic [3:0]  respond_status;
  logic        hold_settled;
  logic [1:0]  hold_left;
  logic [7:0]  clear_left;

  always_comb begin
    respond = 1'b0;
    respond_status = STATUS_DONE;
    case (state)
      D_DECODE: begin
        case (packet_kind)
          KIND_ALLOCATE: begin
            if (slot_allocated[packet_slot]) begin
              respond = 1'b1;
              respond_status = STATUS_BUSY;
            end
          end
          KIND_RELEASE: begin
            if (!release_pending) begin
              respond = 1'b1;
              respond_status = STATUS_NOT_FOUND;
            end
          end
          // Completed from D_CONFIG_WAIT
          KIND_CONFIGURE: begin
            respond = 1'b0;
          end
          KIND_INVALIDATE: begin
            respond = 1'b1;
          end
          default: begin
            respond = 1'b1;
            respond_status = STATUS_BAD_KIND;
          end
        endcase
      end
      D_DRAIN: begin
        respond = !old_epoch_busy;
      end
      D_ALLOC_WAIT: begin
        if (compact_idle && !alloc_fits) begin
          respond = 1'b1;
          respond_status = STATUS_NO_SPACE;
        end
      end
      D_ALLOC_CLEAR: begin
        respond = clear_left == 8'd0 && hold_left == 2'd0;
      end
      D_CONFIG_WAIT: begin
        respond = hold_left == 2'd0 && !above_pending;
        if (packet_limit == 7'd0 || {25'd0, packet_limit} > TAG_ENTRIES) begin
          respond_status = STATUS_LIMITED;
        end
      end
      default: begin
        respond = 1'b0;
      end
    endcase
  end

  // Dispatcher sequence

  assign commit = state == D_ALLOC_HOLD && hold_settled && !lsu_cache_busy && !taken_waits;

  (* keep *) dispatch_state_t state_next;
  (* keep *) logic disp_ready_next;
  (* keep *) logic disp_resp_valid_next;
  (* keep *) logic [15:0] disp_resp_next;
  (* keep *) logic release_pending_next;
  (* keep *) logic cache_hold_next;
  (* keep *) logic hold_settled_next;
  (* keep *) logic [6:0] limit_next;
  (* keep *) logic epoch_next;
  (* keep *) logic compact_request_next;
  (* keep *) logic [1:0] hold_left_next;
  (* keep *) logic [7:0] clear_left_next;
  (* keep *) logic [6:0] clear_row_next;

  always_comb begin
    state_next = state;
    disp_resp_next = disp_resp;
    release_pending_next = release_pending;
    cache_hold_next = cache_hold;
    hold_settled_next = hold_settled;
    limit_next = limit;
    epoch_next = epoch;
    compact_request_next = compact_request;
    hold_left_next = hold_left;
    clear_left_next = clear_left;
    clear_row_next = clear_row;
    disp_resp_valid_next = respond;
    if (respond) begin
      disp_resp_next = {packet_kind, respond_status, 5'd0,
                        (packet_kind == KIND_ALLOCATE || packet_kind == KIND_RELEASE) ? packet_slot : 3'd0};
    end
    disp_ready_next = state == D_IDLE && !accept;
    if (release_now) begin
      epoch_next = !epoch;
    end
    if (compact == C_DECIDE && compact_request) begin
      compact_request_next = 1'b0;
    end
    if (compact == C_IDLE && compact_request) begin
      compact_request_next = 1'b0;
    end
    case (state)
      D_IDLE: begin
        if (accept) begin
          state_next = D_DECODE;
          release_pending_next = release_now;
        end
      end
      D_DECODE: begin
        state_next = D_IDLE;
        case (packet_kind)
          KIND_ALLOCATE: begin
            if (!slot_allocated[packet_slot]) begin
              state_next = D_ALLOC_WAIT;
            end
          end
          KIND_RELEASE: begin
            if (release_pending) begin
              state_next = D_DRAIN;
            end
          end
          KIND_CONFIGURE: begin
            state_next = D_CONFIG_WAIT;
            hold_left_next = 2'd2;
            if (packet_limit == 7'd0) begin
              limit_next = 7'd1;
            end else if ({25'd0, packet_limit} > TAG_ENTRIES) begin
              limit_next = 7'(TAG_ENTRIES);
            end else begin
              limit_next = packet_limit;
            end
          end
          default: begin
            state_next = D_IDLE;
          end
        endcase
      end
      D_DRAIN: begin
        if (!old_epoch_busy) begin
          state_next = D_IDLE;
          compact_request_next = 1'b1;
        end
      end
      D_ALLOC_WAIT: begin
        if (compact_idle) begin
          if (alloc_fits) begin
            state_next = D_ALLOC_HOLD;
            cache_hold_next = 1'b1;
            hold_settled_next = 1'b0;
          end else begin
            state_next = D_IDLE;
          end
        end
      end
      D_ALLOC_HOLD: begin
        hold_settled_next = 1'b1;
        if (commit) begin
          state_next = D_ALLOC_CLEAR;
          hold_left_next = 2'd3;
          clear_left_next = alloc_rows;
          clear_row_next = top;
        end
      end
      D_ALLOC_CLEAR: begin
        if (hold_left != 2'd0) begin
          hold_left_next = hold_left - 2'd1;
        end else begin
          cache_hold_next = 1'b0;
        end
        if (clear_left == 8'd0 && hold_left == 2'd0) begin
          state_next = D_IDLE;
        end else if (clear_grant) begin
          clear_left_next = clear_left - 8'd1;
          clear_row_next = clear_row + 7'd1;
        end
      end
      // A miss in the second cycle after the decode can still take a victim from the old
      // active set, and it shows as pending a cycle later. The completion waits out both
      // cycles, then for every entry above the new limit to get its fill.
      D_CONFIG_WAIT: begin
        if (hold_left != 2'd0) begin
          hold_left_next = hold_left - 2'd1;
        end else if (!above_pending) begin
          state_next = D_IDLE;
        end
      end
      default: begin
        state_next = D_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= D_IDLE;
      disp_ready <= 1'b0;
      disp_resp_valid <= 1'b0;
      disp_resp <= 16'h0000;
      release_pending <= 1'b0;
      cache_hold <= 1'b0;
      hold_settled <= 1'b0;
      limit <= 7'(TAG_ENTRIES);
      epoch <= 1'b0;
      compact_request <= 1'b0;
      hold_left <= 2'd0;
      clear_left <= 8'd0;
      clear_row <= 7'd0;
    end else begin
      state <= state_next;
      disp_ready <= disp_ready_next;
      disp_resp_valid <= disp_resp_valid_next;
      disp_resp <= disp_resp_next;
      release_pending <= release_pending_next;
      cache_hold <= cache_hold_next;
      hold_settled <= hold_settled_next;
      limit <= limit_next;
      epoch <= epoch_next;
      compact_request <= compact_request_next;
      hold_left <= hold_left_next;
      clear_left <= clear_left_next;
      clear_row <= clear_row_next;
    end
  end

  assign clear_request = state == D_ALLOC_CLEAR && clear_left != 8'd0;
  assign invalidate = state == D_DECODE && packet_kind == KIND_INVALIDATE;

  // Packet fields
  (* keep *) logic [3:0] packet_kind_next;
  (* keep *) logic [2:0] packet_slot_next;
  (* keep *) logic [6:0] packet_regs_next;
  (* keep *) logic [6:0] packet_shared_next;
  (* keep *) logic [6:0] packet_limit_next;

  always_comb begin
    packet_kind_next = packet_kind;
    packet_slot_next = packet_slot;
    packet_regs_next = packet_regs;
    packet_shared_next = packet_shared;
    packet_limit_next = packet_limit;
    if (accept) begin
      packet_kind_next = disp_data[63:60];
      packet_slot_next = disp_data[2:0];
      packet_regs_next = disp_data[14:8];
      packet_shared_next = disp_data[22:16];
      packet_limit_next = disp_data[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_kind <= 4'd0;
      packet_slot <= 3'd0;
      packet_regs <= 7'd0;
      packet_shared <= 7'd0;
      packet_limit <= 7'd0;
    end else begin
      packet_kind <= packet_kind_next;
      packet_slot <= packet_slot_next;
      packet_regs <= packet_regs_next;
      packet_shared <= packet_shared_next;
      packet_limit <= packet_limit_next;
    end
  end

  // Slot table
  logic [7:0] slot_set;

  always_comb begin
    slot_set = 8'h00;
    if (state == D_ALLOC_CLEAR && clear_left == 8'd0 && hold_left == 2'd0) begin
      slot_set[packet_slot] = 1'b1;
    end
  end

  logic       move_done;
  logic [6:0] move_size;

  assign move_size = seg_size[move_seg];
  assign move_done = compact == C_WRITE && copy_write && move_count + 7'd1 == move_size;

  (* keep *) logic [7:0] slot_allocated_next;
  (* keep *) logic [15:0][6:0] seg_base_next;
  (* keep *) logic [15:0][6:0] seg_size_next;
  (* keep *) logic [6:0] top_next;

  always_comb begin
    slot_allocated_next = slot_allocated;
    seg_base_next = seg_base;
    seg_size_next = seg_size;
    top_next = top;
    for (int slot = 0; slot < 8; slot++) begin
      if (release_now && disp_data[2:0] == 3'(slot)) begin
        slot_allocated_next[slot] = 1'b0;
      end else if (slot_set[slot]) begin
        slot_allocated_next[slot] = 1'b1;
      end
    end
    if (commit) begin
      seg_base_next[{packet_slot, 1'b0}] = top;
      seg_size_next[{packet_slot, 1'b0}] = packet_regs;
      seg_base_next[{packet_slot, 1'b1}] = top + packet_regs;
      seg_size_next[{packet_slot, 1'b1}] = packet_shared;
      top_next = alloc_top[6:0];
    end
    if (move_done) begin
      seg_base_next[move_seg] = move_base;
    end
    if (compact == C_DECIDE && !compact_request && !best_valid) begin
      top_next = cursor;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_allocated <= 8'h00;
      seg_base <= '0;
      seg_size <= '0;
      top <= 7'd0;
    end else begin
      slot_allocated <= slot_allocated_next;
      seg_base <= seg_base_next;
      seg_size <= seg_size_next;
      top <= top_next;
    end
  end

  // Compaction engine
  logic       scan_hit;
  logic [6:0] scan_base;
  logic [6:0] scan_size;

  assign scan_base = seg_base[scan_index];
  assign scan_size = seg_size[scan_index];
  // A slot being released keeps its rows until its accesses have drained
  logic scan_live;

  assign scan_live = slot_allocated[scan_index[3:1]] || (state == D_DRAIN && packet_slot == scan_index[3:1]);
  assign scan_hit = scan_live
                 && scan_size != 7'd0
                 && scan_base >= cursor
                 && (!best_valid || scan_base < best_base);

  (* keep *) compact_state_t compact_next;
  (* keep *) logic [6:0] cursor_next;
  (* keep *) logic [3:0] scan_index_next;
  (* keep *) logic best_valid_next;
  (* keep *) logic [3:0] best_seg_next;
  (* keep *) logic [6:0] best_base_next;
  (* keep *) logic [6:0] best_size_next;
  (* keep *) logic move_active_next;
  (* keep *) logic [3:0] move_seg_next;
  (* keep *) logic [6:0] move_base_next;
  (* keep *) logic [6:0] move_count_next;

  always_comb begin
    compact_next = compact;
    cursor_next = cursor;
    scan_index_next = scan_index;
    best_valid_next = best_valid;
    best_seg_next = best_seg;
    best_base_next = best_base;
    best_size_next = best_size;
    move_active_next = move_active;
    move_seg_next = move_seg;
    move_base_next = move_base;
    move_count_next = move_count;
    case (compact)
      C_IDLE: begin
        if (compact_request) begin
          compact_next = C_SCAN;
          cursor_next = 7'd0;
          scan_index_next = 4'd0;
          best_valid_next = 1'b0;
        end
      end
      C_SCAN: begin
        if (scan_hit) begin
          best_valid_next = 1'b1;
          best_seg_next = scan_index;
          best_base_next = scan_base;
          best_size_next = scan_size;
        end
        scan_index_next = scan_index + 4'd1;
        if (scan_index == 4'd15) begin
          compact_next = C_DECIDE;
        end
      end
      C_DECIDE: begin
        scan_index_next = 4'd0;
        best_valid_next = 1'b0;
        if (compact_request) begin
          compact_next = C_SCAN;
          cursor_next = 7'd0;
        end else if (!best_valid) begin
          compact_next = C_IDLE;
        end else if (best_base == cursor) begin
          compact_next = C_SCAN;
          cursor_next = cursor + best_size;
        end else begin
          compact_next = C_COPY;
          move_active_next = 1'b1;
          move_seg_next = best_seg;
          move_base_next = cursor;
          move_count_next = 7'd0;
        end
      end
      C_COPY: begin
        if (copy_read_grant) begin
          compact_next = C_READ;
        end
      end
      C_READ: begin
        compact_next = C_WRITE;
      end
      C_WRITE: begin
        compact_next = C_GAP;
        if (move_done) begin
          move_active_next = 1'b0;
          cursor_next = cursor + move_size;
        end else if (copy_write) begin
          move_count_next = move_count + 7'd1;
        end
      end
      C_GAP: begin
        compact_next = move_active ? C_COPY : C_SCAN;
      end
      default: begin
        compact_next = C_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compact <= C_IDLE;
      cursor <= 7'd0;
      scan_index <= 4'd0;
      best_valid <= 1'b0;
      best_seg <= 4'd0;
      best_base <= 7'd0;
      best_size <= 7'd0;
      move_active <= 1'b0;
      move_seg <= 4'd0;
      move_base <= 7'd0;
      move_count <= 7'd0;
    end else begin
      compact <= compact_next;
      cursor <= cursor_next;
      scan_index <= scan_index_next;
      best_valid <= best_valid_next;
      best_seg <= best_seg_next;
      best_base <= best_base_next;
      best_size <= best_size_next;
      move_active <= move_active_next;
      move_seg <= move_seg_next;
      move_base <= move_base_next;
      move_count <= move_count_next;
    end
  end

  assign copy_read_request = compact == C_COPY;
  assign copy_source_row = seg_base[move_seg] + move_count;
  assign copy_target_row = move_base + move_count;

endmodule
