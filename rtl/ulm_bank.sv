// One pool bank: wrapper of a 128x64 two-port macro with half write masks
module ulm_bank (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [1:0]  write_halves,
  input  logic [63:0] write_data
);

  logic [63:0] write_mask;

  assign write_mask = {{32{write_halves[1]}}, {32{write_halves[0]}}};

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
