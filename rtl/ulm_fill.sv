// Fill buffer: one line of four beats, written into the cache row beat by beat.
// L2 holds one fill credit, and the LSU waits at its head for each miss, so a second
// line would only help when an invalidate leaves an old fill in flight.
// The request to the arbiter is registered from the next state, so the grant that
// advances the buffer only feeds the last mux before the registers.
module ulm_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Fill beats from L2
  input  logic         link_up,
  input  logic         l2_fill_valid,
  input  logic [5:0]   l2_fill_entry,
  input  logic [1:0]   l2_fill_beat,
  input  logic [255:0] l2_fill_data,

  // Beat write request
  output logic         write_request,
  output logic [6:0]   write_row,
  output logic [15:0]  write_banks,
  output logic [1:0]   write_halves,
  output logic [255:0] write_data,
  input  logic         write_grant,

  // Line written
  output logic         fill_done,
  output logic [5:0]   fill_entry
);

  logic [5:0] line_entry;
  logic [2:0] arrived;
  logic [2:0] written;

  // The beat data goes straight into its slot, and the bookkeeping follows a cycle later
  // from registered copies of the beat fields, off the input ports' timing.
  logic       beat_in;
  logic       beat_seen;
  logic [5:0] beat_entry;
  logic       beat_last;

  assign beat_in = link_up && l2_fill_valid;

  // Next states are kept as nets, so synthesis applies rst_n after them and cannot fold it
  // into their logic. rst_n arrives 470 ps into the cycle and must pass only the reset gate.
  (* keep *) logic beat_seen_next;
  (* keep *) logic [5:0] beat_entry_next;
  (* keep *) logic beat_last_next;

  assign beat_seen_next = beat_in;
  assign beat_entry_next = l2_fill_entry;
  assign beat_last_next = l2_fill_beat == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_seen <= 1'b0;
      beat_entry <= 6'd0;
      beat_last <= 1'b0;
    end else begin
      beat_seen <= beat_seen_next;
      beat_entry <= beat_entry_next;
      beat_last <= beat_last_next;
    end
  end

  // Next state
  (* keep *) logic [5:0] line_entry_next;
  (* keep *) logic [2:0] arrived_next;
  (* keep *) logic [2:0] written_next;
  logic       last_write;

  assign last_write = write_grant && written == 3'd3;

  // A line's beats all arrive before its credit goes back, so a beat never lands in
  // the cycle that frees the line.
  always_comb begin
    line_entry_next = line_entry;
    arrived_next = arrived;
    written_next = written;
    if (beat_seen) begin
      line_entry_next = beat_entry;
      arrived_next = arrived + 3'd1;
    end
    if (write_grant) begin
      if (last_write) begin
        written_next = 3'd0;
        arrived_next = 3'd0;
      end else begin
        written_next = written + 3'd1;
      end
    end
  end

  // Registered request. Beat b goes to banks 0 to 7 or 8 to 15 by b[0], half b[1].
  logic [1:0] beat_next;
  logic [3:0] select;
  logic       request_next;

  assign beat_next = written_next[1:0];
  assign request_next = arrived_next != written_next;

  (* keep *) logic write_request_next;
  (* keep *) logic [6:0] write_row_next;
  (* keep *) logic [15:0] write_banks_next;
  (* keep *) logic [1:0] write_halves_next;
  (* keep *) logic [3:0] select_next;
  (* keep *) logic fill_done_next;
  (* keep *) logic [5:0] fill_entry_next;

  assign write_request_next = request_next;
  assign write_row_next = ~{1'b0, line_entry_next};
  assign write_banks_next = {{8{request_next && beat_next[0]}}, {8{request_next && !beat_next[0]}}};
  assign write_halves_next = {request_next && beat_next[1], request_next && !beat_next[1]};
  assign select_next = 4'h1 << beat_next;
  assign fill_done_next = last_write;
  assign fill_entry_next = line_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_entry <= '0;
      arrived <= '0;
      written <= '0;
      write_request <= 1'b0;
      write_row <= 7'd0;
      write_banks <= 16'h0000;
      write_halves <= 2'b00;
      select <= 4'h0;
      fill_done <= 1'b0;
      fill_entry <= 6'd0;
    end else begin
      line_entry <= line_entry_next;
      arrived <= arrived_next;
      written <= written_next;
      write_request <= write_request_next;
      write_row <= write_row_next;
      write_banks <= write_banks_next;
      write_halves <= write_halves_next;
      select <= select_next;
      fill_done <= fill_done_next;
      fill_entry <= fill_entry_next;
    end
  end

  // Beat storage, one clock gate per beat
  logic [3:0][255:0] beat_data;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic         slot_clk;
    logic [255:0] slot_data;

    ulm_clock_gate u_slot_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .enable    (beat_in && l2_fill_beat == 2'(slot)),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= l2_fill_data;
    end

    assign beat_data[slot] = slot_data;
  end

  // One-hot beat select, kept apart from the counters so that its fanout stays off the
  // request logic
  always_comb begin
    write_data = 256'd0;
    for (int slot = 0; slot < 4; slot++) begin
      write_data = write_data | ({256{select[slot]}} & beat_data[slot]);
    end
  end

endmodule
