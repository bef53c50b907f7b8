// Random numbers, request records and the L2 model of the ulm testbench
package ulm_tb_pkg;
  import ulm_ref_pkg::*;

  // Our own generator, so that a run repeats whatever seed the simulator
  // gives $urandom.
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
      if (state == 0)
        state = 1;
      repeat (4)
        void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_f491_4f6c_dd1d) >> 32);
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function row_t row();
      row_t value;
      for (int l = 0; l < LANES; l++)
        value[32*l +: 32] = next();
      return value;
    endfunction
  endclass

  // one LSU request awaiting its response
  class lsu_expect;
    int index;
    bit [1:0] op;
    bit [5:0] tag;
    bit err;
    row_t data;
    longint accept_cycle;
    bit [24:0] lines[$];
    int stores_left;
    int group;
    longint due;
  endclass

  typedef struct {
    bit [5:0] entry;
    bit [24:0] line;
    bit [1023:0] data;
    longint due;
  } l2_miss_t;

  // what L2 took in during one cycle
  typedef struct {
    bit valid;
    bit miss;
    bit [5:0] entry;
    bit [24:0] line;
    bit [29:0] word;
    bit [31:0] data;
  } l2_event_t;

  // The block's fill buffer holds one line, so it grants one fill credit
  // after link up (interface specification, L2 link).
  localparam int FILL_BUFFER_LINES = 1;

  // An L2 built to the link rules of the interface. It drives its inputs to
  // the block from the state it had at the end of the previous cycle, as a
  // registered L2 would. It learns of a reset only from l2_link_up, which
  // falls one edge after rst_n, so it takes a request sent in the cycle in
  // which rst_n falls and can send a beat or a credit in the cycle after.
  class l2_model;
    int credit_limit = 4;
    int fill_delay_min = 6;
    int fill_delay_max = 16;
    int beat_gap_percent = 0;
    int credit_delay_max = 2;
    bit hold_fills = 0;
    bit hold_credits = 0;

    word_t memory[bit [29:0]];
    random_source random;

    bit link_seen;
    int block_credits;
    int credits_owed;
    longint credit_due[$];
    int fill_credits;
    int fill_credits_received;
    int lines_completed;
    l2_miss_t misses[$];
    bit filling;
    int beat;
    l2_miss_t current;

    // drive values of this cycle
    bit req_credit;
    bit fill_valid;
    bit [5:0] fill_entry;
    bit [1:0] fill_beat;
    bit [255:0] fill_data;

    int miss_count;
    int store_count;
    int lines_sent;
    int dropped_misses;
    int sent_link_down;
    string errors[$];

    function new(random_source random);
      this.random = random;
      drop_link();
      miss_count = 0;
      store_count = 0;
      lines_sent = 0;
      dropped_misses = 0;
      sent_link_down = 0;
    endfunction

    function word_t read(bit [29:0] word);
      if (memory.exists(word))
        return memory[word];
      return l2_initial_word(word);
    endfunction

    function void write(bit [29:0] word, word_t data);
      memory[word] = data;
    endfunction

    function bit [1023:0] read_line(bit [24:0] line);
      bit [1023:0] value;
      for (int w = 0; w < 32; w++)
        value[32*w +: 32] = read({line, w[4:0]});
      return value;
    endfunction

    // Link low: both counts to zero and every miss of this block dropped.
    function void drop_link();
      link_seen = 0;
      block_credits = 0;
      credits_owed = 0;
      credit_due.delete();
      fill_credits = 0;
      fill_credits_received = 0;
      lines_completed = 0;
      dropped_misses += misses.size() + int'(filling);
      misses.delete();
      filling = 0;
      beat = 0;
    endfunction

    function void drive(longint cycle);
      req_credit = 0;
      fill_valid = 0;
      if (!link_seen)
        return;

      // request credits
      if (credits_owed > 0) begin
        req_credit = 1;
        credits_owed--;
      end else if (!hold_credits && credit_due.size() > 0 && credit_due[0] <= cycle) begin
        req_credit = 1;
        void'(credit_due.pop_front());
      end

      // fills, one line at a time against a fill credit
      if (!filling && !hold_fills && misses.size() > 0 && misses[0].due <= cycle && fill_credits > 0) begin
        current = misses.pop_front();
        fill_credits--;
        filling = 1;
        beat = 0;
        lines_sent++;
      end
      if (filling && (beat == 0 || !random.chance(beat_gap_percent))) begin
        fill_valid = 1;
        fill_entry = current.entry;
        fill_beat = 2'(beat);
        fill_data = current.data[256*beat +: 256];
        beat++;
      end
    endfunction

    // Takes in the block's outputs of this cycle, after drive().
    function l2_event_t observe(longint cycle, bit link_up, bit req_valid, bit [63:0] req, bit fill_credit);
      l2_event_t taken;
      longint due;

      taken = '{default: 0};
      if (!link_up) begin
        if (req_valid)
          errors.push_back("l2_req_valid while l2_link_up is low");
        sent_link_down += int'(fill_valid) + int'(req_credit);
        drop_link();
        return taken;
      end
      if (!link_seen) begin
        link_seen = 1;
        credits_owed = credit_limit;
        end

      // Fill credits: one after link up for the one-line fill buffer, and then
      // one for each line already sent whole, so L2 never holds more than one.
      if (fill_credit) begin
        fill_credits++;
        fill_credits_received++;
        if (fill_credits_received > FILL_BUFFER_LINES + lines_completed)
          errors.push_back($sformatf("l2_fill_credit pulse %0d with only %0d lines sent whole, so more than %0d fill credit outstanding",
                                     fill_credits_received, lines_completed, FILL_BUFFER_LINES));
        else if (fill_credits > FILL_BUFFER_LINES)
          errors.push_back($sformatf("L2 holds %0d fill credits, more than the %0d of the fill buffer",
                                     fill_credits, FILL_BUFFER_LINES));
      end
      if (fill_valid && beat == 4) begin
        filling = 0;
        lines_completed++;
      end

      // requests, each against a credit granted in an earlier cycle
      if (req_valid) begin
        if (block_credits == 0)
          errors.push_back("l2_req_valid without a request credit");
        else
          block_credits--;
        due = cycle + longint'(random.range(1, credit_delay_max));
        if (credit_due.size() > 0 && credit_due[$] > due)
          due = credit_due[$];
        credit_due.push_back(due);

        taken.valid = 1;
        case (req[63:62])
          2'b01: begin
            if (req[61:38] != 0 || req[31:25] != 0)
              errors.push_back($sformatf("miss request 0x%016h has bits set outside its fields", req));
            taken.miss = 1;
            taken.entry = req[37:32];
            taken.line = req[24:0];
            misses.push_back('{entry: req[37:32], line: req[24:0], data: read_line(req[24:0]),
                               due: cycle + longint'(random.range(fill_delay_min, fill_delay_max))});
            miss_count++;
          end
          2'b10: begin
            taken.word = req[61:32];
            taken.data = req[31:0];
            write(req[61:32], req[31:0]);
            store_count++;
          end
          default:
            errors.push_back($sformatf("L2 request 0x%016h of unknown kind", req));
        endcase
      end
      if (req_credit)
        block_credits++;
      return taken;
    endfunction
  endclass

endpackage
