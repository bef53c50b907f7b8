// L2 link: link state, request credits, the request register and fill credits
module ulm_l2_port (
  input  logic        clk,
  input  logic        rst_n,

  // Requests from the LSU sequencer
  input  logic        request_valid,
  input  logic [63:0] request,
  output logic        request_ready,

  // Fill buffer entry freed
  input  logic        fill_done,

  // L2 ports
  output logic        l2_req_valid,
  output logic [63:0] l2_req,
  input  logic        l2_req_credit,
  output logic        l2_fill_credit,
  output logic        l2_link_up
);

  import ulm_pkg::*;

  logic [2:0] credits;
  logic [1:0] initial_grants;
  logic       send;

  assign request_ready = l2_link_up && credits != 3'd0;
  assign send = request_valid && request_ready;

  // Next states are kept as nets, so synthesis applies rst_n after them and cannot fold it
  // into their logic. rst_n arrives 470 ps into the cycle and must pass only the reset gate.
  (* keep *) logic l2_link_up_next;
  (* keep *) logic [2:0] credits_next;
  (* keep *) logic [1:0] initial_grants_next;
  (* keep *) logic l2_fill_credit_next;
  (* keep *) logic l2_req_valid_next;

  always_comb begin
    initial_grants_next = initial_grants;
    l2_link_up_next = 1'b1;
    l2_req_valid_next = send;
    credits_next = credits + {2'd0, l2_link_up && l2_req_credit} - {2'd0, send};
    l2_fill_credit_next = 1'b0;
    if (l2_link_up && initial_grants != 2'd0) begin
      initial_grants_next = initial_grants - 2'd1;
      l2_fill_credit_next = 1'b1;
    end else if (fill_done) begin
      l2_fill_credit_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_link_up <= 1'b0;
      credits <= 3'd0;
      initial_grants <= 2'(FILL_ENTRIES);
      l2_fill_credit <= 1'b0;
      l2_req_valid <= 1'b0;
    end else begin
      l2_link_up <= l2_link_up_next;
      credits <= credits_next;
      initial_grants <= initial_grants_next;
      l2_fill_credit <= l2_fill_credit_next;
      l2_req_valid <= l2_req_valid_next;
    end
  end

  (* keep *) logic [63:0] l2_req_next;

  always_comb begin
    l2_req_next = l2_req;
    if (send) begin
      l2_req_next = request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req <= 64'h0;
    end else begin
      l2_req <= l2_req_next;
    end
  end

endmodule
