// Self-checking top-level testbench of ulm
module ulm_tb;
  import ulm_ref_pkg::*;
  import ulm_tb_pkg::*;

  // design ports
  logic clk;
  logic rst_n;

  logic oc_rd0_valid;
  logic oc_rd0_ready;
  logic [2:0] oc_rd0_wg;
  logic [7:0] oc_rd0_reg;
  logic [5:0] oc_rd0_tag;
  logic oc_rd1_valid;
  logic oc_rd1_ready;
  logic [2:0] oc_rd1_wg;
  logic [7:0] oc_rd1_reg;
  logic [5:0] oc_rd1_tag;
  logic oc_rdata0_valid;
  logic [5:0] oc_rdata0_tag;
  logic oc_rdata0_err;
  logic [511:0] oc_rdata0_data;
  logic oc_rdata1_valid;
  logic [5:0] oc_rdata1_tag;
  logic oc_rdata1_err;
  logic [511:0] oc_rdata1_data;
  logic oc_wr_valid;
  logic oc_wr_ready;
  logic [2:0] oc_wr_wg;
  logic [7:0] oc_wr_reg;
  logic [15:0] oc_wr_mask;
  logic [511:0] oc_wr_data;

  logic lsu_req_valid;
  logic lsu_req_ready;
  logic [1:0] lsu_req_op;
  logic [2:0] lsu_req_wg;
  logic [5:0] lsu_req_tag;
  logic [15:0] lsu_req_mask;
  logic [511:0] lsu_req_addr;
  logic [511:0] lsu_req_data;
  logic lsu_resp_valid;
  logic [5:0] lsu_resp_tag;
  logic lsu_resp_err;
  logic [511:0] lsu_resp_data;

  logic disp_valid;
  logic disp_ready;
  logic [63:0] disp_data;
  logic disp_resp_valid;
  logic [15:0] disp_resp;

  logic l2_req_valid;
  logic [63:0] l2_req;
  logic l2_req_credit;
  logic l2_fill_valid;
  logic [5:0] l2_fill_entry;
  logic [1:0] l2_fill_beat;
  logic [255:0] l2_fill_data;
  logic l2_fill_credit;
  logic l2_link_up;

  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  ulm dut (
    .clk(clk),
    .rst_n(rst_n),
    .oc_rd0_valid(oc_rd0_valid),
    .oc_rd0_ready(oc_rd0_ready),
    .oc_rd0_wg(oc_rd0_wg),
    .oc_rd0_reg(oc_rd0_reg),
    .oc_rd0_tag(oc_rd0_tag),
    .oc_rd1_valid(oc_rd1_valid),
    .oc_rd1_ready(oc_rd1_ready),
    .oc_rd1_wg(oc_rd1_wg),
    .oc_rd1_reg(oc_rd1_reg),
    .oc_rd1_tag(oc_rd1_tag),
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
    .l2_link_up(l2_link_up),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // request and expectation records
  typedef struct {
    bit rd0_valid;
    bit [2:0] rd0_wg;
    bit [7:0] rd0_reg;
    bit [5:0] rd0_tag;
    bit rd1_valid;
    bit [2:0] rd1_wg;
    bit [7:0] rd1_reg;
    bit [5:0] rd1_tag;
    bit wr_valid;
    bit [2:0] wr_wg;
    bit [7:0] wr_reg;
    bit [15:0] wr_mask;
    row_t wr_data;
    longint not_before;
    int group;
  } register_bundle_t;

  typedef struct {
    bit [1:0] op;
    bit [2:0] wg;
    bit [5:0] tag;
    bit [15:0] mask;
    row_t address;
    row_t data;
    longint not_before;
    int group;
  } lsu_request_t;

  typedef struct {
    bit [63:0] packet;
    bit unchecked;
  } disp_request_t;

  typedef struct {
    bit [5:0] tag;
    bit err;
    row_t data;
    longint accept_cycle;
    bit bounded;
    int group;
    bit [2:0] wg;
    bit [7:0] register_index;
    longint due;
  } read_expect_t;

  typedef struct {
    bit [15:0] response;
    bit [15:0] alternative;
    bit [15:0] check_mask;
    bit [63:0] packet;
    longint accept_cycle;
    bit unchecked;
  } disp_expect_t;

  typedef struct {
    int index;
    bit [29:0] word;
    bit [31:0] data;
  } store_expect_t;

  // bench state
  ulm_ref reference;
  l2_model l2;
  random_source random;
  random_source l2_random;
  string test_name;
  int seed;
  real period_ns;

  longint cycle = 0;
  longint max_cycles = 20000;
  int stall_limit = 2500;
  int errors = 0;
  bit finished = 0;

  bit reset_request = 1;
  bit scan_request = 0;
  bit reset_at_l2_request = 0;
  int reset_age = -2;
  bit rst_n_previous = 0;
  bit scan_previous = 0;
  int tag_entries = 0;
  bit junk_payload = 0;

  register_bundle_t reg_q[$];
  lsu_request_t lsu_q[$];
  disp_request_t disp_q[$];
  read_expect_t rd_exp0[$];
  read_expect_t rd_exp1[$];
  lsu_expect lsu_exp[$];
  disp_expect_t disp_exp[$];
  store_expect_t store_exp[$];

  bit reg_offered = 0;
  bit lsu_offered = 0;
  bit disp_offered = 0;
  int reg_wait = 0;
  int lsu_wait = 0;
  int disp_wait = 0;
  bit [4:0] ready_early = 0;
  bit disp_busy = 0;

  int tag_counter[3] = '{0, 0, 0};
  int lsu_index = 0;
  int l2_order_index = 0;

  // Cache size bounds for the entry of a miss. While a packet is in
  // progress the looser of its before and after values holds.
  int limit_bound = 64;
  int rows_bound = 0;

  // figures and measurements
  int max_bounded_latency = 0;
  int max_lsu_latency = 0;
  longint span_reg_first = -1;
  longint span_reg_last = -1;
  longint span_lsu_first = -1;
  longint span_lsu_last = -1;
  longint mix_reg_done[int];
  int mix_reg_parts[int];
  int mix_reg_wanted[int];
  longint mix_lsu_done[int];
  int accept_age_reg = -9;
  int accept_age_lsu = -9;
  int accept_age_disp = -9;
  bit [15:0] last_disp_response = 0;
  int disp_responses = 0;
  int count_reads = 0;
  int count_writes = 0;
  int count_lsu = 0;
  int count_packets = 0;
  int count_resets = 0;
  int requests_at_reset = 0;
  int last_miss_entry = -1;
  int error_limit = 10;

  // acceptance and completion records for the directed tests
  longint last_reg_accept = -1;
  longint last_lsu_accept = -1;
  longint last_disp_accept = -1;
  longint last_disp_done = -1;
  int read_latency0[longint];
  int read_latency1[longint];

  // directed test in progress and its first failure
  string case_test = "";
  string case_label = "";
  string case_failure = "";
  int case_errors = 0;

  // place in every eight cycles at which a write of r0 of slot 1 joins the
  // entry being accepted, -1 for none
  int write_place = -1;
  longint write_origin = 0;

  // L2 link ports of each cycle, kept while a directed test watches them
  typedef struct {
    bit link_up;
    bit fill_credit;
    bit req_valid;
    bit req_credit;
  } link_sample_t;

  bit link_watch = 0;
  link_sample_t link_trace[longint];

  // Tag entries as the L2 link shows them, kept while a directed test watches
  // them. An entry waits from its miss request until the fill credit after its
  // last beat, because the block returns that credit only once the line is
  // written.
  bit entry_watch = 0;
  bit entry_waiting[64];
  longint entry_miss_cycle[64];
  longint entry_fill_cycle[64];
  bit [5:0] entry_landing[$];

  // fill beat and request credit driven in one cycle in place of the L2 model's
  longint stray_cycle = -1;
  bit [5:0] stray_entry;
  bit [1:0] stray_beat;
  bit [255:0] stray_data;

  // reporting

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (case_test != "" && case_failure == "")
      case_failure = $sformatf("%s, cycle %0d: %s", case_label, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic string op_name(bit [1:0] op);
    case (op)
      OP_SHARED_LOAD: return "shared load";
      OP_SHARED_STORE: return "shared store";
      OP_GLOBAL_LOAD: return "global load";
      default: return "global store";
    endcase
  endfunction

  function automatic string lane_difference(logic [511:0] got, row_t expected);
    string text = "";
    int shown = 0;
    for (int l = 0; l < LANES && shown < 3; l++)
      if (got[32*l +: 32] !== expected[32*l +: 32]) begin
        text = {text, $sformatf(" lane %0d 0x%08h (expected 0x%08h)", l, got[32*l +: 32], expected[32*l +: 32])};
        shown++;
      end
    return text;
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("summary: %0d cycles, %0d register reads, %0d register writes, %0d LSU requests, %0d packets, %0d resets",
             cycle, count_reads, count_writes, count_lsu, count_packets, count_resets);
    $display("summary: L2 took %0d misses and %0d stores, sent %0d lines, dropped %0d misses at link down",
             l2.miss_count, l2.store_count, l2.lines_sent, l2.dropped_misses);
    $display("summary: L2 took %0d requests in the cycle in which rst_n fell, and sent %0d beats and credits with the link down",
             requests_at_reset, l2.sent_link_down);
    $display("summary: largest conflict-free read latency %0d cycles, largest LSU latency %0d cycles",
             max_bounded_latency, max_lsu_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // clock

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // per-cycle engine
  //
  // Inputs change at the falling edge. rst_n and scan_en go first, then the
  // ready outputs are sampled and the request ports are driven, and a little
  // later every output is sampled for the checks. A transfer happens at the
  // next rising edge exactly when the engine counts it as accepted, which
  // needs rst_n high as well as valid and ready.

  initial begin : engine
    real step;

    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    oc_rd0_valid = 1'b0;
    oc_rd1_valid = 1'b0;
    oc_wr_valid = 1'b0;
    lsu_req_valid = 1'b0;
    disp_valid = 1'b0;
    l2_req_credit = 1'b0;
    l2_fill_valid = 1'b0;
    oc_rd0_wg = '0;
    oc_rd0_reg = '0;
    oc_rd0_tag = '0;
    oc_rd1_wg = '0;
    oc_rd1_reg = '0;
    oc_rd1_tag = '0;
    oc_wr_wg = '0;
    oc_wr_reg = '0;
    oc_wr_mask = '0;
    oc_wr_data = '0;
    lsu_req_op = '0;
    lsu_req_wg = '0;
    lsu_req_tag = '0;
    lsu_req_mask = '0;
    lsu_req_addr = '0;
    lsu_req_data = '0;
    disp_data = '0;
    l2_fill_entry = '0;
    l2_fill_beat = '0;
    l2_fill_data = '0;

    forever begin
      @(negedge clk);
      step = period_ns / 8.0;
      if (reset_at_l2_request && l2_req_valid === 1'b1)
        reset_request = 1;
      rst_n = !reset_request;
      scan_en = scan_request;
      scan_in = scan_request ? random.next() : '0;
      #(step);
      ready_early = {oc_rd0_ready, oc_rd1_ready, oc_wr_ready, lsu_req_ready, disp_ready};
      drive_ports();
      #(step);
      check_cycle();
      cycle++;
      if (cycle > max_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
        finish_run();
      end
      if (errors >= error_limit)
        finish_run();
    end
  end

  task automatic drive_ports();
    register_bundle_t b;
    lsu_request_t q;

    reg_offered = reg_q.size() > 0 && cycle >= reg_q[0].not_before;
    if (reg_offered && write_place >= 0 && ready_early[4] === 1'b1 && !reg_q[0].wr_valid &&
        ((cycle - write_origin) % 8 + 8) % 8 == write_place)
      reg_q[0] = with_write(reg_q[0], 1, 0, 16'hffff, random.row());
    if (reg_offered) begin
      b = reg_q[0];
      oc_rd0_valid = b.rd0_valid;
      oc_rd0_wg = b.rd0_wg;
      oc_rd0_reg = b.rd0_reg;
      oc_rd0_tag = b.rd0_tag;
      oc_rd1_valid = b.rd1_valid;
      oc_rd1_wg = b.rd1_wg;
      oc_rd1_reg = b.rd1_reg;
      oc_rd1_tag = b.rd1_tag;
      oc_wr_valid = b.wr_valid;
      oc_wr_wg = b.wr_wg;
      oc_wr_reg = b.wr_reg;
      oc_wr_mask = b.wr_mask;
      oc_wr_data = b.wr_data;
    end else begin
      oc_rd0_valid = 1'b0;
      oc_rd1_valid = 1'b0;
      oc_wr_valid = 1'b0;
    end
    if (junk_payload) begin
      if (!oc_rd0_valid)
        oc_rd0_reg = 8'(random.next());
      if (!oc_wr_valid) begin
        oc_wr_reg = 8'(random.next());
        oc_wr_mask = 16'(random.next());
      end
    end

    lsu_offered = lsu_q.size() > 0 && cycle >= lsu_q[0].not_before;
    if (lsu_offered) begin
      q = lsu_q[0];
      lsu_req_valid = 1'b1;
      lsu_req_op = q.op;
      lsu_req_wg = q.wg;
      lsu_req_tag = q.tag;
      lsu_req_mask = q.mask;
      lsu_req_addr = q.address;
      lsu_req_data = q.data;
    end else begin
      lsu_req_valid = 1'b0;
      if (junk_payload) begin
        lsu_req_op = 2'(random.next());
        lsu_req_mask = 16'(random.next());
        lsu_req_addr = random.row();
      end
    end

    disp_offered = disp_q.size() > 0;
    if (disp_offered) begin
      disp_valid = 1'b1;
      disp_data = disp_q[0].packet;
    end else begin
      disp_valid = 1'b0;
      if (junk_payload)
        disp_data = {random.next(), random.next()};
    end

    l2.drive(cycle);
    l2_req_credit = l2.req_credit;
    l2_fill_valid = l2.fill_valid;
    if (l2.fill_valid) begin
      l2_fill_entry = l2.fill_entry;
      l2_fill_beat = l2.fill_beat;
      l2_fill_data = l2.fill_data;
    end
    if (cycle == stray_cycle) begin
      l2_req_credit = 1'b1;
      l2_fill_valid = 1'b1;
      l2_fill_entry = stray_entry;
      l2_fill_beat = stray_beat;
      l2_fill_data = stray_data;
    end
  endtask

  task automatic check_cycle();
    bit [4:0] ready_now;
    l2_event_t taken;
    bit entering_reset;
    bit shifting;

    // reset and scan state of this cycle
    entering_reset = !rst_n && rst_n_previous;
    if (!rst_n)
      reset_age = -2;
    else if (reset_age < 1000000)
      reset_age++;
    shifting = scan_en === 1'b1 || scan_previous;

    // Outputs are registers and follow rst_n one edge late. In the cycle in
    // which rst_n falls they may still be up, and from the next cycle until
    // reset ends they must be low. A scan shift scrambles the registers, so
    // nothing is judged until a reset edge has followed it.
    ready_now = {oc_rd0_ready, oc_rd1_ready, oc_wr_ready, lsu_req_ready, disp_ready};
    if (cycle >= 2 && !shifting) begin
      if (ready_now !== ready_early)
        fail($sformatf("a ready output changed with the request inputs in the same cycle (%05b, then %05b)",
                       ready_early, ready_now));
      if (!(oc_rd0_ready === oc_rd1_ready && oc_rd0_ready === oc_wr_ready))
        fail($sformatf("oc_rd0_ready, oc_rd1_ready and oc_wr_ready differ (%b %b %b)",
                       oc_rd0_ready, oc_rd1_ready, oc_wr_ready));
      if (!rst_n_previous) begin
        if (ready_now !== 5'b0)
          fail($sformatf("ready high in reset (oc rd0 rd1 wr, lsu, disp = %05b)", ready_now));
        if ({oc_rdata0_valid, oc_rdata1_valid, lsu_resp_valid, disp_resp_valid} !== 4'b0)
          fail("a response valid is high in reset");
        if (l2_link_up !== 1'b0)
          fail("l2_link_up is high in reset");
      end else begin
        if (l2_link_up !== 1'b1)
          fail(entering_reset ? "l2_link_up fell in the same cycle as rst_n, not one edge later"
                              : "l2_link_up is low after reset has ended");
        if (reset_age == 0 && ready_now !== 5'b11111)
          fail($sformatf("a ready is low in the first cycle after reset (%05b)", ready_now));
        if (reset_age == 0 && l2_fill_credit !== 1'b0)
          fail("l2_fill_credit pulses in the first cycle after reset, with l2_link_up");
        // One pulse grants the one-line fill buffer. A second one before a
        // line has been sent whole is an error of the L2 model below.
        if (reset_age == 1 && l2_fill_credit !== 1'b1)
          fail($sformatf("l2_fill_credit is not pulsed in cycle %0d after reset", reset_age + 1));
      end
    end
    rst_n_previous = rst_n;
    scan_previous = scan_en === 1'b1;
    if (link_watch)
      link_trace[cycle] = '{link_up: l2_link_up === 1'b1, fill_credit: l2_fill_credit === 1'b1,
                            req_valid: l2_req_valid === 1'b1, req_credit: l2_req_credit === 1'b1};

    // L2, once the power-up reset has acted on the outputs. A request that the
    // block sends in the cycle in which rst_n falls still goes to L2 with
    // l2_link_up high, so L2 takes it before the bench forgets the block.
    if (cycle >= 2) begin
      if (shifting) begin
        l2.drop_link();
      end else begin
        taken = l2.observe(cycle, l2_link_up === 1'b1, l2_req_valid === 1'b1, l2_req, l2_fill_credit === 1'b1);
        while (l2.errors.size() > 0)
          fail(l2.errors.pop_front());
        if (taken.valid) begin
          if (taken.miss)
            check_miss(taken);
          else
            check_store(taken);
          if (entering_reset)
            requests_at_reset++;
        end
        if (entry_watch)
          watch_entries(taken);
      end
    end
    if (entering_reset)
      enter_reset();

    // responses, except in the cycle in which rst_n falls
    if (rst_n && !shifting) begin
      if (oc_rdata0_valid === 1'b1)
        check_read(0, oc_rdata0_tag, oc_rdata0_err, oc_rdata0_data);
      if (oc_rdata1_valid === 1'b1)
        check_read(1, oc_rdata1_tag, oc_rdata1_err, oc_rdata1_data);
      if (lsu_resp_valid === 1'b1)
        check_lsu_response();
      if (disp_resp_valid === 1'b1)
        check_disp_response();
      if (disp_busy && disp_ready === 1'b1)
        fail("disp_ready is high before the completion of the packet in progress");
    end

    // acceptance
    if (rst_n && !shifting) begin
      if (reg_offered && oc_rd0_ready === 1'b1)
        accept_registers();
      if (lsu_offered && lsu_req_ready === 1'b1)
        accept_lsu();
      if (disp_offered && disp_ready === 1'b1)
        accept_disp();
    end

    // stuck ports and lost responses
    reg_wait = reg_offered && oc_rd0_ready !== 1'b1 ? reg_wait + 1 : 0;
    lsu_wait = lsu_offered && lsu_req_ready !== 1'b1 ? lsu_wait + 1 : 0;
    disp_wait = disp_offered && disp_ready !== 1'b1 ? disp_wait + 1 : 0;
    if (reg_wait > stall_limit || lsu_wait > stall_limit || disp_wait > stall_limit) begin
      fail($sformatf("a request waited %0d cycles for ready (register %0d, LSU %0d, dispatcher %0d)",
                     stall_limit, reg_wait, lsu_wait, disp_wait));
      finish_run();
    end
    if ((rd_exp0.size() > 0 && cycle - rd_exp0[0].accept_cycle > stall_limit) ||
        (rd_exp1.size() > 0 && cycle - rd_exp1[0].accept_cycle > stall_limit) ||
        (lsu_exp.size() > 0 && cycle - lsu_exp[0].accept_cycle > stall_limit) ||
        (disp_exp.size() > 0 && cycle - disp_exp[0].accept_cycle > stall_limit)) begin
      fail($sformatf("an accepted request got no response in %0d cycles", stall_limit));
      finish_run();
    end
  endtask

  // Requests accepted before reset get no response, and the block forgets
  // everything but what L2 holds.
  function automatic void enter_reset();
    rd_exp0.delete();
    rd_exp1.delete();
    lsu_exp.delete();
    disp_exp.delete();
    store_exp.delete();
    disp_busy = 0;
    reference.reset();
    reference.global_memory = l2.memory;
    limit_bound = tag_entries > 0 ? tag_entries : 64;
    rows_bound = 0;
    count_resets++;
  endfunction

  // acceptance

  task automatic accept_registers();
    register_bundle_t b;
    read_expect_t e;
    bit conflict;

    b = reg_q.pop_front();
    last_reg_accept = cycle;
    conflict = b.rd0_valid && b.rd1_valid && (b.rd0_reg[0] == b.rd1_reg[0]);
    if (reset_age == 0)
      accept_age_reg = 0;
    if (span_reg_first < 0)
      span_reg_first = cycle;
    if (b.group >= 0)
      mix_reg_wanted[b.group] = int'(b.rd0_valid) + int'(b.rd1_valid);

    if (b.rd0_valid) begin
      e = '{tag: b.rd0_tag, err: 0, data: '0, accept_cycle: cycle, bounded: !conflict, group: b.group,
            wg: b.rd0_wg, register_index: b.rd0_reg, due: 0};
      reference.register_read(b.rd0_wg, b.rd0_reg, e.err, e.data);
      rd_exp0.push_back(e);
      count_reads++;
    end
    if (b.rd1_valid) begin
      e = '{tag: b.rd1_tag, err: 0, data: '0, accept_cycle: cycle, bounded: !conflict, group: b.group,
            wg: b.rd1_wg, register_index: b.rd1_reg, due: 0};
      reference.register_read(b.rd1_wg, b.rd1_reg, e.err, e.data);
      rd_exp1.push_back(e);
      count_reads++;
    end
    if (b.wr_valid) begin
      reference.register_write(b.wr_wg, b.wr_reg, b.wr_mask, b.wr_data);
      count_writes++;
    end
  endtask

  task automatic accept_lsu();
    lsu_request_t q;
    lsu_expect e;
    bit [24:0] line;
    bit known;

    q = lsu_q.pop_front();
    last_lsu_accept = cycle;
    if (reset_age == 0)
      accept_age_lsu = 0;
    if (span_lsu_first < 0)
      span_lsu_first = cycle;
    e = new();
    e.index = ++lsu_index;
    e.op = q.op;
    e.tag = q.tag;
    e.accept_cycle = cycle;
    e.group = q.group;
    e.due = 0;
    reference.lsu_request(q.op, q.wg, q.mask, q.address, q.data, e.err, e.data);
    e.stores_left = e.err ? 0 : reference.stores.size();
    if (!e.err && q.op == OP_GLOBAL_STORE)
      foreach (reference.stores[i])
        store_exp.push_back('{index: e.index, word: reference.stores[i].word, data: reference.stores[i].data});
    if (!e.err && q.op == OP_GLOBAL_LOAD)
      for (int l = 0; l < LANES; l++)
        if (q.mask[l]) begin
          line = q.address[32*l+7 +: 25];
          known = 0;
          foreach (e.lines[i])
            if (e.lines[i] == line)
              known = 1;
          if (!known)
            e.lines.push_back(line);
        end
    lsu_exp.push_back(e);
    count_lsu++;
  endtask

  task automatic accept_disp();
    disp_request_t d;
    disp_expect_t e;

    d = disp_q.pop_front();
    last_disp_accept = cycle;
    if (reset_age == 0)
      accept_age_disp = 0;
    e.packet = d.packet;
    e.accept_cycle = cycle;
    e.unchecked = d.unchecked;
    if (d.unchecked) begin
      e.response = '0;
      e.alternative = '0;
      e.check_mask = '0;
    end else begin
      e.response = reference.dispatch(d.packet, e.check_mask, e.alternative);
      if (reference.line_limit > limit_bound)
        limit_bound = reference.line_limit;
      if (reference.rows_in_use() < rows_bound)
        rows_bound = reference.rows_in_use();
    end
    disp_exp.push_back(e);
    disp_busy = 1;
    count_packets++;
  endtask

  // responses

  function automatic void check_read(int port, logic [5:0] tag, logic err, logic [511:0] data);
    read_expect_t e;
    int latency;

    if ((port == 0 ? rd_exp0.size() : rd_exp1.size()) == 0) begin
      fail($sformatf("read data on port %0d with no read outstanding", port));
      return;
    end
    e = port == 0 ? rd_exp0.pop_front() : rd_exp1.pop_front();
    latency = int'(cycle - e.accept_cycle);
    if (port == 0)
      read_latency0[e.accept_cycle] = latency;
    else
      read_latency1[e.accept_cycle] = latency;
    if (e.due > 0 && cycle > e.due)
      fail($sformatf("read port %0d accepted in cycle %0d, no later than a release, returned in cycle %0d, after its grant was due by cycle %0d",
                     port, e.accept_cycle, cycle, e.due - 3));
    if (tag !== e.tag || err !== e.err || data !== e.data)
      fail($sformatf("read port %0d, slot %0d register %0d accepted in cycle %0d: tag %0d err %b, expected tag %0d err %b;%s",
                     port, e.wg, e.register_index, e.accept_cycle, tag, err, e.tag, e.err, lane_difference(data, e.data)));
    if (latency < 5)
      fail($sformatf("read port %0d returned %0d cycles after acceptance, before cycle 5", port, latency));
    if (e.bounded) begin
      if (latency > 7)
        fail($sformatf("read port %0d without bank conflict (slot %0d register %0d) returned after %0d cycles",
                       port, e.wg, e.register_index, latency));
      if (latency > max_bounded_latency)
        max_bounded_latency = latency;
    end
    span_reg_last = cycle;
    if (e.group >= 0) begin
      if (!mix_reg_parts.exists(e.group))
        mix_reg_parts[e.group] = 0;
      mix_reg_parts[e.group]++;
      mix_reg_done[e.group] = cycle;
    end
  endfunction

  function automatic void check_lsu_response();
    lsu_expect e;
    int latency;

    if (lsu_exp.size() == 0) begin
      fail("lsu_resp_valid with no LSU request outstanding");
      return;
    end
    e = lsu_exp.pop_front();
    latency = int'(cycle - e.accept_cycle);
    if (e.due > 0 && cycle > e.due)
      fail($sformatf("LSU %s accepted in cycle %0d, no later than a release, answered in cycle %0d, after its last grant was due by cycle %0d",
                     op_name(e.op), e.accept_cycle, cycle, e.due - 3));
    if (lsu_resp_tag !== e.tag || lsu_resp_err !== e.err || lsu_resp_data !== e.data)
      fail($sformatf("LSU %s accepted in cycle %0d: tag %0d err %b, expected tag %0d err %b;%s",
                     op_name(e.op), e.accept_cycle, lsu_resp_tag, lsu_resp_err, e.tag, e.err,
                     lane_difference(lsu_resp_data, e.data)));
    if (e.stores_left != 0)
      fail($sformatf("global store answered with %0d of its L2 store requests not sent", e.stores_left));
    if (latency > max_lsu_latency)
      max_lsu_latency = latency;
    span_lsu_last = cycle;
    if (e.group >= 0)
      mix_lsu_done[e.group] = cycle;
  endfunction

  function automatic void check_disp_response();
    disp_expect_t e;

    if (disp_exp.size() == 0) begin
      fail($sformatf("disp_resp_valid (0x%04h) with no packet in progress", disp_resp));
      return;
    end
    e = disp_exp.pop_front();
    disp_busy = 0;
    last_disp_done = cycle;
    if (e.packet[63:60] == KIND_RELEASE && disp_resp[11:8] === STATUS_DONE)
      release_deadlines(e.accept_cycle);
    if (e.unchecked) begin
      if (disp_resp[15:12] !== e.packet[63:60] || disp_resp[2:0] !== 3'd0 ||
          (disp_resp[11:8] !== STATUS_DONE && disp_resp[11:8] !== STATUS_LIMITED))
        fail($sformatf("configure packet 0x%016h completed with 0x%04h", e.packet, disp_resp));
    end else if ((disp_resp & e.check_mask) !== (e.response & e.check_mask) &&
                 (disp_resp & e.check_mask) !== (e.alternative & e.check_mask)) begin
      fail($sformatf("packet 0x%016h completed with 0x%04h, expected 0x%04h", e.packet, disp_resp, e.response));
    end
    if (!e.unchecked) begin
      limit_bound = reference.line_limit;
      rows_bound = reference.rows_in_use();
    end
    last_disp_response = disp_resp;
    disp_responses++;
  endfunction

  // A release completes only once every access accepted up to its own cycle
  // has its P2 grant. The grant of the last one is then at least a cycle old,
  // and its data or response leaves three cycles after the grant.
  function automatic void release_deadlines(longint release_cycle);
    foreach (rd_exp0[i])
      if (rd_exp0[i].accept_cycle <= release_cycle && rd_exp0[i].due == 0)
        rd_exp0[i].due = cycle + 2;
    foreach (rd_exp1[i])
      if (rd_exp1[i].accept_cycle <= release_cycle && rd_exp1[i].due == 0)
        rd_exp1[i].due = cycle + 2;
    foreach (lsu_exp[i])
      if (lsu_exp[i].accept_cycle <= release_cycle && lsu_exp[i].due == 0)
        lsu_exp[i].due = cycle + 2;
  endfunction

  // L2 requests leave in LSU acceptance order. A miss must serve a global
  // load still waiting for its response, after every store of earlier
  // requests, and must name an entry that the cache can hold.
  function automatic void check_miss(l2_event_t taken);
    lsu_expect owner;
    int bound;

    last_miss_entry = taken.entry;
    if (tag_entries > 0) begin
      bound = limit_bound;
      if (tag_entries < bound)
        bound = tag_entries;
      if (128 - rows_bound < bound)
        bound = 128 - rows_bound;
      if (taken.entry >= bound)
        fail($sformatf("miss of line 0x%07h names entry %0d, but the cache has at most %0d entries now",
                       taken.line, taken.entry, bound));
    end
    owner = null;
    foreach (lsu_exp[i]) begin
      if (owner != null)
        break;
      if (lsu_exp[i].op == OP_GLOBAL_LOAD && !lsu_exp[i].err && lsu_exp[i].index >= l2_order_index)
        foreach (lsu_exp[i].lines[j])
          if (lsu_exp[i].lines[j] == taken.line)
            owner = lsu_exp[i];
    end
    if (owner == null) begin
      fail($sformatf("miss of line 0x%07h that no waiting global load needs", taken.line));
      return;
    end
    foreach (store_exp[i])
      if (store_exp[i].index < owner.index) begin
        fail($sformatf("miss of line 0x%07h overtook a store of an earlier LSU request", taken.line));
        break;
      end
    l2_order_index = owner.index;
  endfunction

  function automatic void check_store(l2_event_t taken);
    store_expect_t e;

    if (store_exp.size() == 0) begin
      fail($sformatf("L2 store to word 0x%08h that no global store asked for", taken.word));
      return;
    end
    e = store_exp.pop_front();
    if (taken.word != e.word || taken.data != e.data)
      fail($sformatf("L2 store to word 0x%08h of 0x%08h, expected word 0x%08h of 0x%08h",
                     taken.word, taken.data, e.word, e.data));
    if (e.index < l2_order_index)
      fail("L2 store of an LSU request sent after a miss of a later one");
    l2_order_index = e.index;
    foreach (lsu_exp[i])
      if (lsu_exp[i].index == e.index)
        lsu_exp[i].stores_left--;
  endfunction

  // stimulus helpers, called from the test at the rising edge

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit [5:0] new_tag(int port);
    tag_counter[port]++;
    return 6'(tag_counter[port]);
  endfunction

  function automatic register_bundle_t empty_bundle();
    register_bundle_t b;
    b = '{default: 0};
    b.group = -1;
    return b;
  endfunction

  function automatic register_bundle_t with_read(register_bundle_t b, int port, int wg, int register_index);
    if (port == 0) begin
      b.rd0_valid = 1;
      b.rd0_wg = 3'(wg);
      b.rd0_reg = 8'(register_index);
      b.rd0_tag = new_tag(0);
    end else begin
      b.rd1_valid = 1;
      b.rd1_wg = 3'(wg);
      b.rd1_reg = 8'(register_index);
      b.rd1_tag = new_tag(1);
    end
    return b;
  endfunction

  function automatic register_bundle_t with_write(register_bundle_t b, int wg, int register_index, bit [15:0] mask, row_t data);
    b.wr_valid = 1;
    b.wr_wg = 3'(wg);
    b.wr_reg = 8'(register_index);
    b.wr_mask = mask;
    b.wr_data = data;
    return b;
  endfunction

  function automatic void queue_read(int port, int wg, int register_index);
    reg_q.push_back(with_read(empty_bundle(), port, wg, register_index));
  endfunction

  function automatic void queue_pair(int wg0, int register0, int wg1, int register1);
    reg_q.push_back(with_read(with_read(empty_bundle(), 0, wg0, register0), 1, wg1, register1));
  endfunction

  function automatic void queue_write(int wg, int register_index, bit [15:0] mask, row_t data);
    reg_q.push_back(with_write(empty_bundle(), wg, register_index, mask, data));
  endfunction

  function automatic void queue_lsu(bit [1:0] op, int wg, bit [15:0] mask, row_t address, row_t data,
                                    longint not_before = 0, int group = -1);
    lsu_request_t q;
    q.op = op;
    q.wg = 3'(wg);
    q.tag = new_tag(2);
    q.mask = mask;
    q.address = address;
    q.data = data;
    q.not_before = not_before;
    q.group = group;
    lsu_q.push_back(q);
  endfunction

  function automatic bit quiet();
    return reg_q.size() == 0 && lsu_q.size() == 0 && disp_q.size() == 0 && rd_exp0.size() == 0 &&
           rd_exp1.size() == 0 && lsu_exp.size() == 0 && disp_exp.size() == 0 && store_exp.size() == 0;
  endfunction

  task automatic wait_quiet();
    while (!quiet())
      tick();
  endtask

  task automatic dispatch(bit [63:0] packet, output bit [15:0] response, input bit unchecked = 0);
    int previous;
    previous = disp_responses;
    disp_q.push_back('{packet: packet, unchecked: unchecked});
    while (disp_responses == previous)
      tick();
    response = last_disp_response;
  endtask

  function automatic bit [63:0] allocate_packet(int slot, int register_rows, int shared_rows);
    return {KIND_ALLOCATE, 37'd0, 7'(shared_rows), 1'b0, 7'(register_rows), 5'd0, 3'(slot)};
  endfunction

  task automatic allocate(int slot, int register_rows, int shared_rows, output bit [3:0] status);
    bit [15:0] response;
    dispatch(allocate_packet(slot, register_rows, shared_rows), response);
    status = response[11:8];
  endtask

  task automatic allocate_ok(int slot, int register_rows, int shared_rows);
    bit [3:0] status;
    allocate(slot, register_rows, shared_rows, status);
    if (status != STATUS_DONE)
      fail($sformatf("allocate of slot %0d (%0d + %0d rows) did not complete as done", slot, register_rows, shared_rows));
  endtask

  task automatic release_slot(int slot);
    bit [15:0] response;
    dispatch({KIND_RELEASE, 57'd0, 3'(slot)}, response);
  endtask

  task automatic configure(int limit);
    bit [15:0] response;
    dispatch({KIND_CONFIGURE, 53'd0, 7'(limit)}, response);
  endtask

  task automatic invalidate();
    bit [15:0] response;
    dispatch({KIND_INVALIDATE, 60'd0}, response);
  endtask

  // Word written by something other than this block: another compute unit,
  // or the test while the block is in reset.
  function automatic void external_write(bit [29:0] word, word_t data);
    l2.write(word, data);
    reference.global_write(word, data);
  endfunction

  // addresses
  // Line numbers are spread over all 25 tag bits by an odd multiplier, so
  // that neighbouring line numbers differ in high address bits as well.
  localparam bit [24:0] LINE_BASE = 25'h0002000;

  function automatic bit [24:0] line_tag(int line);
    return LINE_BASE ^ (25'(line) * 25'h1_6a3_5b1);
  endfunction

  function automatic bit [31:0] line_address(int line, int word);
    return {line_tag(line), 5'(word), 2'b00};
  endfunction

  function automatic row_t shared_stride(int first_word);
    row_t address;
    for (int l = 0; l < LANES; l++)
      address[32*l +: 32] = 32'((first_word + l) * 4);
    return address;
  endfunction

  function automatic row_t line_lanes(int line);
    row_t address;
    for (int l = 0; l < LANES; l++)
      address[32*l +: 32] = line_address(line, 2 * l + (l % 2));
    return address;
  endfunction

  // lanes 0 to 7 in one line and 8 to 15 in the next
  function automatic row_t two_line_lanes(int line);
    row_t address;
    for (int l = 0; l < LANES; l++)
      address[32*l +: 32] = line_address(line + l / 8, 4 * (l % 8) + 1);
    return address;
  endfunction

  function automatic bit [15:0] random_mask();
    bit [15:0] mask;
    if (random.chance(70))
      return 16'hffff;
    mask = 16'(random.next());
    return mask;
  endfunction

  // whole slot contents
  task automatic fill_slot(int slot);
    int register_count;
    int word_count;
    register_count = 2 * reference.register_rows[slot];
    word_count = 32 * reference.shared_rows[slot];
    for (int r = 0; r < register_count; r++)
      queue_write(slot, r, 16'hffff, random.row());
    for (int w = 0; w < word_count; w += 16)
      queue_lsu(OP_SHARED_STORE, slot, 16'hffff, shared_stride(w), random.row());
  endtask

  task automatic check_slot(int slot);
    int register_rows;
    int word_count;
    register_rows = reference.register_rows[slot];
    word_count = 32 * reference.shared_rows[slot];
    for (int r = 0; r < register_rows; r++)
      queue_pair(slot, 2 * r, slot, 2 * r + 1);
    for (int w = 0; w < word_count; w += 16)
      queue_lsu(OP_SHARED_LOAD, slot, 16'hffff, shared_stride(w), '0);
  endtask

  // random traffic

  bit [7:0] live_slots = 0;
  bit [7:0] idle_free_slots = 0;
  bit traffic_errors = 0;
  bit traffic_globals = 0;
  int traffic_lines = 24;
  bit traffic_stop = 0;

  function automatic int pick_slot(bit [7:0] slots);
    int candidates[$];
    for (int s = 0; s < SLOTS; s++)
      if (slots[s])
        candidates.push_back(s);
    if (candidates.size() == 0)
      return -1;
    return candidates[random.range(0, candidates.size() - 1)];
  endfunction

  function automatic int traffic_slot();
    if (traffic_errors && idle_free_slots != 0 && random.chance(4))
      return pick_slot(idle_free_slots);
    return pick_slot(live_slots);
  endfunction

  function automatic int random_register(int slot);
    int count;
    count = 2 * reference.register_rows[slot];
    if (count == 0 || (traffic_errors && random.chance(3)))
      return random.range(0, 255);
    return random.range(0, count - 1);
  endfunction

  function automatic void queue_random_bundle();
    register_bundle_t b;
    int slot;
    b = empty_bundle();
    slot = traffic_slot();
    if (slot >= 0 && random.chance(80))
      b = with_read(b, 0, slot, random_register(slot));
    slot = traffic_slot();
    if (slot >= 0 && random.chance(75))
      b = with_read(b, 1, slot, random_register(slot));
    slot = traffic_slot();
    if (slot >= 0 && random.chance(60))
      b = with_write(b, slot, random_register(slot), random_mask(), random.row());
    if (b.rd0_valid || b.rd1_valid || b.wr_valid)
      reg_q.push_back(b);
  endfunction

  function automatic row_t random_shared_addresses(int slot);
    row_t address;
    int words;
    int base;
    int lane;
    words = 32 * reference.shared_rows[slot];
    if (words < 16)
      words = 16;
    base = random.range(0, words - 16);
    case (random.range(0, 4))
      0, 1: address = shared_stride(base);
      2: for (int l = 0; l < LANES; l++)
           address[32*l +: 32] = 32'(random.range(0, words - 1) * 4);
      3: for (int l = 0; l < LANES; l++)
           address[32*l +: 32] = 32'((base + 16 * (l % 3)) % words * 4);
      default: for (int l = 0; l < LANES; l++)
           address[32*l +: 32] = 32'(base * 4);
    endcase
    lane = random.range(0, 15);
    if (traffic_errors && random.chance(4))
      address[32*lane +: 32] = random.chance(50) ? 32'(words * 4 + 128) : random.next();
    return address;
  endfunction

  function automatic row_t random_global_addresses();
    row_t address;
    int lines[3];
    int lane;
    for (int i = 0; i < 3; i++)
      lines[i] = random.range(0, traffic_lines - 1);
    for (int l = 0; l < LANES; l++)
      address[32*l +: 32] = line_address(lines[random.chance(60) ? 0 : random.range(1, 2)], random.range(0, 31));
    lane = random.range(0, 15);
    if (traffic_errors && random.chance(3))
      address[32*lane +: 32] |= 32'(random.range(1, 3));
    return address;
  endfunction

  function automatic void queue_random_lsu();
    int slot;
    int kind;
    slot = traffic_slot();
    kind = random.range(0, 9);
    if (traffic_globals && kind >= 6) begin
      queue_lsu(kind >= 8 ? OP_GLOBAL_STORE : OP_GLOBAL_LOAD, slot < 0 ? 0 : slot, random_mask(),
                random_global_addresses(), random.row());
    end else if (slot >= 0) begin
      queue_lsu(kind < 3 ? OP_SHARED_STORE : OP_SHARED_LOAD, slot, random_mask(),
                random_shared_addresses(slot), random.row());
    end
  endfunction

  task automatic run_traffic(int cycles, int register_percent, int lsu_percent);
    for (int i = 0; i < cycles && !traffic_stop; i++) begin
      if (reg_q.size() < 2 && random.chance(register_percent))
        queue_random_bundle();
      if (lsu_q.size() < 2 && random.chance(lsu_percent))
        queue_random_lsu();
      tick();
    end
  endtask

  // No request of a slot may wait in a queue while a packet about that slot
  // is accepted, because the specification leaves the outcome of that race
  // to the acceptance order.
  function automatic bit slot_queued(int slot);
    foreach (reg_q[i])
      if ((reg_q[i].rd0_valid && reg_q[i].rd0_wg == slot) || (reg_q[i].rd1_valid && reg_q[i].rd1_wg == slot) ||
          (reg_q[i].wr_valid && reg_q[i].wr_wg == slot))
        return 1;
    foreach (lsu_q[i])
      if (lsu_q[i].wg == slot && (lsu_q[i].op == OP_SHARED_LOAD || lsu_q[i].op == OP_SHARED_STORE))
        return 1;
    return 0;
  endfunction

  task automatic drain_slot(int slot);
    live_slots[slot] = 0;
    idle_free_slots[slot] = 0;
    while (slot_queued(slot))
      tick();
  endtask

  // common steps

  task automatic apply_reset(int cycles);
    reset_request = 1;
    tick(cycles);
    reset_request = 0;
    while (reset_age < 3)
      tick();
  endtask

  // TAG_ENTRIES is found from the configure status, since the bench may not
  // look inside the design.
  task automatic discover_tag_entries();
    int low;
    int high;
    int middle;
    bit [15:0] response;

    low = 1;
    high = 127;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      dispatch({KIND_CONFIGURE, 53'd0, 7'(middle)}, response, 1);
      if (response[11:8] == STATUS_DONE)
        low = middle;
      else
        high = middle - 1;
    end
    tag_entries = low;
    reference.tag_entries = low;
    reference.line_limit = low;
    note($sformatf("the design has %0d tag entries", tag_entries));
    if (tag_entries < 32 || tag_entries > 64)
      fail($sformatf("%0d tag entries, outside the accepted 32 to 64", tag_entries));
    configure(tag_entries);
  endtask

  task automatic start_run();
    apply_reset(4);
    discover_tag_entries();
  endtask

  // ordinary L2 behaviour, with some variation
  task automatic l2_defaults();
    l2.credit_limit = 4;
    l2.fill_delay_min = 6;
    l2.fill_delay_max = 16;
    l2.beat_gap_percent = 10;
    l2.credit_delay_max = 3;
    l2.hold_fills = 0;
  endtask

  // shared pieces of the tests

  function automatic row_t expected_global(row_t address, bit [15:0] mask);
    row_t data = '0;
    for (int l = 0; l < LANES; l++)
      if (mask[l])
        data[32*l +: 32] = reference.global_read(address[32*l+2 +: 30]);
    return data;
  endfunction

  function automatic row_t lines_lanes(int first_line, int lines);
    row_t address;
    for (int l = 0; l < LANES; l++)
      address[32*l +: 32] = line_address(first_line + l % lines, random.range(0, 31));
    return address;
  endfunction

  task automatic expect_misses(string what, int previous, int low, int high);
    int count;
    wait_quiet();
    count = l2.miss_count - previous;
    if (count < low || count > high)
      fail($sformatf("%s: %0d misses, expected %0d to %0d", what, count, low, high));
  endtask

  task automatic load_line(int line);
    queue_lsu(OP_GLOBAL_LOAD, 0, 16'hffff, line_lanes(line), '0);
  endtask

  task automatic wait_miss(int previous, string what);
    int waited = 0;
    while (l2.miss_count == previous && waited < 500) begin
      tick();
      waited++;
    end
    if (l2.miss_count == previous)
      fail($sformatf("%s: no miss reached L2", what));
  endtask

  // The line's fill is held at L2 while the line is changed there and the
  // cache is invalidated. The waiting load must then see the new contents.
  task automatic invalidate_with_pending_fill(int line);
    int misses;
    int responses;
    lsu_expect waiting;
    bit [15:0] response;

    wait_quiet();
    l2.hold_fills = 1;
    misses = l2.miss_count;
    load_line(line);
    wait_miss(misses, "invalidate with a fill pending");
    for (int w = 0; w < 32; w++)
      external_write({line_tag(line), 5'(w)}, random.next());
    waiting = null;
    foreach (lsu_exp[i])
      if (lsu_exp[i].op == OP_GLOBAL_LOAD)
        waiting = lsu_exp[i];
    if (waiting == null)
      fail("invalidate with a fill pending: the load is no longer waiting");
    else
      waiting.data = expected_global(line_lanes(line), 16'hffff);

    responses = disp_responses;
    disp_q.push_back('{packet: {KIND_INVALIDATE, 60'd0}, unchecked: 0});
    tick(40);
    if (disp_responses == responses)
      note("invalidate waits for the pending fill");
    l2.hold_fills = 0;
    expect_misses("load whose line was invalidated while its fill was pending", misses, 2, 2);
  endtask

  // A reset of the given length, with one access on every port waiting to be
  // accepted in the first cycle after it. With shift_cycles, a scan shift
  // runs inside the reset, and reset then holds long enough to clear it.
  // With at_l2_request, rst_n falls in the next cycle in which the block
  // sends an L2 request.
  task automatic reset_with_first_accesses(int cached_line, int cycles = 3, int shift_cycles = 0,
                                           bit at_l2_request = 0);
    int waited;

    traffic_stop = 1;
    reg_q.delete();
    lsu_q.delete();
    disp_q.delete();
    if (at_l2_request) begin
      reset_at_l2_request = 1;
      for (waited = 0; waited < 500 && !reset_request; waited++)
        tick();
      reset_at_l2_request = 0;
      if (!reset_request)
        fail("no L2 request to reset at");
    end
    reset_request = 1;
    accept_age_reg = -9;
    accept_age_lsu = -9;
    accept_age_disp = -9;
    for (int w = 0; w < 32; w++)
      external_write({line_tag(cached_line), 5'(w)}, random.next());

    // one access on every port, to be accepted in the first cycle after reset
    reg_q.push_back(with_write(with_read(with_read(empty_bundle(), 0, 5, 0), 1, 5, 1), 5, 2, 16'hffff, random.row()));
    queue_lsu(OP_GLOBAL_LOAD, 0, 16'hffff, line_lanes(cached_line), '0);
    disp_q.push_back('{packet: allocate_packet(0, 8, 4), unchecked: 0});
    if (shift_cycles > 0) begin
      tick(2);
      scan_request = 1;
      tick(shift_cycles);
      scan_request = 0;
    end
    tick(cycles);
    reset_request = 0;
    while (reset_age < 1)
      tick();
    wait_quiet();
    if (accept_age_reg != 0 || accept_age_lsu != 0 || accept_age_disp != 0)
      fail($sformatf("an access presented for the first cycle after reset was not accepted in it (register %0d, LSU %0d, dispatcher %0d)",
                     accept_age_reg, accept_age_lsu, accept_age_disp));
    live_slots = 0;
    idle_free_slots = 0;
    traffic_stop = 0;
  endtask

  // workload: two register reads in opposite halves, one register write and
  // one conflict-free 16-lane shared access every two cycles

  task automatic test_workload();
    int mixes = 1200;
    int warmup = 100;
    int slot_rows = 12;
    longint start;
    longint first;
    longint last;
    longint completion;
    real per_mix;
    register_bundle_t b;
    row_t address;
    int base;
    int turn;

    max_cycles = 6000;
    start_run();
    for (int s = 0; s < 4; s++)
      allocate_ok(s, slot_rows, slot_rows);

    start = cycle + 4;
    for (int i = 0; i < mixes; i++) begin
      b = empty_bundle();
      b = with_read(b, 0, random.range(0, 3), 2 * random.range(0, slot_rows - 1));
      b = with_read(b, 1, random.range(0, 3), 2 * random.range(0, slot_rows - 1) + 1);
      b = with_write(b, random.range(0, 3), random.range(0, 2 * slot_rows - 1),
                     random.chance(90) ? 16'hffff : 16'(random.next()), random.row());
      b.not_before = start + 2 * i;
      b.group = i;
      reg_q.push_back(b);

      base = random.range(0, 32 * slot_rows - 16);
      turn = random.range(0, 15);
      for (int l = 0; l < LANES; l++)
        address[32*l +: 32] = 32'((base + (l + turn) % 16) * 4);
      queue_lsu(random.chance(60) ? OP_SHARED_LOAD : OP_SHARED_STORE, random.range(0, 3), 16'hffff, address,
                random.row(), start + 2 * i, i);
    end
    wait_quiet();

    first = 0;
    last = 0;
    for (int i = warmup; i < mixes; i++) begin
      if (!mix_reg_parts.exists(i) || mix_reg_parts[i] != mix_reg_wanted[i] || !mix_lsu_done.exists(i)) begin
        fail($sformatf("mix %0d did not complete", i));
        return;
      end
      completion = mix_reg_done[i] > mix_lsu_done[i] ? mix_reg_done[i] : mix_lsu_done[i];
      if (i == warmup)
        first = completion;
      if (completion > last)
        last = completion;
    end
    per_mix = real'(last - first) / real'(mixes - 1 - warmup);
    note($sformatf("%0d mixes completed in cycles %0d to %0d", mixes - 1 - warmup, first, last));
    $display("FIGURE cycles_per_mix %0.2f", per_mix);
    $display("FIGURE read_latency_cycles %0d", max_bounded_latency);

    // The tolerance allows a few cycles of slip over the whole window, not one
    // in every mix.
    if (per_mix > 2.01)
      fail($sformatf("the mix ran at %0.3f cycles per mix, slower than one mix every two cycles", per_mix));
  endtask

  // reset in mid-traffic on every interface

  task automatic test_reset();
    int dropped;
    int stores;
    int waited;
    bit reached;
    int cached_line;

    max_cycles = 12000;
    l2.beat_gap_percent = 40;
    l2.fill_delay_min = 10;
    l2.fill_delay_max = 30;
    start_run();
    for (int round = 0; round < 3; round++) begin
      cached_line = 100 + round;
      allocate_ok(1, 20, 10);
      allocate_ok(2, 8, 8);
      allocate_ok(3, 16, 8);
      fill_slot(1);
      fill_slot(2);
      fill_slot(3);
      load_line(cached_line);
      wait_quiet();
      live_slots = 8'h0e;
      traffic_globals = 1;
      traffic_lines = 64;

      // a dispatcher packet in progress: an allocate behind a compaction
      if (round == 0) begin
        drain_slot(1);
        release_slot(1);
        disp_q.push_back('{packet: allocate_packet(6, 10, 10), unchecked: 0});
      end

      dropped = l2.dropped_misses;
      stores = l2.store_count;
      fork
        run_traffic(1000, 80, 95);
      join_none
      reached = 0;
      for (waited = 0; waited < 900 && !reached; waited++) begin
        tick();
        if (rd_exp0.size() + rd_exp1.size() > 0 && lsu_exp.size() > 0)
          case (round)
            0: reached = l2.filling && l2.beat >= 1 && l2.beat <= 2;
            1: reached = l2.misses.size() > 0 && !l2.filling;
            default: reached = store_exp.size() > 0 && l2.store_count > stores;
          endcase
      end
      if (!reached)
        fail($sformatf("reset round %0d: the traffic never reached the state to reset in", round));
      if (round > 0) begin
        disp_q.push_back('{packet: {KIND_CONFIGURE, 53'd0, 7'(tag_entries / 2)}, unchecked: 0});
        tick();
      end
      note($sformatf("reset round %0d in mid-traffic", round));
      reset_with_first_accesses(cached_line, 3, round == 1 ? 40 : 0, round == 2);
      tick(30);
      if (round < 2 && l2.dropped_misses == dropped)
        fail($sformatf("reset round %0d: L2 dropped no miss at link down", round));

      // contents after reset
      check_slot(0);
      queue_pair(1, 0, 2, 1);
      queue_lsu(OP_SHARED_LOAD, 3, 16'hffff, shared_stride(0), '0);
      wait_quiet();
      release_slot(0);
    end
  endtask

  // bank conflicts

  task automatic time_register_pairs(int pairs, int kind, output longint span);
    int half;
    int other;
    wait_quiet();
    span_reg_first = -1;
    for (int i = 0; i < pairs; i++) begin
      half = random.range(0, 1);
      case (kind)
        0: other = 1 - half;
        1: other = half;
        default: other = i % 2 ? half : 1 - half;
      endcase
      queue_pair(0, 2 * random.range(0, 31) + half, 0, 2 * random.range(0, 31) + other);
    end
    wait_quiet();
    span = span_reg_last - span_reg_first;
  endtask

  // Each request has lanes on rows_per_bank rows in some banks.
  task automatic time_shared(bit [1:0] op, int rows_per_bank, int count, output longint span);
    row_t address;
    int base;
    wait_quiet();
    span_lsu_first = -1;
    for (int i = 0; i < count; i++) begin
      base = random.range(0, 32 - rows_per_bank);
      for (int l = 0; l < LANES; l++)
        address[32*l +: 32] = 32'((base + l % rows_per_bank) * 128 + (l / rows_per_bank) * 4 + random.range(0, 1) * 64);
      queue_lsu(op, 0, 16'hffff, address, random.row());
    end
    wait_quiet();
    span = span_lsu_last - span_lsu_first;
  endtask

  task automatic time_shared_pattern(bit [1:0] op, int pattern, int count, output longint span);
    row_t address;
    int base;
    wait_quiet();
    span_lsu_first = -1;
    for (int i = 0; i < count; i++) begin
      base = random.range(0, 31);
      for (int l = 0; l < LANES; l++)
        address[32*l +: 32] = pattern == 0 ? 32'(base * 128 + 20) : 32'(base * 128 + 8 + (l % 2) * 64);
      queue_lsu(op, 0, 16'hffff, address, random.row());
    end
    wait_quiet();
    span = span_lsu_last - span_lsu_first;
  endtask

  task automatic time_global_lines(int lines, int count, output longint span);
    wait_quiet();
    span_lsu_first = -1;
    for (int i = 0; i < count; i++)
      queue_lsu(OP_GLOBAL_LOAD, 0, 16'hffff, lines_lanes(random.range(0, 16 - lines), lines), '0);
    wait_quiet();
    span = span_lsu_last - span_lsu_first;
  endtask

  task automatic check_cost(string what, int count, int accesses, longint span, longint base_span);
    note($sformatf("%s: %0d requests of %0d accesses in %0d cycles (%0d with one access)",
                   what, count, accesses, span, base_span));
    if (span < count * accesses)
      fail($sformatf("%s: %0d requests of %0d accesses each took only %0d cycles", what, count, accesses, span));
    if (span - base_span > count * (accesses - 1) + count / 2)
      fail($sformatf("%s: the extra accesses cost %0d cycles, more than one cycle each (%0d)",
                     what, span - base_span, count * (accesses - 1)));
  endtask

  task automatic test_conflict();
    int pairs = 24;
    int count = 12;
    int misses;
    longint opposite;
    longint same;
    longint alternate;
    longint single;
    longint span;
    int row_counts[5] = '{2, 3, 4, 8, 16};

    max_cycles = 8000;
    start_run();
    allocate_ok(0, 32, 32);
    fill_slot(0);
    wait_quiet();

    // register read pairs
    time_register_pairs(pairs, 0, opposite);
    time_register_pairs(pairs, 1, same);
    time_register_pairs(pairs, 2, alternate);
    note($sformatf("%0d register read pairs: %0d cycles in opposite halves, %0d in one half, %0d alternating",
                   pairs, opposite, same, alternate));
    if (opposite > pairs - 1 + 7)
      fail($sformatf("%0d read pairs in opposite halves took %0d cycles, more than one pair a cycle", pairs, opposite));
    if (same - opposite < pairs - 2 || same - opposite > pairs + 2)
      fail($sformatf("%0d same-half read pairs cost %0d extra cycles, expected one each", pairs, same - opposite));
    if (alternate - opposite < pairs / 2 - 2 || alternate - opposite > pairs / 2 + 2)
      fail($sformatf("%0d same-half read pairs among opposite ones cost %0d extra cycles, expected one each",
                     pairs / 2, alternate - opposite));

    // shared accesses needing k rows in one bank
    time_shared(OP_SHARED_LOAD, 1, count, single);
    foreach (row_counts[i]) begin
      int rows;
      rows = row_counts[i];
      time_shared(OP_SHARED_LOAD, rows, count, span);
      check_cost($sformatf("shared loads with %0d rows in one bank", rows), count, rows, span, single);
    end
    time_shared_pattern(OP_SHARED_LOAD, 0, count, span);
    check_cost("shared loads of one word by every lane", count, 1, span, single);
    time_shared_pattern(OP_SHARED_LOAD, 1, count, span);
    check_cost("shared loads of both halves of one bank word", count, 1, span, single);

    time_shared(OP_SHARED_STORE, 1, count, single);
    time_shared(OP_SHARED_STORE, 4, count, span);
    check_cost("shared stores with 4 rows in one bank", count, 4, span, single);
    time_shared(OP_SHARED_STORE, 16, count, span);
    check_cost("shared stores with 16 rows in one bank", count, 16, span, single);
    time_shared_pattern(OP_SHARED_STORE, 0, count, span);
    check_cost("shared stores of one word by every lane", count, 1, span, single);
    check_slot(0);
    wait_quiet();

    // global loads over several cached lines, one lookup per cycle
    for (int line = 0; line < 16; line++)
      load_line(line);
    wait_quiet();
    misses = l2.miss_count;
    time_global_lines(1, count, single);
    time_global_lines(2, count, span);
    check_cost("global loads over 2 cached lines", count, 2, span, single);
    time_global_lines(4, count, span);
    check_cost("global loads over 4 cached lines", count, 4, span, single);
    if (l2.miss_count != misses)
      fail("global loads of cached lines missed, so their timing was not of hits");
  endtask

  // compaction under traffic

  task automatic allocate_timed(int slot, int register_rows, int shared_rows, output int latency);
    allocate_ok(slot, register_rows, shared_rows);
    latency = int'(last_disp_done - last_disp_accept);
  endtask

  task automatic test_compaction();
    int register_rows[5] = '{8, 10, 6, 12, 4};
    int shared_rows[5] = '{6, 6, 8, 4, 6};
    int short_time;
    int long_time;
    int one_row_time;
    int three_row_time;

    max_cycles = 14000;
    start_run();

    // Small allocations wait out the cache hold, which lasts three cycles
    // beyond the drop of the active count. The clears of one row and of three
    // rows both end inside it, so the two must complete in the same time.
    allocate_timed(4, 1, 0, one_row_time);
    allocate_timed(5, 2, 1, three_row_time);
    note($sformatf("allocations of 1 and 3 rows in an idle block took %0d and %0d cycles",
                   one_row_time, three_row_time));
    if (one_row_time != three_row_time)
      fail($sformatf("an allocation of 1 row took %0d cycles and one of 3 rows %0d, so the cache hold did not bound both",
                     one_row_time, three_row_time));

    // With nothing else writing, the clear writes of a new slot take one row
    // a cycle, so 32 more rows must cost 32 more cycles.
    allocate_timed(6, 4, 4, short_time);
    allocate_timed(7, 20, 20, long_time);
    note($sformatf("allocations of 8 and 40 rows in an idle block took %0d and %0d cycles", short_time, long_time));
    if (long_time - short_time > 32 + 1 || long_time - short_time < 32 - 1)
      fail($sformatf("an allocation of 40 rows took %0d cycles and one of 8 rows %0d, not 32 cycles more",
                     long_time, short_time));
    release_slot(7);
    release_slot(6);
    release_slot(5);
    release_slot(4);
    for (int s = 0; s < 5; s++)
      allocate_ok(s, register_rows[s], shared_rows[s]);
    for (int s = 0; s < 5; s++)
      fill_slot(s);
    wait_quiet();
    live_slots = 8'h1f;

    // the lowest slot goes, and then a middle one while the first copy runs
    drain_slot(0);
    release_slot(0);
    run_traffic(300, 90, 90);
    drain_slot(2);
    release_slot(2);
    run_traffic(300, 90, 90);
    allocate_ok(5, 10, 10);
    live_slots[5] = 1;
    run_traffic(100, 90, 90);
    wait_quiet();
    check_slot(1);
    check_slot(3);
    check_slot(4);
    check_slot(5);
    wait_quiet();

    // the top slot, which moves nothing, then the bottom one again
    fill_slot(5);
    drain_slot(4);
    release_slot(4);
    run_traffic(100, 90, 90);
    drain_slot(1);
    release_slot(1);
    run_traffic(400, 90, 90);
    allocate_ok(6, 20, 12);
    live_slots[6] = 1;
    fill_slot(6);
    run_traffic(100, 90, 90);
    wait_quiet();
    check_slot(3);
    check_slot(5);
    check_slot(6);
    wait_quiet();

    copy_merge_sweep();
  endtask

  // Copy merge. Each case moves a register row and then a shared row by
  // releasing the slot below them, with one write to one of the two rows
  // presented at a chosen cycle. The copy's read cannot be seen at the
  // ports, so we sweep the write over the whole compaction, whose length is
  // measured first as the wait of an allocate behind the release. The write
  // is then granted before the copy's read, in c+1 (merged), in c+2 (held
  // back by the reserved write ports) and after k has moved. Each write
  // covers every second bank of its row in one half, so that merged banks
  // sit beside banks that are not, and four patterns cover every bank and
  // half.
  localparam int MERGE_FIRST = -2;

  function automatic bit [15:0] merge_lanes(bit shared, int pattern);
    bit [15:0] lanes = '0;
    for (int bank = pattern % 2; bank < 16; bank += 2)
      if (shared)
        lanes[bank] = 1;
      else if (bank < 8)
        lanes[2 * bank + pattern / 2] = 1;
    return lanes;
  endfunction

  function automatic row_t merge_addresses(int pattern);
    row_t address;
    for (int l = 0; l < LANES; l++)
      address[32*l +: 32] = 32'(4 * (16 * (pattern / 2) + l));
    return address;
  endfunction

  task automatic copy_merge_window(output int last);
    longint origin;

    pipeline_layout();
    origin = cycle + 4;
    release_at(0, origin);
    disp_q.push_back('{packet: allocate_packet(2, 1, 0), unchecked: 0});
    wait_quiet();
    last = int'(last_disp_done - origin);
    check_slot(1);
    check_slot(2);
    wait_quiet();
  endtask

  task automatic copy_merge_case(bit shared, int register_index, int pattern, int offset, output int accepted);
    longint origin;
    register_bundle_t entry;

    pipeline_layout();
    origin = cycle + 4;
    if (shared) begin
      queue_lsu(OP_SHARED_STORE, 1, merge_lanes(1, pattern), merge_addresses(pattern), random.row(), origin + offset);
    end else begin
      entry = with_write(empty_bundle(), 1, register_index, merge_lanes(0, pattern), random.row());
      entry.not_before = origin + offset;
      reg_q.push_back(entry);
    end
    release_at(0, origin);
    wait_quiet();
    accepted = int'((shared ? last_lsu_accept : last_reg_accept) - origin);

    allocate_ok(2, 1, 0);
    check_slot(1);
    check_slot(2);
    wait_quiet();
  endtask

  task automatic copy_merge_sweep();
    int last;
    int accepted;
    int first[2] = '{1000, 1000};
    int latest[2] = '{-1000, -1000};
    string kinds[2] = '{"register writes", "shared stores"};

    test_begin("copy_merge");
    case_label = "window";
    copy_merge_window(last);
    if (last <= 0) begin
      fail($sformatf("an allocate behind a release completed %0d cycles after the release, which leaves no window to sweep",
                     last));
      last = 0;
    end
    max_cycles += 12 * (last - MERGE_FIRST + 1) * 200;
    for (int offset = MERGE_FIRST; offset <= last; offset++)
      for (int pattern = 0; pattern < 4; pattern++)
        for (int kind = 0; kind < 3; kind++) begin
          case_label = $sformatf("%s, lanes %04h, presented %0d cycles after the release",
                                 kind == 2 ? "shared store" : $sformatf("write of register %0d", kind),
                                 merge_lanes(kind == 2, pattern), offset);
          copy_merge_case(kind == 2, kind, pattern, offset, accepted);
          if (accepted < first[kind / 2])
            first[kind / 2] = accepted;
          if (accepted > latest[kind / 2])
            latest[kind / 2] = accepted;
        end

    // Ready can hold a write back a few cycles, so the last ones may fall
    // short of the window's end.
    case_label = "window";
    foreach (kinds[k])
      if (first[k] > 0 || latest[k] < last - 4)
        fail($sformatf("%s accepted only from %0d to %0d cycles after the release, short of the window of %0d to %0d",
                       kinds[k], first[k], latest[k], MERGE_FIRST, last));
    test_end($sformatf("an allocate behind the release completed %0d cycles after it; register writes accepted %0d to %0d and shared stores %0d to %0d cycles after the release, in every bank and half",
                       last, first[0], latest[0], first[1], latest[1]));
  endtask

  // cache, fills and credits

  task automatic test_cache();
    int misses;
    int lines;
    int stores;
    row_t address;
    row_t data;
    bit [15:0] mask;
    bit [24:0] seen[$];
    bit known;

    max_cycles = 30000;
    l2.credit_limit = 2;
    l2.credit_delay_max = 6;
    l2.beat_gap_percent = 30;
    start_run();
    allocate_ok(0, 4, 4);

    // hits and misses
    misses = l2.miss_count;
    load_line(0);
    expect_misses("first load of a line", misses, 1, 1);
    misses = l2.miss_count;
    load_line(0);
    expect_misses("second load of a line", misses, 0, 0);
    misses = l2.miss_count;
    queue_lsu(OP_GLOBAL_LOAD, 0, 16'hffff, two_line_lanes(0), '0);
    expect_misses("load over a cached and a new line", misses, 1, 1);
    misses = l2.miss_count;
    queue_lsu(OP_GLOBAL_LOAD, 0, 16'hffff, two_line_lanes(0), '0);
    expect_misses("second load over two lines", misses, 0, 0);

    address = lines_lanes(2, 4);
    mask = 16'(random.next()) | 16'h0001;
    lines = 0;
    for (int l = 0; l < LANES; l++)
      if (mask[l]) begin
        known = 0;
        foreach (seen[i])
          if (seen[i] == address[32*l+7 +: 25])
            known = 1;
        if (!known) begin
          seen.push_back(address[32*l+7 +: 25]);
          lines++;
        end
      end
    misses = l2.miss_count;
    queue_lsu(OP_GLOBAL_LOAD, 5, mask, address, '0);
    expect_misses("load over four lines with some lanes off", misses, lines, lines);
    misses = l2.miss_count;
    queue_lsu(OP_GLOBAL_LOAD, 5, mask, address, '0);
    expect_misses("second load over four lines", misses, 0, 0);

    // stores: into a cached line, into an uncached one, two lanes on one word
    misses = l2.miss_count;
    queue_lsu(OP_GLOBAL_STORE, 0, 16'hffff, line_lanes(0), random.row());
    load_line(0);
    expect_misses("store and load of a cached line", misses, 0, 0);
    misses = l2.miss_count;
    queue_lsu(OP_GLOBAL_STORE, 0, 16'h5a5a, line_lanes(6), random.row());
    load_line(6);
    expect_misses("store to an uncached line, then a load of it", misses, 1, 1);
    address = line_lanes(0);
    address[32*9 +: 32] = address[32*3 +: 32];
    queue_lsu(OP_GLOBAL_STORE, 0, 16'hffff, address, random.row());
    load_line(0);
    queue_lsu(OP_GLOBAL_LOAD, 0, 16'hffff, address, '0);
    wait_quiet();

    // configure
    configure(0);
    misses = l2.miss_count;
    queue_lsu(OP_GLOBAL_LOAD, 0, 16'hffff, two_line_lanes(10), '0);
    queue_lsu(OP_GLOBAL_LOAD, 0, 16'hffff, two_line_lanes(10), '0);
    expect_misses("two loads over two lines with one cache line", misses, 3, 4);
    configure(2);
    load_line(12);
    load_line(13);
    wait_quiet();
    misses = l2.miss_count;
    load_line(12);
    load_line(13);
    expect_misses("two lines again with two cache lines", misses, 0, 0);
    configure(4);
    for (int line = 14; line < 19; line++)
      load_line(line);
    wait_quiet();
    misses = l2.miss_count;
    for (int line = 14; line < 19; line++)
      load_line(line);
    expect_misses("five lines again with four cache lines", misses, 1, 5);
    configure(tag_entries + 1);
    configure(127);
    configure(8);
    for (int line = 20; line < 28; line++)
      load_line(line);
    wait_quiet();
    misses = l2.miss_count;
    for (int line = 20; line < 28; line++)
      load_line(line);
    expect_misses("eight lines again with eight cache lines", misses, 0, 0);
    configure(tag_entries);

    // invalidate
    load_line(30);
    wait_quiet();
    invalidate();
    for (int w = 0; w < 32; w++)
      external_write({line_tag(30), 5'(w)}, random.next());
    misses = l2.miss_count;
    load_line(30);
    expect_misses("load after invalidate", misses, 1, 1);
    invalidate_with_pending_fill(31);

    // a store queued behind a load whose fill is held
    l2.hold_fills = 1;
    misses = l2.miss_count;
    load_line(32);
    queue_lsu(OP_GLOBAL_STORE, 0, 16'hffff, line_lanes(32), random.row());
    wait_miss(misses, "store behind a pending fill");
    tick(40);
    l2.hold_fills = 0;
    wait_quiet();
    misses = l2.miss_count;
    load_line(32);
    expect_misses("load of a line stored while its fill was pending", misses, 0, 0);

    // stores and misses leave in order
    for (int line = 33; line < 37; line++) begin
      queue_lsu(OP_GLOBAL_STORE, 0, 16'(random.next()), line_lanes(line), random.row());
      load_line(line);
      load_line(0);
      queue_lsu(OP_GLOBAL_STORE, 0, 16'hffff, two_line_lanes(line), random.row());
      queue_lsu(OP_GLOBAL_LOAD, 0, 16'hffff, two_line_lanes(line), '0);
    end
    wait_quiet();

    // slow beats and one request credit in use at a time
    l2.beat_gap_percent = 75;
    for (int line = 40; line < 44; line++)
      load_line(line);
    queue_lsu(OP_GLOBAL_STORE, 0, 16'hffff, lines_lanes(40, 4), random.row());
    queue_lsu(OP_GLOBAL_LOAD, 0, 16'hffff, lines_lanes(40, 4), '0);
    wait_quiet();

    cache_tag_patterns();
  endtask

  function automatic row_t tag_lanes(bit [24:0] tag);
    row_t address;
    for (int l = 0; l < LANES; l++)
      address[32*l +: 32] = {tag, 5'(random.range(0, 31)), 2'b00};
    return address;
  endfunction

  // Every active entry takes one line and then, in the same round-robin
  // order, the line with the complement tag, so each stored tag bit is seen
  // at 0 and at 1. Reloads must all hit, and a line one bit away from a
  // cached one must miss. Then an invalidate must drop them all.
  task automatic cache_tag_patterns();
    bit [24:0] tags[$];
    bit [24:0] tag;
    int misses;
    int lines;
    bit known;

    wait_quiet();
    configure(tag_entries);
    l2.beat_gap_percent = 10;
    l2.fill_delay_min = 2;
    l2.fill_delay_max = 6;
    lines = tag_entries;
    while (tags.size() < lines) begin
      tag = 25'(random.next());
      known = 0;
      foreach (tags[i])
        if (tags[i] == tag || tags[i] == ~tag)
          known = 1;
      if (!known)
        tags.push_back(tag);
    end

    for (int pass = 0; pass < 2; pass++) begin
      misses = l2.miss_count;
      foreach (tags[i])
        queue_lsu(OP_GLOBAL_LOAD, 0, 16'hffff, tag_lanes(pass == 0 ? tags[i] : ~tags[i]), '0);
      expect_misses($sformatf("tag pattern %0d, first loads of %0d lines", pass, lines), misses, lines, lines);
      misses = l2.miss_count;
      foreach (tags[i])
        queue_lsu(OP_GLOBAL_LOAD, 0, 16'hffff, tag_lanes(pass == 0 ? tags[i] : ~tags[i]), '0);
      expect_misses($sformatf("tag pattern %0d, reloads of %0d lines that fit the cache", pass, lines), misses, 0, 0);
    end

    misses = l2.miss_count;
    foreach (tags[i])
      queue_lsu(OP_GLOBAL_LOAD, 0, 16'hffff, tag_lanes(~tags[i] ^ (25'd1 << (i % 25))), '0);
    expect_misses("lines one tag bit away from cached ones", misses, lines, lines);

    invalidate();
    foreach (tags[i])
      for (int w = 0; w < 32; w++)
        external_write({~tags[i] ^ (25'd1 << (i % 25)), 5'(w)}, random.next());
    misses = l2.miss_count;
    foreach (tags[i])
      queue_lsu(OP_GLOBAL_LOAD, 0, 16'hffff, tag_lanes(~tags[i] ^ (25'd1 << (i % 25))), '0);
    expect_misses("every line again after an invalidate", misses, lines, lines);
  endtask

  // faulting requests and packets

  task automatic test_errors();
    bit [3:0] status;
    bit [15:0] response;
    row_t address;
    int lane;
    int stores;
    bit [31:0] bad[7];
    bit [3:0] kinds[8];

    max_cycles = 10000;
    start_run();

    // slots that were never allocated
    queue_pair(3, 0, 3, 1);
    queue_write(3, 0, 16'hffff, random.row());
    queue_lsu(OP_SHARED_LOAD, 3, 16'hffff, shared_stride(0), '0);
    queue_lsu(OP_SHARED_STORE, 3, 16'hffff, shared_stride(0), random.row());
    wait_quiet();

    // register rows beyond the segment
    allocate_ok(0, 4, 2);
    allocate_ok(1, 4, 2);
    fill_slot(0);
    fill_slot(1);
    wait_quiet();
    queue_pair(0, 8, 0, 7);
    queue_pair(0, 255, 1, 9);
    queue_pair(0, 6, 1, 254);
    for (int r = 8; r < 16; r++)
      queue_write(0, r, 16'hffff, random.row());
    queue_write(0, 200, 16'hffff, random.row());
    queue_write(6, 0, 16'hffff, random.row());
    wait_quiet();
    check_slot(0);
    check_slot(1);
    allocate_ok(2, 0, 3);
    allocate_ok(3, 2, 0);
    queue_pair(2, 0, 2, 1);
    queue_lsu(OP_SHARED_LOAD, 3, 16'h0001, shared_stride(0), '0);
    queue_lsu(OP_SHARED_LOAD, 2, 16'hffff, shared_stride(80), '0);
    wait_quiet();

    // shared addresses out of range or misaligned, in one lane of 16
    bad = '{32'h0000_0100, 32'h0000_4000, 32'h8000_0000, 32'h0000_0002, 32'h0000_0001, 32'h0000_0003, 32'h0000_3f80};
    foreach (bad[i]) begin
      address = shared_stride(16);
      lane = random.range(0, 15);
      address[32*lane +: 32] = bad[i];
      queue_lsu(OP_SHARED_LOAD, 0, 16'hffff, address, '0);
      queue_lsu(OP_SHARED_STORE, 0, 16'hffff, address, random.row());
      queue_lsu(OP_SHARED_STORE, 0, ~(16'd1 << lane), address, random.row());
    end
    queue_lsu(OP_SHARED_STORE, 0, 16'h0000, shared_stride(0), random.row());
    queue_lsu(OP_SHARED_LOAD, 0, 16'h0000, shared_stride(0), '0);
    wait_quiet();
    check_slot(0);
    check_slot(1);

    // misaligned global lanes
    stores = l2.store_count;
    address = line_lanes(90);
    address[32*5 +: 32] |= 32'd2;
    queue_lsu(OP_GLOBAL_LOAD, 0, 16'hffff, address, '0);
    queue_lsu(OP_GLOBAL_STORE, 0, 16'hffff, address, random.row());
    queue_lsu(OP_GLOBAL_STORE, 0, 16'hffdf, address, random.row());
    queue_lsu(OP_GLOBAL_LOAD, 7, 16'hffdf, address, '0);
    wait_quiet();
    if (l2.store_count - stores != 15)
      fail($sformatf("%0d L2 stores for one store of 15 active lanes", l2.store_count - stores));

    // packets
    kinds = '{4'd0, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd12, 4'd15};
    foreach (kinds[i])
      dispatch({kinds[i], 28'(random.next()), random.next()}, response);
    allocate(0, 1, 1, status);
    dispatch({KIND_RELEASE, 57'd0, 3'd6}, response);
    allocate(4, 100, 11, status);
    allocate(4, 100, 10, status);
    allocate(5, 0, 0, status);
    allocate(6, 1, 0, status);
    check_slot(0);
    check_slot(1);
    fill_slot(4);
    wait_quiet();
    check_slot(4);
    queue_pair(5, 0, 6, 1);
    queue_lsu(OP_SHARED_LOAD, 5, 16'hffff, shared_stride(0), '0);
    wait_quiet();
    configure(0);
    configure(tag_entries + 1);
    configure(127);
    configure(tag_entries);

    // release, then the slot faults
    release_slot(0);
    release_slot(0);
    queue_pair(0, 0, 0, 1);
    queue_write(0, 2, 16'hffff, random.row());
    queue_lsu(OP_SHARED_LOAD, 0, 16'hffff, shared_stride(0), '0);
    wait_quiet();
    check_slot(1);
    check_slot(4);

    // fields only, with every other bit set
    release_slot(4);
    dispatch(allocate_packet(0, 3, 3) | 64'h0ff0_0000_ff80_80f8, response);
    fill_slot(0);
    wait_quiet();
    check_slot(0);
    dispatch({KIND_CONFIGURE, 28'(random.next()), random.next() & 32'hffff_ff80 | 32'd20}, response);
    dispatch({KIND_INVALIDATE, 28'(random.next()), random.next()}, response);
    dispatch({KIND_RELEASE, 28'h0ab_cdef, 32'h1234_5678 & 32'hffff_fff8 | 32'd1}, response);
    check_slot(0);
    wait_quiet();

    // two segments of 127 rows each
    allocate(7, 127, 127, status);
    allocate(6, 127, 0, status);
    check_slot(0);
    wait_quiet();
  endtask

  // constrained random traffic on every port

  task automatic manage_slots(int cycles);
    longint stop;
    int slot;
    int action;
    bit [3:0] status;
    bit [15:0] response;

    stop = cycle + cycles;
    while (cycle < stop) begin
      tick(random.range(20, 120));
      action = random.range(0, 99);
      if (action < 35) begin
        slot = pick_slot(~live_slots);
        if (slot >= 0) begin
          drain_slot(slot);
          allocate(slot, random.range(0, 24), random.range(0, 16), status);
          if (status == STATUS_DONE)
            live_slots[slot] = 1;
          else
            idle_free_slots[slot] = 1;
        end
      end else if (action < 62) begin
        slot = pick_slot(live_slots);
        if (slot >= 0 && $countones(live_slots) > 1) begin
          drain_slot(slot);
          release_slot(slot);
          idle_free_slots[slot] = 1;
        end
      end else if (action < 77) begin
        configure(random.chance(40) ? random.range(0, tag_entries + 8) : tag_entries);
      end else if (action < 87) begin
        invalidate();
      end else if (action < 93) begin
        dispatch({4'(random.range(5, 15)), 28'(random.next()), random.next()}, response);
      end else begin
        slot = pick_slot(live_slots);
        if (slot >= 0)
          allocate(slot, 1, 1, status);
        slot = pick_slot(idle_free_slots);
        if (slot >= 0)
          dispatch({KIND_RELEASE, 57'd0, 3'(slot)}, response);
      end
    end
  endtask

  task automatic test_random();
    max_cycles = 10000;
    l2.credit_limit = l2_random.range(1, 4);
    l2.fill_delay_min = l2_random.range(2, 10);
    l2.fill_delay_max = l2.fill_delay_min + l2_random.range(0, 30);
    l2.beat_gap_percent = l2_random.range(0, 60);
    l2.credit_delay_max = l2_random.range(1, 8);
    note($sformatf("L2: %0d credits, fill delay %0d to %0d, beat gaps %0d%%", l2.credit_limit,
                   l2.fill_delay_min, l2.fill_delay_max, l2.beat_gap_percent));
    start_run();
    allocate_ok(0, 8, 4);
    allocate_ok(1, 12, 8);
    allocate_ok(2, 6, 6);
    live_slots = 8'h07;
    idle_free_slots = 8'hf8;
    traffic_errors = 1;
    traffic_globals = 1;
    traffic_lines = 48;
    junk_payload = 1;
    fork
      run_traffic(4500, 75, 65);
      manage_slots(4500);
    join
    wait_quiet();
    for (int s = 0; s < SLOTS; s++)
      if (live_slots[s])
        check_slot(s);
  endtask

  // review cases on the pool

  // R1 and second review case 3: a register write in every cycle, sweeping
  // the rows of the moving segments while they are copied
  task automatic pool_copy_under_writes(int rate);
    register_bundle_t b;
    longint start;
    int slot;

    allocate_ok(0, 6, 4);
    allocate_ok(1, 16, 8);
    allocate_ok(2, 8, 4);
    fill_slot(1);
    fill_slot(2);
    wait_quiet();
    start = cycle + 3;
    for (int i = 0; i < 400; i++) begin
      b = empty_bundle();
      slot = i % 3 == 2 ? 2 : 1;
      b = with_write(b, slot, (i / rate) % (slot == 1 ? 32 : 16), random.chance(80) ? 16'hffff : 16'(random.next()),
                     random.row());
      if (i % 2 == 0)
        b = with_read(b, 0, 1, 2 * random.range(0, 15));
      if (i % 4 == 1)
        b = with_read(b, 1, 2, 2 * random.range(0, 7) + 1);
      b.not_before = start + i;
      reg_q.push_back(b);
    end
    for (int i = 0; i < 40; i++)
      queue_lsu(i % 3 == 0 ? OP_SHARED_LOAD : OP_SHARED_STORE, 1, 16'hffff, shared_stride((16 * i / rate) % 256),
                random.row());
    disp_q.push_back('{packet: {KIND_RELEASE, 57'd0, 3'd0}, unchecked: 0});
    while (reg_q.size() > 0)
      tick();
    allocate_ok(3, 4, 4);
    wait_quiet();
    check_slot(1);
    check_slot(2);
    check_slot(3);
    wait_quiet();
    release_slot(1);
    release_slot(2);
    release_slot(3);
  endtask

  // R2: an allocation that needs the row of a pending fill
  task automatic pool_pending_fill_row();
    int misses;
    int entry;
    bit allocated_early;
    int responses;

    allocate_ok(0, 20, 20);
    for (int line = 50; line < 54; line++)
      load_line(line);
    wait_quiet();
    entry = 0;
    for (int attempt = 0; attempt < 6 && entry == 0; attempt++) begin
      l2.hold_fills = 1;
      misses = l2.miss_count;
      load_line(60 + attempt);
      wait_miss(misses, "allocation over a pending fill");
      entry = last_miss_entry;
      if (entry == 0) begin
        l2.hold_fills = 0;
        wait_quiet();
      end
    end
    if (entry == 0) begin
      fail("allocation over a pending fill: every miss used entry 0, so no other row had a fill pending");
      l2.hold_fills = 0;
      return;
    end
    note($sformatf("fill pending on entry %0d (row %0d) while an allocation takes every row up to 126", entry, 127 - entry));

    responses = disp_responses;
    disp_q.push_back('{packet: allocate_packet(1, 60, 27), unchecked: 0});
    tick(40);
    allocated_early = disp_responses != responses;
    if (allocated_early) begin
      note("the allocation completed with the fill still pending");
      for (int r = 0; r < 120; r++)
        queue_write(1, r, 16'hffff, random.row());
      while (reg_q.size() > 0)
        tick();
      tick(10);
    end
    l2.hold_fills = 0;
    wait_quiet();
    if (!allocated_early) begin
      check_slot(1);
      fill_slot(1);
      wait_quiet();
    end
    check_slot(1);
    check_slot(0);
    wait_quiet();
    release_slot(0);
    release_slot(1);
  endtask

  // R3: a full pool and a global load over two lines, and a cache of one line
  task automatic pool_full_two_lines();
    int misses;
    allocate_ok(0, 63, 0);
    allocate_ok(1, 0, 64);
    misses = l2.miss_count;
    queue_lsu(OP_GLOBAL_LOAD, 0, 16'hffff, two_line_lanes(70), '0);
    expect_misses("load over two lines with a full pool", misses, 2, 2);
    queue_lsu(OP_GLOBAL_STORE, 0, 16'hffff, two_line_lanes(70), random.row());
    queue_lsu(OP_GLOBAL_LOAD, 0, 16'hffff, two_line_lanes(70), '0);
    queue_lsu(OP_GLOBAL_LOAD, 1, 16'hffff, lines_lanes(72, 3), '0);
    wait_quiet();
    release_slot(1);
    configure(0);
    misses = l2.miss_count;
    queue_lsu(OP_GLOBAL_LOAD, 0, 16'hffff, lines_lanes(76, 3), '0);
    expect_misses("load over three lines with a limit of zero", misses, 3, 3);
    configure(tag_entries);
    release_slot(0);
  endtask

  // R4: read and write of one row in the same and the next cycle
  task automatic pool_same_row();
    register_bundle_t b;
    int r;
    allocate_ok(0, 8, 4);
    fill_slot(0);
    wait_quiet();
    for (int k = 0; k < 16; k++) begin
      r = random.range(0, 15);
      b = with_read(with_read(empty_bundle(), 0, 0, r), 1, 0, r ^ 1);
      reg_q.push_back(with_write(b, 0, r, random_mask(), random.row()));
      b = with_read(with_read(empty_bundle(), 0, 0, r), 1, 0, r ^ 1);
      reg_q.push_back(with_write(b, 0, r ^ 1, random_mask(), random.row()));
      b = with_read(empty_bundle(), k % 2, 0, r ^ 1);
      reg_q.push_back(with_write(b, 0, r, random_mask(), random.row()));
      queue_write(0, r, random_mask(), random.row());
      queue_read(k % 2, 0, r);
    end
    for (int k = 0; k < 200; k++) begin
      b = empty_bundle();
      if (random.chance(70))
        b = with_read(b, 0, 0, random.range(0, 3));
      if (random.chance(70))
        b = with_read(b, 1, 0, random.range(0, 3));
      if (random.chance(70))
        b = with_write(b, 0, random.range(0, 3), random_mask(), random.row());
      if (b.rd0_valid || b.rd1_valid || b.wr_valid)
        reg_q.push_back(b);
    end
    for (int k = 0; k < 60; k++)
      queue_lsu(random.chance(50) ? OP_SHARED_STORE : OP_SHARED_LOAD, 0, random_mask(),
                shared_stride(random.range(0, 2)), random.row());
    wait_quiet();
    check_slot(0);
    wait_quiet();
    release_slot(0);
  endtask

  // R8 and second review cases 5 and 6: the register pipe saturated while the
  // LSU and a compaction copy both need the banks
  task automatic pool_saturated_copy();
    register_bundle_t b;
    longint start;
    longint released;
    int line;

    allocate_ok(0, 4, 4);
    allocate_ok(1, 20, 6);
    allocate_ok(2, 10, 6);
    fill_slot(1);
    fill_slot(2);
    wait_quiet();
    max_lsu_latency = 0;
    start = cycle + 3;
    for (int i = 0; i < 500; i++) begin
      b = empty_bundle();
      b = with_read(b, 0, 1 + i % 2, 2 * random.range(0, 9));
      b = with_read(b, 1, 2 - i % 2, 2 * random.range(0, 9) + 1);
      b = with_write(b, 1 + random.range(0, 1), random.range(0, 19), 16'hffff, random.row());
      b.not_before = start + i;
      reg_q.push_back(b);
    end
    disp_q.push_back('{packet: {KIND_RELEASE, 57'd0, 3'd0}, unchecked: 0});
    released = cycle;
    line = 110;
    while (reg_q.size() > 0) begin
      if (lsu_q.size() < 2) begin
        if (random.chance(20))
          load_line(line++);
        else
          queue_lsu(random.chance(70) ? OP_SHARED_LOAD : OP_SHARED_STORE, 1 + random.range(0, 1), 16'hffff,
                    shared_stride(16 * random.range(0, 11)), random.row());
      end
      tick();
    end
    allocate_ok(3, 4, 4);
    note($sformatf("saturated register pipe: compaction done within %0d cycles of the release, largest LSU latency %0d",
                   cycle - released, max_lsu_latency));
    if (max_lsu_latency > 100)
      fail($sformatf("an LSU request took %0d cycles beside the saturated register pipe", max_lsu_latency));
    wait_quiet();
    check_slot(1);
    check_slot(2);
    check_slot(3);
    wait_quiet();
    release_slot(1);
    release_slot(2);
    release_slot(3);
  endtask

  // A compaction copy and the clear writes of the allocation behind it, with
  // every read port taken by register reads in every cycle. Each copied row
  // and each clear write then needs a forced grant, and a starving requester
  // gets one within 28 cycles, so the allocation must complete long before
  // the reads stop.
  task automatic pool_starved_copy();
    register_bundle_t b;
    longint start;
    longint released;
    int responses;
    int bound;
    int even;
    int odd;
    int written;

    allocate_ok(0, 6, 0);
    allocate_ok(1, 2, 1);
    allocate_ok(2, 6, 0);
    fill_slot(0);
    fill_slot(2);
    wait_quiet();
    start = cycle + 3;
    for (int i = 0; i < 700; i++) begin
      even = 2 * random.range(0, 5);
      odd = 2 * random.range(0, 5) + 1;
      do
        written = random.range(0, 11);
      while (written == even || written == odd);
      b = with_read(with_read(empty_bundle(), 0, 0, even), 1, 0, odd);
      b = with_write(b, 0, written, 16'hffff, random.row());
      b.not_before = start + i;
      reg_q.push_back(b);
    end
    tick(20);

    // slot 2 moves down three rows, then slot 3 needs two clear writes
    responses = disp_responses;
    released = cycle;
    disp_q.push_back('{packet: {KIND_RELEASE, 57'd0, 3'd1}, unchecked: 0});
    disp_q.push_back('{packet: allocate_packet(3, 1, 1), unchecked: 0});
    while (disp_responses < responses + 2 && reg_q.size() > 0)
      tick();
    bound = 28 * (6 + 2) + 100;
    if (disp_responses < responses + 2)
      fail("compaction and allocation did not complete while register reads took every read port");
    else if (cycle - released > bound)
      fail($sformatf("compaction of 6 rows and 2 clear writes beside saturated register reads took %0d cycles, more than %0d",
                     cycle - released, bound));
    note($sformatf("starved copy: release and allocation completed %0d cycles after the release was queued", cycle - released));
    wait_quiet();
    check_slot(0);
    check_slot(2);
    check_slot(3);
    wait_quiet();
    release_slot(0);
    release_slot(2);
    release_slot(3);
  endtask

  // A fill whose even beats meet a register write to the same eight banks in
  // every cycle must still be written, through forced grants.
  task automatic pool_starved_fill();
    register_bundle_t b;
    longint start;
    int misses;

    allocate_ok(0, 8, 0);
    wait_quiet();
    start = cycle + 3;
    for (int i = 0; i < 600; i++) begin
      b = with_write(empty_bundle(), 0, 2 * random.range(0, 7), 16'hffff, random.row());
      b.not_before = start + i;
      reg_q.push_back(b);
    end
    tick(20);
    misses = l2.miss_count;
    max_lsu_latency = 0;
    load_line(200);
    load_line(201);
    while ((lsu_q.size() > 0 || lsu_exp.size() > 0) && reg_q.size() > 0)
      tick();
    if (lsu_q.size() > 0 || lsu_exp.size() > 0)
      fail("global loads did not complete while register writes took the banks of their fill beats");
    else if (l2.miss_count - misses != 2)
      fail($sformatf("two global loads of new lines gave %0d misses", l2.miss_count - misses));
    note($sformatf("starved fill: largest LSU latency %0d cycles", max_lsu_latency));
    wait_quiet();
    check_slot(0);
    wait_quiet();
    release_slot(0);
  endtask

  // A release accepted in the middle of a stream of accesses to its slot.
  // Those accepted up to and including the release's cycle complete normally
  // and later ones fault. The rounds vary what else is going on: a release
  // just before it that sets compaction going below or above it, bank
  // conflicts and a starving LSU, or nothing, so that only the register
  // accesses can hold the release back.
  task automatic pool_release_race();
    register_bundle_t b;
    longint start;
    row_t address;
    int rows;
    int target;
    int kind;

    allocate_ok(0, 4, 4);
    fill_slot(0);
    wait_quiet();
    for (int round = 0; round < 16; round++) begin
      kind = round % 4;
      target = kind == 1 ? 4 : kind == 3 ? 6 : 5;
      allocate_ok(4, 2 + round % 3, round % 2);
      allocate_ok(5, 4, 2);
      allocate_ok(6, 6, 0);
      fill_slot(target);
      wait_quiet();
      start = cycle + 2;
      rows = 2 * reference.register_rows[target];
      for (int i = 0; i < 24; i++) begin
        b = with_read(empty_bundle(), 0, target, random.range(0, rows - 1));
        if (random.chance(80))
          b = with_read(b, 1, random.chance(70) ? target : 0, random.range(0, 7));
        if (random.chance(60))
          b = with_write(b, target, random.range(0, rows - 1), random_mask(), random.row());
        b.not_before = start + i;
        reg_q.push_back(b);
      end
      for (int i = 0; i < 8 && kind == 0; i++) begin
        if (i % 2 == 1) begin
          queue_lsu(OP_SHARED_LOAD, 0, 16'hffff, shared_stride(16 * random.range(0, 7)), '0, start + i);
        end else begin
          rows = random.range(2, 4);
          for (int l = 0; l < LANES; l++)
            address[32*l +: 32] = 32'((l % rows) * 128 + (l / rows) * 4);
          queue_lsu(random.chance(50) ? OP_SHARED_LOAD : OP_SHARED_STORE, 5, 16'hffff, address, random.row(), start + i);
        end
      end
      tick(2 + round % 8);
      if (kind == 0)
        disp_q.push_back('{packet: {KIND_RELEASE, 57'd0, 3'd4}, unchecked: 0});
      if (kind == 1)
        disp_q.push_back('{packet: {KIND_RELEASE, 57'd0, 3'd5}, unchecked: 0});
      disp_q.push_back('{packet: {KIND_RELEASE, 57'd0, 3'(target)}, unchecked: 0});
      wait_quiet();
      for (int slot = 4; slot < 7; slot++)
        if (reference.slot_valid[slot]) begin
          check_slot(slot);
          wait_quiet();
          release_slot(slot);
        end
    end
    check_slot(0);
    wait_quiet();
    release_slot(0);
  endtask

  // An entry of the slot that needs three cycles in P2 (a same-half pair and
  // a write of the register of port 1), accepted in the release's cycle or
  // up to two cycles before it. The release must wait for all of its grants.
  task automatic pool_release_entry_wait();
    register_bundle_t b;
    longint when;

    for (int lead = 0; lead < 3; lead++) begin
      allocate_ok(4, 4, 0);
      fill_slot(4);
      wait_quiet();
      when = cycle + 4;
      b = with_read(with_read(empty_bundle(), 0, 4, 2), 1, 4, 4);
      b = with_write(b, 4, 4, 16'hffff, random.row());
      b.not_before = when - lead;
      reg_q.push_back(b);
      release_at(4, when);
      if (last_reg_accept != when - lead)
        fail($sformatf("entry meant for cycle %0d was accepted in cycle %0d", when - lead, last_reg_accept));
      wait_quiet();
    end
  endtask

  task automatic test_review_pool();
    max_cycles = 24000;
    start_run();
    pool_copy_under_writes(1);
    pool_copy_under_writes(3);
    pool_pending_fill_row();
    pool_full_two_lines();
    pool_same_row();
    pool_saturated_copy();
    pool_starved_copy();
    pool_starved_fill();
    pool_release_race();
    pool_release_entry_wait();
  endtask

  // review cases on the L2 link

  task automatic test_review_link();
    int misses;
    int dropped;
    int waited;
    int taken_at_reset;
    row_t address;

    max_cycles = 12000;
    l2.beat_gap_percent = 50;
    l2.fill_delay_min = 12;
    l2.fill_delay_max = 24;
    start_run();
    allocate_ok(0, 4, 4);

    // R6, R7 and second review case 2: a miss outstanding at L2, and a line
    // cached previous the reset loaded in the first cycle after it
    load_line(80);
    wait_quiet();
    l2.hold_fills = 1;
    misses = l2.miss_count;
    load_line(81);
    load_line(80);
    wait_miss(misses, "reset with a miss outstanding");
    tick(5);
    dropped = l2.dropped_misses;
    misses = l2.miss_count;
    l2.hold_fills = 0;
    reset_with_first_accesses(80);
    if (l2.dropped_misses == dropped)
      fail("reset with a miss outstanding: L2 dropped no miss");
    if (l2.miss_count == misses)
      fail("the line cached previous reset did not miss after it");

    // A one-cycle reset in the middle of a fill. L2 sees l2_link_up fall only
    // after the reset has ended, so it sends the next beat and a request
    // credit, held back until then, in a cycle in which rst_n is high but the
    // link is down.
    l2.hold_credits = 1;
    load_line(82);
    load_line(83);
    waited = 0;
    while (!(l2.filling && l2.beat == 2) && waited < 400) begin
      tick();
      waited++;
    end
    if (waited >= 400)
      fail("reset in a fill: no fill reached its third beat");
    l2.beat_gap_percent = 0;
    fork
      begin
        tick();
        l2.hold_credits = 0;
      end
    join_none
    reset_with_first_accesses(82, 1);
    l2.beat_gap_percent = 50;

    // reset with every request credit in use
    l2.credit_delay_max = 60;
    tick(80);
    queue_lsu(OP_GLOBAL_STORE, 0, 16'hffff, line_lanes(84), random.row());
    waited = 0;
    while ((lsu_q.size() > 0 || store_exp.size() > 12) && waited < 400) begin
      tick();
      waited++;
    end
    if (lsu_q.size() > 0 || store_exp.size() > 12 || store_exp.size() == 0)
      fail("reset with credits in use: the store never started");
    taken_at_reset = requests_at_reset;
    reset_with_first_accesses(84, 3, 0, 1);
    if (requests_at_reset == taken_at_reset)
      fail("reset with credits in use: no store request went out in the cycle in which rst_n fell");
    l2.credit_delay_max = 3;
    queue_lsu(OP_GLOBAL_STORE, 0, 16'hffff, line_lanes(85), random.row());
    load_line(85);
    wait_quiet();

    // second review case 1: stores reach L2 in order with the misses
    misses = l2.miss_count;
    for (int line = 86; line < 90; line++) begin
      queue_lsu(OP_GLOBAL_STORE, 0, 16'hffff, line_lanes(line), random.row());
      address = line_lanes(line);
      address[32*12 +: 32] = address[32*4 +: 32];
      queue_lsu(OP_GLOBAL_STORE, 0, 16'hffff, address, random.row());
      load_line(line);
      queue_lsu(OP_GLOBAL_STORE, 0, 16'h00ff, two_line_lanes(line), random.row());
      queue_lsu(OP_GLOBAL_LOAD, 0, 16'hffff, two_line_lanes(line), '0);
    end
    expect_misses("stores then loads of four new lines", misses, 5, 5);

    // second review case 4
    invalidate_with_pending_fill(95);
    invalidate_with_pending_fill(96);

    link_inputs_after_reset(97);
  endtask

  // A one-cycle reset with the link up and no traffic. In the cycle after rst_n
  // is sampled low, rst_n is high again but l2_link_up is low, and L2 sends a
  // fill beat and a request credit that the block must not take in.
  task automatic link_inputs_after_reset(int line);
    longint fall;
    longint grant;
    longint request;
    longint last;
    int misses;
    int entry;
    int credit_pulses;
    int fill_pulses;
    bit [1023:0] proper;

    // line loaded once after a reset, for the entry its miss takes
    wait_quiet();
    apply_reset(2);
    misses = l2.miss_count;
    load_line(line);
    wait_quiet();
    if (l2.miss_count == misses)
      fail("link inputs after reset: the first load of the line did not miss");
    entry = last_miss_entry;
    tick(10);

    // stray beat with the inverse of the line's own beat
    proper = l2.read_line(line_tag(line));
    stray_entry = 6'(entry);
    stray_beat = 2'd0;
    stray_data = ~proper[255:0];

    // L2 grants no request credit at link up, so the stray one would be the
    // only credit the block could spend
    l2.credit_limit = 0;
    link_trace.delete();
    link_watch = 1;
    misses = l2.miss_count;
    reset_request = 1;
    fall = cycle;
    stray_cycle = fall + 1;
    tick();
    reset_request = 0;
    load_line(line);
    wait_cycle(fall + 40);

    // one credit, then the miss
    l2.credits_owed = 1;
    wait_miss(misses, "link inputs after reset");
    l2.credit_limit = 4;
    l2.credits_owed += 3;
    wait_quiet();
    tick(2);
    link_watch = 0;
    stray_cycle = -1;
    if (last_miss_entry != entry)
      note($sformatf("link inputs after reset: the miss took entry %0d, the stray beat named entry %0d",
                     last_miss_entry, entry));

    // link state around the reset
    if (!link_trace.exists(fall) || !link_trace[fall].link_up)
      fail("link inputs after reset: l2_link_up was not high in the cycle in which rst_n fell");
    if (!link_trace[fall + 1].req_credit)
      fail("link inputs after reset: the stray request credit was not driven");
    if (link_trace[fall + 1].link_up)
      fail("link inputs after reset: l2_link_up is high in the cycle after rst_n is sampled low");
    if (!link_trace[fall + 2].link_up)
      fail("link inputs after reset: l2_link_up did not rise in the first cycle after reset");

    // first request credit after link up, the first request, and the fill
    // credit pulses up to that request
    grant = -1;
    request = -1;
    credit_pulses = 0;
    fill_pulses = 0;
    last = cycle - 1;
    for (longint c = fall + 1; c <= last && request < 0; c++) begin
      if (!link_trace.exists(c))
        continue;
      if (c >= fall + 2 && !link_trace[c].link_up)
        fail($sformatf("link inputs after reset: l2_link_up fell in cycle %0d", c));
      if (link_trace[c].fill_credit) begin
        fill_pulses++;
        if (c != fall + 3)
          fail($sformatf("link inputs after reset: l2_fill_credit pulsed %0d cycles after rst_n fell, expected 3 cycles after only",
                         c - fall));
      end
      if (link_trace[c].req_valid)
        request = c;
      if (c >= fall + 2 && link_trace[c].req_credit) begin
        credit_pulses++;
        if (grant < 0)
          grant = c;
      end
    end
    if (fill_pulses != 1)
      fail($sformatf("link inputs after reset: %0d l2_fill_credit pulses before the first request, expected 1",
                     fill_pulses));
    if (request < 0)
      fail("link inputs after reset: no L2 request after the request credit");
    else if (grant < 0 || request < grant + 2)
      fail($sformatf("link inputs after reset: l2_req_valid %0d cycles after rst_n fell, before a request credit granted after link up could be spent",
                     request - fall));
    else if (credit_pulses != 1)
      fail($sformatf("link inputs after reset: %0d request credits granted before the first request, expected 1",
                     credit_pulses));
    link_trace.delete();
  endtask

  // model counterexamples as directed tests

  task automatic wait_cycle(longint target);
    while (cycle < target)
      tick();
  endtask

  task automatic test_begin(string name);
    case_test = name;
    case_label = "setup";
    case_failure = "";
    case_errors = errors;
    error_limit = errors + 400;
  endtask

  task automatic test_end(string detail);
    if (errors == case_errors)
      $display("TEST %s PASS: %s", case_test, detail);
    else
      $display("TEST %s FAIL: %0d errors, first in %s (%s)", case_test, errors - case_errors, case_failure, detail);
    case_test = "";
  endtask

  // Requests that a failed case left unaccepted are dropped, and the reset
  // forgets those in flight.
  task automatic fresh_block();
    reg_q.delete();
    lsu_q.delete();
    disp_q.delete();
    l2.hold_fills = 0;
    l2_defaults();
    apply_reset(2);
  endtask

  task automatic release_at(int slot, longint when);
    wait_cycle(when);
    disp_q.push_back('{packet: {KIND_RELEASE, 57'd0, 3'(slot)}, unchecked: 0});
    tick();
    if (last_disp_accept != when)
      fail($sformatf("release of slot %0d was not accepted in cycle %0d", slot, when));
  endtask

  // Slot 0 has one register row and slot 1 one register row (r0 and r1) and
  // one shared row, so releasing slot 0 moves both rows of slot 1 down.
  task automatic pipeline_layout();
    fresh_block();
    allocate_ok(0, 1, 0);
    allocate_ok(1, 1, 1);
    fill_slot(1);
    wait_quiet();
  endtask

  function automatic register_bundle_t stalling_entry();
    register_bundle_t b;
    b = with_read(with_read(empty_bundle(), 0, 1, 0), 1, 1, 0);
    return with_write(b, 1, 0, 16'hffff, random.row());
  endfunction

  // F1. Entries A and B each need three cycles in P2 of their own (a
  // same-half pair and a write to the register of port 1), and C, a lone
  // read, follows B as soon as ready allows.
  task automatic model_ready_own_cycles();
    register_bundle_t entry;
    longint origin;
    longint b_accept;
    longint c_accept;
    int latency;
    int worst = 0;
    int worst_shift = 0;

    test_begin("model_ready_own_cycles");
    for (int shift = 0; shift < 16; shift++) begin
      case_label = $sformatf("shift %0d", shift);
      pipeline_layout();
      origin = cycle + 3;
      entry = stalling_entry();
      entry.not_before = origin + 1 + shift;
      reg_q.push_back(entry);
      entry = stalling_entry();
      entry.not_before = origin + 3 + shift;
      reg_q.push_back(entry);
      release_at(0, origin);
      while (reg_q.size() > 0)
        tick();
      b_accept = last_reg_accept;
      entry = with_read(empty_bundle(), 0, 1, 1);
      entry.not_before = b_accept + 2;
      reg_q.push_back(entry);
      while (reg_q.size() > 0)
        tick();
      c_accept = last_reg_accept;
      wait_quiet();
      latency = read_latency0.exists(c_accept) ? read_latency0[c_accept] : -1;
      if (latency < 0)
        fail($sformatf("read C accepted in cycle %0d never returned", c_accept));
      if (latency > worst) begin
        worst = latency;
        worst_shift = shift;
      end

      // contents once the move is over
      allocate_ok(2, 1, 0);
      check_slot(1);
      check_slot(2);
      wait_quiet();
    end
    test_end($sformatf("read C returned %0d cycles after acceptance at worst (shift %0d), bound 7", worst, worst_shift));
  endtask

  // Stores to the moving shared row every eight cycles, and an allocate that
  // waits for the compaction.
  task automatic model_forced_copy_store();
    longint origin;
    longint presented;
    int responses;
    int stores;
    int took;
    int worst = 0;
    int worst_shift = 0;

    test_begin("model_forced_copy_store");
    for (int shift = 0; shift < 16; shift++) begin
      case_label = $sformatf("shift %0d", shift);
      pipeline_layout();
      origin = cycle + 3;
      presented = origin + 1 + shift;
      responses = disp_responses;
      release_at(0, origin);

      // The dispatcher takes one packet at a time, so the allocate presented
      // in cycle 1 is accepted once the release has completed.
      stores = 0;
      while (disp_responses < responses + 2 && cycle <= presented + 200) begin
        if (cycle == presented)
          disp_q.push_back('{packet: allocate_packet(2, 1, 1), unchecked: 0});
        if (lsu_q.size() == 0) begin
          queue_lsu(OP_SHARED_STORE, 1, 16'hffff, shared_stride(0), random.row(), origin + 7 + shift + 8 * stores);
          stores++;
        end
        tick();
      end
      lsu_q.delete();
      if (disp_responses < responses + 2) begin
        fail($sformatf("allocate presented in cycle %0d has not completed after 200 cycles, with %0d stores queued",
                       presented, stores));
        continue;
      end
      took = int'(last_disp_done - presented);
      if (took > worst) begin
        worst = took;
        worst_shift = shift;
      end
      wait_quiet();
      check_slot(1);
      check_slot(2);
      wait_quiet();
    end
    test_end($sformatf("allocate completed %0d cycles after it was presented at worst (shift %0d), bound 200",
                       worst, worst_shift));
  endtask

  // Reads of r0 and r1 in every cycle keep every read port busy, so each copy
  // read is forced. One entry in eight also writes r0, at each place in the
  // eight in turn. The entries are not accepted in every cycle, because ready
  // drops for the forced copies and for the write's own wait behind the read
  // of r0, so the write on every eighth entry drifts against the copy's
  // attempts. The second sweep therefore puts the write on the entry accepted
  // at a fixed place in every eight cycles.
  task automatic model_copy_write_c1();
    register_bundle_t entry;
    longint origin;
    longint presented;
    int responses;
    int took;
    int worst = 0;
    string worst_case = "none";
    int failed[2] = '{0, 0};

    test_begin("model_copy_write_c1");
    for (int by_cycle = 0; by_cycle < 2; by_cycle++)
      for (int phase = 0; phase < 8; phase++)
        for (int shift = 0; shift < 16; shift++) begin
          case_label = $sformatf("write %s %0d, shift %0d", by_cycle ? "in cycle place" : "on entry place", phase, shift);
          pipeline_layout();
          origin = cycle + 4;
          presented = origin + 1 + shift;
          for (int i = 0; i < 260; i++) begin
            entry = with_read(with_read(empty_bundle(), 0, 1, 0), 1, 1, 1);
            if (!by_cycle && i % 8 == phase)
              entry = with_write(entry, 1, 0, 16'hffff, random.row());
            entry.not_before = origin - 2 + shift + i;
            reg_q.push_back(entry);
          end
          if (by_cycle) begin
            write_place = (phase + shift) % 8;
            write_origin = origin;
          end
          responses = disp_responses;
          release_at(0, origin);
          wait_cycle(presented);
          disp_q.push_back('{packet: allocate_packet(2, 1, 1), unchecked: 0});
          while (disp_responses < responses + 2 && cycle <= presented + 200)
            tick();
          reg_q.delete();
          write_place = -1;
          if (disp_responses < responses + 2) begin
            failed[by_cycle]++;
            fail($sformatf("allocate presented in cycle %0d has not completed after 200 cycles", presented));
            continue;
          end
          took = int'(last_disp_done - presented);
          if (took > worst) begin
            worst = took;
            worst_case = case_label;
          end
          wait_quiet();
          check_slot(1);
          check_slot(2);
          wait_quiet();
        end
    test_end($sformatf("allocate waiting past 200 cycles in %0d of 128 cases with the write on every eighth entry and in %0d of 128 with it at a fixed cycle place; the rest completed within %0d cycles (%s)",
                       failed[0], failed[1], worst, worst_case));
  endtask

  task automatic test_model_pipeline();
    max_cycles = 60000;
    start_run();
    model_ready_own_cycles();
    model_forced_copy_store();
    model_copy_write_c1();
  endtask

  // F4. Line A sits in entry 0 and line B misses into entry 1 (row 126)
  // while an allocate of 127 register rows takes row 126.
  task automatic model_alloc_victim_race();
    longint origin;
    longint lookup;
    int responses;
    int misses;

    test_begin("model_alloc_victim_race");
    for (int offset = -4; offset <= 4; offset++) begin
      case_label = $sformatf("allocate %0d cycles from the lookup", offset);
      fresh_block();
      configure(2);
      misses = l2.miss_count;
      load_line(500 + 2 * (offset + 4));
      expect_misses("line A", misses, 1, 1);
      if (last_miss_entry != 0)
        fail($sformatf("line A filled entry %0d, not entry 0", last_miss_entry));

      // A global request looks its first line up two cycles after acceptance.
      l2.fill_delay_min = 30;
      l2.fill_delay_max = 30;
      origin = cycle + 6;
      lookup = origin + 2;
      queue_lsu(OP_GLOBAL_LOAD, 0, 16'hffff, line_lanes(501 + 2 * (offset + 4)), '0, origin);
      wait_cycle(lookup + offset);
      responses = disp_responses;
      disp_q.push_back('{packet: allocate_packet(3, 127, 0), unchecked: 0});
      tick();
      if (last_disp_accept != lookup + offset)
        fail($sformatf("allocate accepted in cycle %0d, not %0d", last_disp_accept, lookup + offset));
      while (disp_responses == responses)
        tick();
      if (last_lsu_accept != origin)
        fail($sformatf("load of line B accepted in cycle %0d, not %0d", last_lsu_accept, origin));

      // registers of row 126, written before the fill of line B can land
      queue_write(3, 252, 16'hffff, random.row());
      queue_write(3, 253, 16'hffff, random.row());
      wait_quiet();
      queue_pair(3, 252, 3, 253);
      wait_quiet();
    end
    test_end("registers 252 and 253 read back after every fill had landed");
  endtask

  // F5. An invalidate next to a global load of an uncached line, with L2
  // answering as fast as it can.
  task automatic model_invalidate_refill();
    longint origin;
    int responses;
    int took;
    int worst = 0;
    int line;
    int misses;

    test_begin("model_invalidate_refill");
    for (int offset = -2; offset <= 2; offset++) begin
      case_label = $sformatf("load %0d cycles from the invalidate", offset);
      fresh_block();
      l2.fill_delay_min = 1;
      l2.fill_delay_max = 1;
      l2.beat_gap_percent = 0;
      l2.credit_delay_max = 1;
      line = 600 + offset;
      misses = l2.miss_count;
      origin = cycle + 6;
      queue_lsu(OP_GLOBAL_LOAD, 0, 16'hffff, line_lanes(line), '0, origin + offset);
      wait_cycle(origin);

      // L2 changes the line as the invalidate is accepted. No miss has
      // reached L2 yet, so a load already accepted gets the new contents.
      for (int w = 0; w < 32; w++)
        external_write({line_tag(line), 5'(w)}, random.next());
      foreach (lsu_exp[i])
        lsu_exp[i].data = expected_global(line_lanes(line), 16'hffff);
      if (l2.miss_count != misses)
        fail("a miss reached L2 before the invalidate");
      responses = disp_responses;
      disp_q.push_back('{packet: {KIND_INVALIDATE, 60'd0}, unchecked: 0});
      tick();
      if (last_disp_accept != origin)
        fail($sformatf("invalidate accepted in cycle %0d, not %0d", last_disp_accept, origin));
      while (disp_responses == responses && cycle <= origin + 12)
        tick();
      took = int'(last_disp_done - origin);
      if (disp_responses == responses || took > 10)
        fail($sformatf("invalidate accepted in cycle %0d had not completed 10 cycles later", origin));
      else if (took > worst)
        worst = took;
      wait_quiet();
      load_line(line);
      wait_quiet();
    end
    test_end($sformatf("invalidate completed %0d cycles after acceptance at worst, bound 10", worst));
  endtask

  function automatic void watch_entries(l2_event_t taken);
    bit [5:0] entry;

    if (l2_fill_credit === 1'b1 && entry_landing.size() > 0) begin
      entry = entry_landing.pop_front();
      entry_waiting[entry] = 0;
      entry_fill_cycle[entry] = cycle;
    end
    if (l2_fill_valid === 1'b1 && l2_fill_beat == 2'd3)
      entry_landing.push_back(l2_fill_entry);
    if (taken.valid && taken.miss) begin
      entry_waiting[taken.entry] = 1;
      entry_miss_cycle[taken.entry] = cycle;
    end
  endfunction

  function automatic void clear_entry_watch();
    for (int e = 0; e < 64; e++) begin
      entry_waiting[e] = 0;
      entry_miss_cycle[e] = -1;
      entry_fill_cycle[e] = -1;
    end
    entry_landing.delete();
  endfunction

  function automatic string entries_waiting(int low, longint origin);
    string text = "";
    for (int e = low; e < 64; e++)
      if (entry_waiting[e])
        text = {text, $sformatf(" %0d (miss in cycle %0d)", e, entry_miss_cycle[e] - origin)};
    return text;
  endfunction

  // 16 lanes in one line, given by its line address
  function automatic row_t lanes_of_line(bit [24:0] line);
    row_t address;
    for (int l = 0; l < LANES; l++)
      address[32*l +: 32] = {line, 5'(2 * l + l % 2), 2'b00};
    return address;
  endfunction

  // lines of the shrink cases, from 0x0500_0000 on
  localparam bit [24:0] SHRINK_LINE = 25'h00a_0000;

  // Completion of a configure accepted in cycle accepted, judged against the
  // entries at or above its limit, then the misses sent after it once the
  // block is quiet. Cycles in the messages count from origin.
  task automatic configure_shrink_check(int limit, longint origin, longint accepted, int responses,
                                        output int after_fill, output int after_accept);
    longint landed;
    string waiting;

    after_fill = -1;
    after_accept = -1;
    while (disp_responses == responses && cycle <= accepted + 200)
      tick();

    // completion against the entries at or above the limit
    if (disp_responses == responses) begin
      fail($sformatf("configure of limit %0d had not completed 200 cycles after acceptance", limit));
    end else begin
      waiting = entries_waiting(limit, origin);
      landed = -1;
      for (int e = limit; e < 64; e++)
        if (entry_fill_cycle[e] >= accepted && entry_fill_cycle[e] > landed)
          landed = entry_fill_cycle[e];
      if (waiting != "") begin
        fail($sformatf("configure of limit %0d completed in cycle %0d with entries at or above the limit still waiting for their fills:%s",
                       limit, last_disp_done - origin, waiting));
      end else if (landed >= 0) begin
        after_fill = int'(last_disp_done - landed);
        if (after_fill > 4)
          fail($sformatf("configure of limit %0d completed %0d cycles after the last fill credit at or above the limit, bound 4",
                         limit, after_fill));
      end else begin
        after_accept = int'(last_disp_done - accepted);
        if (after_accept > 8)
          fail($sformatf("configure of limit %0d with no fill awaited completed %0d cycles after acceptance, bound 8",
                         limit, after_accept));
      end
    end

    // The load gets its data through the usual response check.
    wait_quiet();
    for (int e = limit; e < 64; e++)
      if (entry_miss_cycle[e] > last_disp_done)
        fail($sformatf("miss in cycle %0d names entry %0d, after the configure of limit %0d had completed in cycle %0d",
                       entry_miss_cycle[e] - origin, e, limit, last_disp_done - origin));
  endtask

  // Entries 0 to filled - 1 hold lines from 0x0500_0000 on, then a load of
  // the next line is accepted in cycle 0 and a configure of the given limit
  // in cycle offset. L2 holds the load's fill for 40 cycles, so an entry at
  // or above the limit that the miss takes is still pending when the
  // configure would complete without waiting. Cycles in the messages count
  // from the load's acceptance.
  task automatic configure_shrink_case(int filled, int limit, int offset, output int after_fill, output int after_accept);
    longint origin;
    longint accepted;
    int responses;

    fresh_block();
    l2.beat_gap_percent = 0;
    l2.fill_delay_min = 1;
    l2.fill_delay_max = 1;
    clear_entry_watch();
    entry_watch = 1;

    // entries 0 to filled - 1, in round-robin order
    for (int i = 0; i < filled; i++)
      queue_lsu(OP_GLOBAL_LOAD, 0, 16'hffff, lanes_of_line(SHRINK_LINE + 25'(i)), '0);
    wait_quiet();
    for (int i = 0; i < filled; i++)
      if (entry_miss_cycle[i] < 0 || entry_waiting[i])
        fail($sformatf("entry %0d was not filled by the first %0d loads", i, filled));

    // load and configure
    l2.fill_delay_min = 40;
    l2.fill_delay_max = 40;
    origin = cycle + 4;
    accepted = origin + offset;
    queue_lsu(OP_GLOBAL_LOAD, 0, 16'hffff, lanes_of_line(SHRINK_LINE + 25'(filled)), '0, origin);
    wait_cycle(accepted);
    responses = disp_responses;
    disp_q.push_back('{packet: {KIND_CONFIGURE, 53'd0, 7'(limit)}, unchecked: 0});
    tick();
    if (last_disp_accept != accepted)
      fail($sformatf("configure accepted in cycle %0d, not %0d", last_disp_accept - origin, offset));
    configure_shrink_check(limit, origin, accepted, responses, after_fill, after_accept);
    if (last_lsu_accept != origin)
      fail($sformatf("load of line %0d accepted in cycle %0d, not 0", filled, last_lsu_accept - origin));
    entry_watch = 0;
  endtask

  // A configure that lowers the limit completes only once every entry at or
  // above the new limit is invalid, so a pending entry there holds it back.
  // The second form leaves the round-robin pointer on an entry above the new
  // limit, so that the load's miss can still take it.
  task automatic configure_shrink_pending();
    int after_fill;
    int after_accept;
    int worst_fill = -1;
    int worst_accept = -1;

    test_begin("configure_shrink_pending");
    for (int form = 0; form < 2; form++)
      for (int offset = -2; offset <= 8; offset++) begin
        if (form == 0) begin
          case_label = $sformatf("entries 0 to 5 filled, limit 2 in cycle %0d", offset);
          configure_shrink_case(6, 2, offset, after_fill, after_accept);
        end else begin
          case_label = $sformatf("entries 0 to %0d filled, limit %0d in cycle %0d", tag_entries - 4, tag_entries - 6, offset);
          configure_shrink_case(tag_entries - 3, tag_entries - 6, offset, after_fill, after_accept);
        end
        if (after_fill > worst_fill)
          worst_fill = after_fill;
        if (after_accept > worst_accept)
          worst_accept = after_accept;
      end
    test_end($sformatf("cycles from the last fill credit at or above the limit to the completion at most %s (bound 4), from acceptance with no fill awaited at most %s (bound 8)",
                       worst_fill < 0 ? "none" : $sformatf("%0d", worst_fill),
                       worst_accept < 0 ? "none" : $sformatf("%0d", worst_accept)));
  endtask

  // Sweep of the completion rule around the pending entry. The load of each
  // case misses into entry k with its fill held for 40 cycles, and the
  // configure of limit L is accepted in the cycle after that miss is seen on
  // l2_req. The cache stays warm between cases: the limit goes back to
  // TAG_ENTRIES, and loads of new lines step the round-robin victim on to
  // entry k - 1 before the next case.
  int sweep_line;
  int sweep_victim;
  int sweep_cases;
  int sweep_worst_fill;
  int sweep_worst_accept;

  function automatic void queue_sweep_load();
    queue_lsu(OP_GLOBAL_LOAD, 0, 16'hffff, lanes_of_line(SHRINK_LINE + 25'(sweep_line)), '0);
    sweep_line++;
  endfunction

  task automatic walk_victim(int entry);
    int loads;

    loads = (entry - sweep_victim + tag_entries) % tag_entries;
    for (int i = 0; i < loads; i++)
      queue_sweep_load();
    wait_quiet();
    if (loads > 0)
      sweep_victim = last_miss_entry;
    if (sweep_victim != entry)
      fail($sformatf("%0d loads of new lines left the last miss on entry %0d, not %0d", loads, sweep_victim, entry));
  endtask

  task automatic configure_sweep_case(int entry, int limit);
    longint origin;
    longint accepted;
    int misses;
    int responses;
    int after_fill;
    int after_accept;

    case_label = $sformatf("entry %0d pending, limit %0d", entry, limit);
    walk_victim(entry - 1);
    clear_entry_watch();

    // miss into the entry
    l2.fill_delay_min = 40;
    l2.fill_delay_max = 40;
    misses = l2.miss_count;
    queue_sweep_load();
    wait_miss(misses, "load into the pending entry");
    origin = last_lsu_accept;
    if (last_miss_entry != entry)
      fail($sformatf("load missed into entry %0d, not %0d", last_miss_entry, entry));

    // A limit at or below the entry drops it, and the load then misses again.
    // Only the first fill is awaited, so the second one is not held.
    l2.fill_delay_min = 1;
    l2.fill_delay_max = 1;

    // configure
    accepted = cycle;
    responses = disp_responses;
    disp_q.push_back('{packet: {KIND_CONFIGURE, 53'd0, 7'(limit)}, unchecked: 0});
    tick();
    if (last_disp_accept != accepted)
      fail($sformatf("configure accepted in cycle %0d, not %0d", last_disp_accept - origin, accepted - origin));
    configure_shrink_check(limit, origin, accepted, responses, after_fill, after_accept);
    sweep_victim = last_miss_entry;

    // figures
    sweep_cases++;
    if (after_fill > sweep_worst_fill)
      sweep_worst_fill = after_fill;
    if (after_accept > sweep_worst_accept)
      sweep_worst_accept = after_accept;

    // full limit for the next walk
    if (limit < tag_entries)
      configure(tag_entries);
  endtask

  // Each entry k from 1 pending against each limit from k - 3 to k + 4. A
  // limit at or below k drops the pending entry, and the load's second miss
  // restarts the round robin from entry 0, so those cases walk up from there
  // one after another. A limit above k leaves the victim on k, so one pass
  // for each distance above k runs the rest with hardly any walking.
  task automatic configure_shrink_sweep();
    test_begin("configure_shrink_sweep");

    // watchdog for the walks and cases
    max_cycles = cycle + 8 * tag_entries * (12 * tag_entries + 120);

    fresh_block();
    l2.beat_gap_percent = 0;
    l2.fill_delay_min = 1;
    l2.fill_delay_max = 1;
    sweep_line = 0;
    sweep_victim = -1;
    sweep_cases = 0;
    sweep_worst_fill = -1;
    sweep_worst_accept = -1;
    entry_watch = 1;

    // limits at or below the pending entry
    for (int k = 1; k < tag_entries; k++)
      for (int limit = k > 3 ? k - 3 : 1; limit <= k; limit++)
        configure_sweep_case(k, limit);

    // limits above it
    for (int distance = 1; distance <= 4; distance++)
      for (int k = 1; k + distance <= tag_entries; k++)
        configure_sweep_case(k, k + distance);

    entry_watch = 0;
    test_end($sformatf("%0d cases, entries k = 1 to %0d pending against limits k - 3 to k + 4 within 1 to %0d; cycles from the last fill credit at or above the limit to the completion at most %s (bound 4), from acceptance with no fill awaited at most %s (bound 8)",
                       sweep_cases, tag_entries - 1, tag_entries,
                       sweep_worst_fill < 0 ? "none" : $sformatf("%0d", sweep_worst_fill),
                       sweep_worst_accept < 0 ? "none" : $sformatf("%0d", sweep_worst_accept)));
  endtask

  task automatic test_model_cache();
    max_cycles = 40000;
    start_run();
    model_alloc_victim_race();
    model_invalidate_refill();
    configure_shrink_pending();
    configure_shrink_sweep();
  endtask


  // main

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
    l2_random = new(64'(seed) + 64'd77);
    l2 = new(l2_random);
    reference = new(64);
    l2_defaults();
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "reset": test_reset();
      "conflict": test_conflict();
      "compaction": test_compaction();
      "cache": test_cache();
      "errors": test_errors();
      "random": test_random();
      "review_pool": test_review_pool();
      "review_link": test_review_link();
      "model_pipeline": test_model_pipeline();
      "model_cache": test_model_cache();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet();
    tick(20);
    finish_run();
  end

endmodule
