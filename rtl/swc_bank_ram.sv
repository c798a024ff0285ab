// Cell bank wrapper around the 64 x 256 single-port SRAM macro.
module swc_bank_ram (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   row,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // deselected in both test modes so that shift and capture never touch the array
  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (enable & ~test_mode),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
