// Link memory wrapper around the 64 x 64 register file with one read and one masked write port.
module swc_link_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [5:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .ren_in    (read_enable & ~test_mode),
    .raddr_in  (read_row),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable & ~test_mode),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
