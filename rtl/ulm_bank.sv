// One pool bank: wrapper of a 128x64 two-port macro with half write masks
module ulm_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [1:0]  write_halves,
  input  logic [63:0] write_data
);

  logic [63:0] write_mask;
  logic        macro_read;
  logic        macro_write;

  assign write_mask = {{32{write_halves[1]}}, {32{write_halves[0]}}};

  // A scan shift loads arbitrary values into the request registers, so both ports are
  // held off while scan_en is high to keep the pool unchanged. They are also held off
  // while rst_n is low, because the request registers power up unknown and only
  // take their reset value at the first edge.
  assign macro_read = read_enable & ~scan_en & rst_n;
  assign macro_write = write_enable & ~scan_en & rst_n;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read),
    .raddr_in  (read_row),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_write),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
