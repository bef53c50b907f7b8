// Reference model of what the ulm ports see, with no notion of pool rows
package ulm_ref_pkg;

  typedef bit [511:0] row_t;
  typedef bit [31:0] word_t;

  // dispatcher packet kinds
  localparam bit [3:0] KIND_ALLOCATE = 4'd1;
  localparam bit [3:0] KIND_RELEASE = 4'd2;
  localparam bit [3:0] KIND_CONFIGURE = 4'd3;
  localparam bit [3:0] KIND_INVALIDATE = 4'd4;

  // completion status
  localparam bit [3:0] STATUS_DONE = 4'd0;
  localparam bit [3:0] STATUS_BUSY = 4'd1;
  localparam bit [3:0] STATUS_NO_SPACE = 4'd2;
  localparam bit [3:0] STATUS_NOT_FOUND = 4'd3;
  localparam bit [3:0] STATUS_BAD_KIND = 4'd4;
  localparam bit [3:0] STATUS_LIMITED = 4'd5;

  // LSU operations
  localparam bit [1:0] OP_SHARED_LOAD = 2'd0;
  localparam bit [1:0] OP_SHARED_STORE = 2'd1;
  localparam bit [1:0] OP_GLOBAL_LOAD = 2'd2;
  localparam bit [1:0] OP_GLOBAL_STORE = 2'd3;

  localparam int SLOTS = 8;
  localparam int LANES = 16;

  // Segments end at row 126, because row 127 always stays with the cache.
  localparam int SEGMENT_ROWS = 127;

  typedef struct packed {
    bit [29:0] word;
    bit [31:0] data;
  } l2_store_t;

  // L2 contents of a word never written, shared with the testbench's L2
  function automatic word_t l2_initial_word(bit [29:0] word);
    bit [31:0] x;
    x = {word, 2'b01} ^ 32'h9e37_79b9;
    x = x ^ (x >> 16);
    x = x * 32'h85eb_ca6b;
    x = x ^ (x >> 13);
    x = x * 32'hc2b2_ae35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic bit [3:0] packet_kind(bit [63:0] packet);
    return packet[63:60];
  endfunction

  class ulm_ref;
    int tag_entries;
    int line_limit;

    bit slot_valid[SLOTS];
    int register_rows[SLOTS];
    int shared_rows[SLOTS];
    word_t registers[SLOTS][256][LANES];
    word_t shared[SLOTS][4096];
    word_t global_memory[bit [29:0]];

    // L2 stores of the latest global store, in the order they must leave
    l2_store_t stores[$];

    function new(int tag_entries);
      this.tag_entries = tag_entries;
      reset();
    endfunction

    // Block reset. Global memory is the L2's and survives.
    function void reset();
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid[s] = 0;
        register_rows[s] = 0;
        shared_rows[s] = 0;
      end
      line_limit = tag_entries;
      stores.delete();
    endfunction

    function int rows_in_use();
      int total = 0;
      for (int s = 0; s < SLOTS; s++)
        if (slot_valid[s])
          total += register_rows[s] + shared_rows[s];
      return total;
    endfunction

    // Completion code of a dispatcher packet. check_mask has a one for every
    // bit of disp_resp that the specification defines for this packet, and
    // alternative is the other code allowed where two statuses apply.
    function bit [15:0] dispatch(bit [63:0] packet, output bit [15:0] check_mask, output bit [15:0] alternative);
      bit [3:0] kind;
      bit [3:0] status;
      bit [2:0] slot;
      int wanted;

      kind = packet_kind(packet);
      slot = 3'd0;
      status = STATUS_DONE;
      check_mask = 16'hff07;
      alternative = 16'hffff;
      case (kind)
        KIND_ALLOCATE: begin
          slot = packet[2:0];
          wanted = packet[14:8] + packet[22:16];
          if (slot_valid[slot] && rows_in_use() + wanted > SEGMENT_ROWS)
            alternative = {kind, STATUS_NO_SPACE, 5'd0, slot};
          if (slot_valid[slot])
            status = STATUS_BUSY;
          else if (rows_in_use() + wanted > SEGMENT_ROWS)
            status = STATUS_NO_SPACE;
          else
            allocate(slot, packet[14:8], packet[22:16]);
        end
        KIND_RELEASE: begin
          slot = packet[2:0];
          if (!slot_valid[slot])
            status = STATUS_NOT_FOUND;
          else
            slot_valid[slot] = 0;
        end
        KIND_CONFIGURE: begin
          if (packet[6:0] == 0) begin
            line_limit = 1;
            status = STATUS_LIMITED;
          end else if (packet[6:0] > tag_entries) begin
            line_limit = tag_entries;
            status = STATUS_LIMITED;
          end else begin
            line_limit = packet[6:0];
          end
        end
        KIND_INVALIDATE: begin
        end
        default: begin
          // An unknown packet has no slot field.
          status = STATUS_BAD_KIND;
          check_mask = 16'hff00;
        end
      endcase
      if (alternative == 16'hffff)
        alternative = {kind, status, 5'd0, slot};
      return {kind, status, 5'd0, slot};
    endfunction

    function void allocate(int slot, int reg_rows, int sh_rows);
      slot_valid[slot] = 1;
      register_rows[slot] = reg_rows;
      shared_rows[slot] = sh_rows;
      for (int r = 0; r < 256; r++)
        for (int l = 0; l < LANES; l++)
          registers[slot][r][l] = 0;
      for (int w = 0; w < 4096; w++)
        shared[slot][w] = 0;
    endfunction

    // registers
    function bit register_in_range(int slot, bit [7:0] register_index);
      return slot_valid[slot] && (register_index[7:1] < register_rows[slot]);
    endfunction

    function void register_read(int slot, bit [7:0] register_index, output bit err, output row_t data);
      data = '0;
      err = !register_in_range(slot, register_index);
      if (!err)
        for (int l = 0; l < LANES; l++)
          data[32*l +: 32] = registers[slot][register_index][l];
    endfunction

    function void register_write(int slot, bit [7:0] register_index, bit [15:0] mask, row_t data);
      if (!register_in_range(slot, register_index))
        return;
      for (int l = 0; l < LANES; l++)
        if (mask[l])
          registers[slot][register_index][l] = data[32*l +: 32];
    endfunction

    // global memory
    function word_t global_read(bit [29:0] word);
      if (global_memory.exists(word))
        return global_memory[word];
      return l2_initial_word(word);
    endfunction

    function void global_write(bit [29:0] word, word_t data);
      global_memory[word] = data;
    endfunction

    // LSU request
    function bit lane_in_range(bit [1:0] op, int slot, bit [31:0] address);
      if (address[1:0] != 0)
        return 0;
      if (op == OP_GLOBAL_LOAD || op == OP_GLOBAL_STORE)
        return 1;
      return slot_valid[slot] && (address[31:14] == 0) && (address[13:7] < shared_rows[slot]);
    endfunction

    function void lsu_request(bit [1:0] op, int slot, bit [15:0] mask, row_t address, row_t store_data,
                              output bit err, output row_t load_data);
      bit [31:0] a;

      err = 0;
      load_data = '0;
      stores.delete();
      for (int l = 0; l < LANES; l++)
        if (mask[l] && !lane_in_range(op, slot, address[32*l +: 32]))
          err = 1;
      if (err)
        return;

      for (int l = 0; l < LANES; l++) begin
        if (!mask[l])
          continue;
        a = address[32*l +: 32];
        case (op)
          OP_SHARED_LOAD: load_data[32*l +: 32] = shared[slot][a[13:2]];
          OP_SHARED_STORE: shared[slot][a[13:2]] = store_data[32*l +: 32];
          OP_GLOBAL_LOAD: load_data[32*l +: 32] = global_read(a[31:2]);
          OP_GLOBAL_STORE: begin
            global_write(a[31:2], store_data[32*l +: 32]);
            stores.push_back('{word: a[31:2], data: store_data[32*l +: 32]});
          end
        endcase
      end
    endfunction
  endclass

endpackage
