// LSU lane sequencer: one request at a time, split into bank accesses, in order.
// A shared access serves, in each bank, the lowest remaining lane and every other lane on
// the same row, and the lanes left over go in the next access. A global access looks up
// one line a cycle, reads or writes the lanes of a hit line together, and waits at the
// head for the fill of a miss before it looks the line up again. Every request ends with
// an access that carries the response through P3 and P4, so responses stay in order.
module ulm_lsu_seq #(
  parameter int TAG_ENTRIES = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // LSU port
  input  logic                   lsu_req_valid,
  output logic                   lsu_req_ready,
  input  logic [1:0]             lsu_req_op,
  input  logic [2:0]             lsu_req_wg,
  input  logic [5:0]             lsu_req_tag,
  input  logic [15:0]            lsu_req_mask,
  input  logic [511:0]           lsu_req_addr,
  input  logic [511:0]           lsu_req_data,
  output logic                   lsu_resp_valid,
  output logic [5:0]             lsu_resp_tag,
  output logic                   lsu_resp_err,
  output logic [511:0]           lsu_resp_data,

  // Slot state
  input  logic [7:0]             slot_allocated,
  input  logic                   epoch,
  output logic                   old_epoch_busy,

  // P1 limit checks
  output logic [2:0]             check_wg,
  output logic [15:0][6:0]       check_offset,
  input  logic [15:0]            check_fits,

  // P2 access
  output logic                   att_valid,
  output logic                   att_write,
  output logic                   att_global,
  output logic [6:0]             att_row,
  output logic [15:0]            att_banks,
  output logic [3:0]             att_seg,
  output logic [15:0][6:0]       att_offset,
  output logic [15:0][1:0]       att_halves,
  output logic [31:0][3:0]       att_select,
  output logic [511:0]           att_data,
  input  logic                   att_grant,

  // P4 return: for each lane, the one of the 32 half-bank words that it takes, or none
  output logic [15:0][31:0]      ret_select,
  input  logic [511:0]           ret_data,

  // Cache tags
  output logic [24:0]            lookup_line,
  input  logic                   lookup_valid,
  input  logic                   lookup_pending,
  input  logic [5:0]             lookup_entry,
  input  logic                   victim_valid,
  input  logic [5:0]             victim_entry,
  output logic                   miss_allocate,
  input  logic [TAG_ENTRIES-1:0] tag_pending,
  input  logic                   cache_hold,
  output logic                   cache_busy,

  // L2 requests
  output logic                   l2_request_valid,
  output logic [63:0]            l2_request,
  input  logic                   l2_request_ready
);

  localparam int ENTRY_BITS = $clog2(TAG_ENTRIES);

  typedef enum logic [3:0] {
    Q_IDLE,
    Q_FIRST,
    Q_SHARED,
    Q_LOOK,
    Q_MISS,
    Q_WAIT,
    Q_STORE,
    Q_TOKEN
  } seq_state_t;

  // Left in its own encoding, because a re-encoded state register takes rst_n into the
  // new next-state logic.
  (* fsm_encoding = "none" *) seq_state_t state;

  // Request register
  logic         ready;
  logic         head_valid;
  logic [1:0]   head_op;
  logic [2:0]   head_wg;
  logic [5:0]   head_tag;
  logic [15:0]  head_mask;
  logic         head_slot_ok;
  logic         head_epoch;
  logic [511:0] head_addr;
  logic [511:0] head_data;

  logic accept;
  logic head_free;

  assign lsu_req_ready = ready;
  assign accept = ready && lsu_req_valid;

  logic addr_clk;

  ulm_clock_gate u_addr_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (accept),
    .gated_clk (addr_clk)
  );

  // Lane pairs in one bank, and in one bank on different rows, are compared as the
  // request is captured, which keeps the compares out of the P1 serve set. Pair (k, l)
  // with k < l is bit l * (l - 1) / 2 + k.
  logic [119:0] port_same_bank;
  logic [119:0] port_conflict;
  logic [119:0] head_same_bank;
  logic [119:0] head_conflict;

  for (genvar lane = 1; lane < 16; lane++) begin : g_pair
    for (genvar lower = 0; lower < lane; lower++) begin : g_lower
      localparam int PAIR = lane * (lane - 1) / 2 + lower;

      assign port_same_bank[PAIR] = lsu_req_addr[32 * lower + 2 +: 4] == lsu_req_addr[32 * lane + 2 +: 4];
      assign port_conflict[PAIR] = port_same_bank[PAIR] && lsu_req_addr[32 * lower + 7 +: 7] != lsu_req_addr[32 * lane + 7 +: 7];
    end
  end

  always_ff @(posedge addr_clk) begin
    head_addr <= lsu_req_addr;
    head_data <= lsu_req_data;
    head_same_bank <= port_same_bank;
    head_conflict <= port_conflict;
  end

  // Next states are kept as nets, so synthesis applies rst_n after them and cannot fold it
  // into their logic. rst_n arrives 470 ps into the cycle and must pass only the reset gate.
  (* keep *) logic ready_next;
  (* keep *) logic head_valid_next;
  (* keep *) logic [1:0] head_op_next;
  (* keep *) logic [2:0] head_wg_next;
  (* keep *) logic [5:0] head_tag_next;
  (* keep *) logic [15:0] head_mask_next;
  (* keep *) logic head_slot_ok_next;
  (* keep *) logic head_epoch_next;

  always_comb begin
    head_valid_next = head_valid;
    head_op_next = head_op;
    head_wg_next = head_wg;
    head_tag_next = head_tag;
    head_mask_next = head_mask;
    head_slot_ok_next = head_slot_ok;
    head_epoch_next = head_epoch;
    ready_next = !(accept || (head_valid && !head_free));
    if (accept) begin
      head_valid_next = 1'b1;
      head_op_next = lsu_req_op;
      head_wg_next = lsu_req_wg;
      head_tag_next = lsu_req_tag;
      head_mask_next = lsu_req_mask;
      head_slot_ok_next = slot_allocated[lsu_req_wg];
      head_epoch_next = epoch;
    end else if (head_free) begin
      head_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      head_valid <= 1'b0;
      head_op <= 2'd0;
      head_wg <= 3'd0;
      head_tag <= 6'd0;
      head_mask <= 16'h0000;
      head_slot_ok <= 1'b0;
      head_epoch <= 1'b0;
    end else begin
      ready <= ready_next;
      head_valid <= head_valid_next;
      head_op <= head_op_next;
      head_wg <= head_wg_next;
      head_tag <= head_tag_next;
      head_mask <= head_mask_next;
      head_slot_ok <= head_slot_ok_next;
      head_epoch <= head_epoch_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!accept || !head_valid || head_free);
    end
  end

  // Lane fields
  logic [15:0][4:0]  ret_words_next;
  logic [15:0][31:0] lane_addr;
  logic [15:0][31:0] lane_data;
  logic [15:0][3:0]  lane_bank;
  logic [15:0]       lane_high;
  logic [15:0][6:0]  lane_offset;
  logic [15:0][24:0] lane_line;
  logic [15:0]       lane_bad;

  logic is_global;
  logic is_store;

  assign is_global = head_op[1];
  assign is_store = head_op[0];

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    assign lane_addr[lane] = head_addr[32 * lane +: 32];
    assign lane_data[lane] = head_data[32 * lane +: 32];
    assign lane_bank[lane] = lane_addr[lane][5:2];
    assign lane_high[lane] = lane_addr[lane][6];
    assign lane_offset[lane] = lane_addr[lane][13:7];
    assign lane_line[lane] = lane_addr[lane][31:7];
    assign ret_words_next[lane] = lane_addr[lane][6:2];
    assign lane_bad[lane] = head_mask[lane]
                         && (lane_addr[lane][1:0] != 2'b00
                             || (!is_global && (!head_slot_ok || lane_addr[lane][31:14] != 18'd0 || !check_fits[lane])));
  end

  assign check_wg = head_wg;
  assign check_offset = lane_offset;

  // Lanes still to serve, loaded with the mask when the request is accepted
  logic [15:0] remaining;

  // Shared serve set: each bank serves the row of its lowest remaining lane
  logic [15:0] leader;
  logic [15:0] served_shared;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      leader[lane] = remaining[lane];
      for (int lower = 0; lower < lane; lower++) begin
        if (remaining[lower] && head_same_bank[lane * (lane - 1) / 2 + lower]) begin
          leader[lane] = 1'b0;
        end
      end
    end
    for (int lane = 0; lane < 16; lane++) begin
      served_shared[lane] = remaining[lane];
      for (int lower = 0; lower < lane; lower++) begin
        if (leader[lower] && head_conflict[lane * (lane - 1) / 2 + lower]) begin
          served_shared[lane] = 1'b0;
        end
      end
    end
  end

  logic [24:0] line;
  logic [15:0] line_lanes;

  // Global line pick: the line of the lowest lane still to serve. While one line is
  // looked up, the next is picked from the lanes that it leaves, so lines that hit
  // follow each other every cycle. The line lanes are cleared on acceptance, so the
  // first pick needs no select of its own.
  logic [15:0] pick_from;
  logic [15:0] lowest;
  logic [24:0] pick_line;
  logic [15:0] pick_lanes;

  assign pick_from = remaining & ~line_lanes;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lowest
    if (lane == 0) begin : g_first
      assign lowest[lane] = pick_from[lane];
    end else begin : g_rest
      assign lowest[lane] = pick_from[lane] && pick_from[lane-1:0] == '0;
    end
  end

  always_comb begin
    pick_line = 25'd0;
    for (int lane = 0; lane < 16; lane++) begin
      pick_line = pick_line | (lowest[lane] ? lane_line[lane] : 25'd0);
    end
    for (int lane = 0; lane < 16; lane++) begin
      pick_lanes[lane] = pick_from[lane] && lane_line[lane] == pick_line;
    end
  end

  logic [5:0]  wait_entry;
  logic [15:0] store_left;
  logic        issued;

  // Bank view of the lanes served by one access
  logic [15:0] served;
  logic [15:0] served_left;

  assign served = state == Q_LOOK ? line_lanes : served_shared;
  assign served_left = remaining & ~served;

  logic [15:0]       access_banks;
  logic [15:0][6:0]  access_offset;
  logic [15:0][1:0]  access_halves;
  logic [31:0][3:0]  access_select;

  // Per bank: any served lane, its row offset (equal for all of them), the halves written
  // and, for each half, the highest served lane, whose store data wins
  logic [31:0][15:0] half_lanes;
  logic [31:0][15:0] half_last;

  for (genvar half = 0; half < 32; half++) begin : g_half
    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      assign half_lanes[half][lane] = served[lane] && lane_bank[lane] == 4'(half / 2) && lane_high[lane] == 1'(half % 2);
      if (lane == 15) begin : g_top
        assign half_last[half][lane] = half_lanes[half][lane];
      end else begin : g_rest
        assign half_last[half][lane] = half_lanes[half][lane] && half_lanes[half][15:lane+1] == '0;
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      access_halves[bank][0] = half_lanes[2 * bank] != 16'h0000;
      access_halves[bank][1] = half_lanes[2 * bank + 1] != 16'h0000;
      access_banks[bank] = access_halves[bank] != 2'b00;
      access_offset[bank] = 7'd0;
      for (int lane = 0; lane < 16; lane++) begin
        if (half_lanes[2 * bank][lane] || half_lanes[2 * bank + 1][lane]) begin
          access_offset[bank] = access_offset[bank] | lane_offset[lane];
        end
      end
    end
    for (int half = 0; half < 32; half++) begin
      access_select[half] = 4'd0;
      for (int lane = 0; lane < 16; lane++) begin
        access_select[half] = access_select[half] | ({4{half_last[half][lane]}} & 4'(lane));
      end
    end
  end

  // Request checks on the first cycle
  logic request_error;
  logic request_empty;

  assign request_error = lane_bad != 16'h0000;
  assign request_empty = head_mask == 16'h0000;

  // Access register loading
  logic att_free;
  logic load_access;
  logic load_token;
  logic access_last;

  assign att_free = !att_valid || att_grant;

  always_comb begin
    load_access = 1'b0;
    load_token = 1'b0;
    access_last = 1'b0;
    head_free = 1'b0;
    case (state)
      Q_FIRST: begin
        if (request_error || request_empty) begin
          load_token = att_free;
          head_free = att_free;
        end else if (!is_global) begin
          load_access = att_free;
          access_last = served_left == 16'h0000;
          head_free = att_free && access_last;
        end
      end
      Q_SHARED: begin
        load_access = att_free;
        access_last = served_left == 16'h0000;
        head_free = att_free && access_last;
      end
      Q_LOOK: begin
        if (!cache_hold && lookup_valid) begin
          load_access = att_free;
          access_last = served_left == 16'h0000 && !is_store;
          head_free = att_free && access_last;
        end
      end
      Q_TOKEN: begin
        load_token = att_free;
        head_free = att_free;
      end
      default: begin
        load_access = 1'b0;
      end
    endcase
  end

  // L2 requests: misses and global stores
  logic [15:0] store_lowest;
  logic        miss_ready;

  for (genvar lane = 0; lane < 16; lane++) begin : g_store_lowest
    if (lane == 0) begin : g_first
      assign store_lowest[lane] = store_left[lane];
    end else begin : g_rest
      assign store_lowest[lane] = store_left[lane] && store_left[lane-1:0] == '0;
    end
  end

  assign miss_ready = state == Q_MISS && !cache_hold && !att_valid && victim_valid;
  assign l2_request_valid = miss_ready || (state == Q_STORE && store_left != 16'h0000);
  assign miss_allocate = miss_ready && l2_request_ready;

  always_comb begin
    l2_request = 64'h0;
    if (state == Q_MISS) begin
      l2_request[63:62] = 2'b01;
      l2_request[37:32] = victim_entry;
      l2_request[24:0] = line;
    end else begin
      l2_request[63:62] = 2'b10;
      for (int lane = 0; lane < 16; lane++) begin
        l2_request[61:32] = l2_request[61:32] | ({30{store_lowest[lane]}} & lane_addr[lane][31:2]);
        l2_request[31:0] = l2_request[31:0] | ({32{store_lowest[lane]}} & lane_data[lane]);
      end
    end
  end

  assign lookup_line = line;

  // Line under lookup. It moves to the next pick in the first cycle of a global request
  // and whenever a lookup lets the line go. When nothing is left to pick it takes an
  // empty line, which nothing reads. A single enable for all of these keeps the path
  // from the tag lookup into these registers short.
  logic line_advance;
  logic line_load;

  assign line_advance = state == Q_LOOK && !cache_hold && (lookup_valid ? att_free : !lookup_pending && is_store);
  assign line_load = (state == Q_FIRST && is_global) || line_advance;

  (* keep *) logic [24:0] line_next;
  (* keep *) logic [15:0] line_lanes_next;

  always_comb begin
    line_next = line;
    line_lanes_next = line_lanes;
    if (accept) begin
      line_lanes_next = 16'h0000;
    end else if (line_load) begin
      line_next = pick_line;
      line_lanes_next = pick_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line <= 25'd0;
      line_lanes <= 16'h0000;
    end else begin
      line <= line_next;
      line_lanes <= line_lanes_next;
    end
  end

  // Sequencer
  (* keep *) seq_state_t state_next;
  (* keep *) logic [15:0] remaining_next;
  (* keep *) logic [5:0] wait_entry_next;
  (* keep *) logic [15:0] store_left_next;
  (* keep *) logic issued_next;

  always_comb begin
    state_next = state;
    remaining_next = remaining;
    wait_entry_next = wait_entry;
    store_left_next = store_left;
    issued_next = issued;
    if (load_access || load_token) begin
      issued_next = 1'b1;
    end
    case (state)
      Q_FIRST: begin
        if (request_error || request_empty) begin
          if (att_free) begin
            state_next = Q_IDLE;
          end else begin
            state_next = Q_TOKEN;
          end
        end else if (!is_global) begin
          if (att_free) begin
            remaining_next = served_left;
            state_next = served_left == 16'h0000 ? Q_IDLE : Q_SHARED;
          end else begin
            state_next = Q_SHARED;
          end
        end else begin
          state_next = Q_LOOK;
        end
      end
      Q_SHARED: begin
        if (att_free) begin
          remaining_next = served_left;
          if (served_left == 16'h0000) begin
            state_next = Q_IDLE;
          end
        end
      end
      Q_LOOK: begin
        if (!cache_hold) begin
          if (lookup_valid) begin
            if (att_free) begin
              remaining_next = served_left;
              if (served_left == 16'h0000) begin
                if (is_store) begin
                  state_next = Q_STORE;
                  store_left_next = head_mask;
                end else begin
                  state_next = Q_IDLE;
                end
              end
            end
          end else if (lookup_pending) begin
            wait_entry_next = lookup_entry;
            state_next = Q_WAIT;
          end else if (is_store) begin
            remaining_next = served_left;
            if (served_left == 16'h0000) begin
              state_next = Q_STORE;
              store_left_next = head_mask;
            end
          end else begin
            state_next = Q_MISS;
          end
        end
      end
      Q_MISS: begin
        if (miss_allocate) begin
          wait_entry_next = victim_entry;
          state_next = Q_WAIT;
        end
      end
      Q_WAIT: begin
        if (!tag_pending[wait_entry[ENTRY_BITS-1:0]]) begin
          state_next = Q_LOOK;
        end
      end
      Q_STORE: begin
        if (store_left == 16'h0000) begin
          state_next = Q_TOKEN;
        end else if (l2_request_ready) begin
          store_left_next = store_left & ~store_lowest;
        end
      end
      Q_TOKEN: begin
        if (att_free) begin
          state_next = Q_IDLE;
        end
      end
      default: begin
        state_next = Q_IDLE;
      end
    endcase
    if (accept) begin
      state_next = Q_FIRST;
      remaining_next = lsu_req_mask;
      issued_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= Q_IDLE;
      remaining <= 16'h0000;
      wait_entry <= 6'd0;
      store_left <= 16'h0000;
      issued <= 1'b0;
    end else begin
      state <= state_next;
      remaining <= remaining_next;
      wait_entry <= wait_entry_next;
      store_left <= store_left_next;
      issued <= issued_next;
    end
  end

  // P2 access register
  logic         att_read;
  logic         att_first;
  logic         att_last;
  logic         att_err;
  logic         att_epoch;
  logic [5:0]   att_tag;
  logic [15:0]  att_lanes;
  logic [15:0][4:0] att_words;

  (* keep *) logic att_valid_next;
  (* keep *) logic att_write_next;
  (* keep *) logic att_read_next;
  (* keep *) logic att_global_next;
  (* keep *) logic att_first_next;
  (* keep *) logic att_last_next;
  (* keep *) logic att_err_next;
  (* keep *) logic att_epoch_next;
  (* keep *) logic [15:0] att_banks_next;
  (* keep *) logic [15:0] att_lanes_next;

  always_comb begin
    att_valid_next = att_valid;
    att_write_next = att_write;
    att_read_next = att_read;
    att_global_next = att_global;
    att_first_next = att_first;
    att_last_next = att_last;
    att_err_next = att_err;
    att_epoch_next = att_epoch;
    att_banks_next = att_banks;
    att_lanes_next = att_lanes;
    if (load_access || load_token) begin
      att_valid_next = 1'b1;
      att_write_next = load_access && is_store;
      att_read_next = load_access && !is_store;
      att_global_next = is_global;
      att_first_next = !issued;
      att_last_next = load_token || access_last;
      att_err_next = load_token && request_error;
      att_epoch_next = head_epoch;
      att_banks_next = load_access ? access_banks : 16'h0000;
      att_lanes_next = load_access ? served : 16'h0000;
    end else if (att_grant) begin
      att_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      att_valid <= 1'b0;
      att_write <= 1'b0;
      att_read <= 1'b0;
      att_global <= 1'b0;
      att_first <= 1'b0;
      att_last <= 1'b0;
      att_err <= 1'b0;
      att_epoch <= 1'b0;
      att_banks <= 16'h0000;
      att_lanes <= 16'h0000;
    end else begin
      att_valid <= att_valid_next;
      att_write <= att_write_next;
      att_read <= att_read_next;
      att_global <= att_global_next;
      att_first <= att_first_next;
      att_last <= att_last_next;
      att_err <= att_err_next;
      att_epoch <= att_epoch_next;
      att_banks <= att_banks_next;
      att_lanes <= att_lanes_next;
    end
  end

  // Access fields. They load whenever the access register is free and a request is at
  // the head, which covers every cycle that loads an access or a token. In the other
  // such cycles no access is loaded, so the register is empty in the next cycle and
  // nothing reads its fields. The enable thus waits only for the LSU grant, not for the
  // sequencer's next-state logic and the limit checks behind load_access.
  logic access_clk;
  logic field_load;

  assign field_load = att_free && head_valid;

  ulm_clock_gate u_access_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (field_load),
    .gated_clk (access_clk)
  );

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(load_access || load_token) || field_load);
    end
  end

  always_ff @(posedge access_clk) begin
    att_tag <= head_tag;
    att_seg <= {head_wg, 1'b1};
    att_row <= ~{1'b0, lookup_entry};
    att_offset <= access_offset;
    att_halves <= access_halves;
    att_select <= access_select;
    att_words <= ret_words_next;
  end

  logic data_clk;

  ulm_clock_gate u_data_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (field_load && is_store),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    att_data <= head_data;
  end

  assign cache_busy = att_valid && att_global;
  assign old_epoch_busy = (head_valid && head_epoch != epoch) || (att_valid && att_epoch != epoch);

  // P3 and P4 tracking
  logic         mem_valid;
  logic         mem_read;
  logic         mem_first;
  logic         mem_last;
  logic         mem_err;
  logic [5:0]   mem_tag;
  logic [15:0]  mem_lanes;
  logic [15:0][4:0] mem_words;
  logic         ret_valid;
  logic         ret_read;
  logic [15:0][31:0] ret_select_next;
  logic         ret_first;
  logic         ret_last;
  logic         ret_err;
  logic [5:0]   ret_tag;
  logic [15:0]  ret_lanes;

  (* keep *) logic mem_valid_next;
  (* keep *) logic ret_valid_next;
  (* keep *) logic lsu_resp_valid_next;
  (* keep *) logic [5:0] lsu_resp_tag_next;
  (* keep *) logic lsu_resp_err_next;

  always_comb begin
    lsu_resp_tag_next = lsu_resp_tag;
    lsu_resp_err_next = lsu_resp_err;
    mem_valid_next = att_valid && att_grant;
    ret_valid_next = mem_valid;
    lsu_resp_valid_next = ret_valid && ret_last;
    if (ret_valid && ret_last) begin
      lsu_resp_tag_next = ret_tag;
      lsu_resp_err_next = ret_err;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_valid <= 1'b0;
      ret_valid <= 1'b0;
      lsu_resp_valid <= 1'b0;
      lsu_resp_tag <= 6'd0;
      lsu_resp_err <= 1'b0;
    end else begin
      mem_valid <= mem_valid_next;
      ret_valid <= ret_valid_next;
      lsu_resp_valid <= lsu_resp_valid_next;
      lsu_resp_tag <= lsu_resp_tag_next;
      lsu_resp_err <= lsu_resp_err_next;
    end
  end

  always_ff @(posedge clk) begin
    mem_read <= att_read;
    mem_first <= att_first;
    mem_last <= att_last;
    mem_err <= att_err;
    mem_tag <= att_tag;
    mem_lanes <= att_lanes;
    mem_words <= att_words;
    ret_read <= mem_read;
    ret_first <= mem_first;
    ret_last <= mem_last;
    ret_err <= mem_err;
    ret_tag <= mem_tag;
    ret_lanes <= mem_lanes;
    ret_select <= ret_select_next;
  end

  // The return crossbar's selects are decoded in P3 and registered one-hot, one register
  // a lane and half-bank word, so that no decode lies between the P4 registers and the
  // 32-to-1 select beside the banks. A lane that takes no data selects no word.
  for (genvar lane = 0; lane < 16; lane++) begin : g_ret_select
    for (genvar word = 0; word < 32; word++) begin : g_word
      assign ret_select_next[lane][word] = mem_read && mem_lanes[lane] && mem_words[lane] == 5'(word);
    end
  end

  // Response data, one clock gate per lane, cleared by the first access of each request.
  // The return crossbar gives zero to a lane that does not take data.
  for (genvar lane = 0; lane < 16; lane++) begin : g_resp
    logic        capture;
    logic        resp_clk;
    logic [31:0] resp_word;

    assign capture = ret_read && ret_lanes[lane];

    ulm_clock_gate u_resp_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .enable    (ret_valid && (capture || ret_first)),
      .gated_clk (resp_clk)
    );

    always_ff @(posedge resp_clk) begin
      resp_word <= ret_data[32 * lane +: 32];
    end

    assign lsu_resp_data[32 * lane +: 32] = resp_word;
  end

endmodule
