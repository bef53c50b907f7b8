// Cache tags in flops: fully associative lookup, victim choice and line states
module ulm_tags #(
  parameter int TAG_ENTRIES = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Cache size
  input  logic [6:0]             limit,
  input  logic [6:0]             top,
  input  logic                   invalidate,

  // Lookup of one line
  input  logic [24:0]            lookup_line,
  output logic                   lookup_valid,
  output logic                   lookup_pending,
  output logic [5:0]             lookup_entry,

  // Miss
  output logic                   victim_valid,
  output logic [5:0]             victim_entry,
  input  logic                   miss_allocate,

  // Fill landed
  input  logic                   fill_done,
  input  logic [5:0]             fill_entry,

  output logic [TAG_ENTRIES-1:0] pending
);

  logic [TAG_ENTRIES-1:0]       valid;
  logic [TAG_ENTRIES-1:0]       drop;
  logic [TAG_ENTRIES-1:0]       active;
  logic [TAG_ENTRIES-1:0][24:0] line;

  // Entry i owns row 127 - i, and the rows below top belong to segments. The active set
  // is registered, so the allocator keeps the cache held for a few cycles after it moves top.
  logic [7:0] free_rows;

  assign free_rows = 8'd128 - {1'b0, top};

  // Next states are kept as nets, so synthesis applies rst_n after them and cannot fold it
  // into their logic. rst_n arrives 470 ps into the cycle and must pass only the reset gate.
  (* keep *) logic [TAG_ENTRIES-1:0] active_next;

  always_comb begin
    for (int entry = 0; entry < TAG_ENTRIES; entry++) begin
      active_next[entry] = 8'(entry) < {1'b0, limit} && 8'(entry) < free_rows;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      active <= active_next;
    end
  end

  // Lookup
  logic [TAG_ENTRIES-1:0] match;
  logic [TAG_ENTRIES-1:0] hit;

  for (genvar entry = 0; entry < TAG_ENTRIES; entry++) begin : g_match
    assign match[entry] = line[entry] == lookup_line;
  end

  assign hit = match & ((valid & active) | pending);
  assign lookup_valid = (hit & valid) != '0;
  assign lookup_pending = (hit & pending) != '0;

  // Priority encoders are written as a first-one mask and an OR of indices, so that they
  // synthesize as trees rather than as chains
  logic [TAG_ENTRIES-1:0] hit_first;

  for (genvar entry = 0; entry < TAG_ENTRIES; entry++) begin : g_hit_first
    if (entry == 0) begin : g_first
      assign hit_first[entry] = hit[entry];
    end else begin : g_rest
      assign hit_first[entry] = hit[entry] && hit[entry-1:0] == '0;
    end
  end

  always_comb begin
    lookup_entry = 6'd0;
    for (int entry = 0; entry < TAG_ENTRIES; entry++) begin
      lookup_entry = lookup_entry | ({6{hit_first[entry]}} & 6'(entry));
    end
  end

  // Victim: round robin over active entries without a pending fill, chosen a cycle ahead
  logic [TAG_ENTRIES-1:0] after_last;
  logic [TAG_ENTRIES-1:0] candidate;
  logic [TAG_ENTRIES-1:0] candidate_upper;
  logic [5:0]             choice;

  assign candidate = active & ~pending;
  assign candidate_upper = candidate & after_last;

  logic [TAG_ENTRIES-1:0] search;
  logic [TAG_ENTRIES-1:0] search_first;

  assign search = candidate_upper != '0 ? candidate_upper : candidate;

  for (genvar entry = 0; entry < TAG_ENTRIES; entry++) begin : g_search_first
    if (entry == 0) begin : g_first
      assign search_first[entry] = search[entry];
    end else begin : g_rest
      assign search_first[entry] = search[entry] && search[entry-1:0] == '0;
    end
  end

  always_comb begin
    choice = 6'd0;
    for (int entry = 0; entry < TAG_ENTRIES; entry++) begin
      choice = choice | ({6{search_first[entry]}} & 6'(entry));
    end
  end

  (* keep *) logic victim_valid_next;
  (* keep *) logic [5:0] victim_entry_next;

  assign victim_valid_next = candidate != '0 && !miss_allocate;
  assign victim_entry_next = choice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_valid <= 1'b0;
      victim_entry <= 6'd0;
    end else begin
      victim_valid <= victim_valid_next;
      victim_entry <= victim_entry_next;
    end
  end

  // Line states
  (* keep *) logic [TAG_ENTRIES-1:0] valid_next;
  (* keep *) logic [TAG_ENTRIES-1:0] pending_next;
  (* keep *) logic [TAG_ENTRIES-1:0] drop_next;
  (* keep *) logic [TAG_ENTRIES-1:0] after_last_next;

  always_comb begin
    valid_next = valid;
    pending_next = pending;
    drop_next = drop;
    after_last_next = after_last;
    for (int entry = 0; entry < TAG_ENTRIES; entry++) begin
      if (miss_allocate && victim_entry == 6'(entry)) begin
        valid_next[entry] = 1'b0;
        pending_next[entry] = 1'b1;
        drop_next[entry] = invalidate;
      end else if (fill_done && fill_entry == 6'(entry)) begin
        valid_next[entry] = active[entry] && !drop[entry] && !invalidate;
        pending_next[entry] = 1'b0;
        drop_next[entry] = 1'b0;
      end else begin
        valid_next[entry] = valid[entry] && active[entry] && !invalidate;
        drop_next[entry] = drop[entry] || (pending[entry] && (invalidate || !active[entry]));
      end
    end
    if (miss_allocate) begin
      after_last_next = {TAG_ENTRIES{1'b1}} << (victim_entry + 6'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      pending <= '0;
      drop <= '0;
      after_last <= '1;
    end else begin
      valid <= valid_next;
      pending <= pending_next;
      drop <= drop_next;
      after_last <= after_last_next;
    end
  end

  // Line addresses, one clock gate per entry
  for (genvar entry = 0; entry < TAG_ENTRIES; entry++) begin : g_line
    logic line_clk;

    ulm_clock_gate u_line_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .enable    (miss_allocate && victim_entry == 6'(entry)),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line[entry] <= lookup_line;
    end
  end

endmodule
