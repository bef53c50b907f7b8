// Shared constants of the unified local memory
package ulm_pkg;

  localparam int FILL_ENTRIES = 1;

  // Dispatcher packet kinds
  localparam logic [3:0] KIND_ALLOCATE = 4'd1;
  localparam logic [3:0] KIND_RELEASE = 4'd2;
  localparam logic [3:0] KIND_CONFIGURE = 4'd3;
  localparam logic [3:0] KIND_INVALIDATE = 4'd4;

  // Dispatcher status codes
  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_BUSY = 4'd1;
  localparam logic [3:0] STATUS_NO_SPACE = 4'd2;
  localparam logic [3:0] STATUS_NOT_FOUND = 4'd3;
  localparam logic [3:0] STATUS_BAD_KIND = 4'd4;
  localparam logic [3:0] STATUS_LIMITED = 4'd5;

endpackage
