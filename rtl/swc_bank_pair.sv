// Two cell banks that share one link memory, each bank with its own read.
module swc_bank_pair #(
  parameter int BANKS = 2
) (
  input  logic         clk,
  input  logic         test_mode,
  input  logic [1:0]   wr_en,
  input  logic [11:0]  wr_row,
  input  logic [255:0] wr_data,
  input  logic         wr_deferred,    // the write holds the data of the previous cycle
  input  logic         link_wr_en,
  input  logic         link_wr_half,
  input  logic [5:0]   link_wr_row,
  input  logic [31:0]  link_wr_data,
  input  logic [1:0]   rd_en,
  input  logic [11:0]  rd_row,
  input  logic         link_rd_en,
  input  logic         link_rd_half,
  input  logic [5:0]   link_rd_row,
  output logic [511:0] rd_data,
  output logic [31:0]  rd_link
);

  logic [255:0] data_q;
  logic [255:0] bank_data;
  logic [1:0] bank_enable;
  logic [1:0] bank_write;
  logic [5:0] bank_row [2];
  logic [63:0] link_data;
  logic link_half_q;

  // DEFERRED DATA
  // The data of every cycle are kept for one more, for a write that the reads push into the next
  // cycle.
  always_ff @(posedge clk) begin
    data_q <= wr_data;
  end

  assign bank_data = wr_deferred ? data_q : wr_data;

  // BANK CONTROL
  // The buffer manager never writes a bank that it reads in the same cycle. The row follows the
  // read enable, which settles ahead of the write enable.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      bank_write[half] = wr_en[half];
      bank_enable[half] = wr_en[half] || rd_en[half];
      bank_row[half] = rd_en[half] ? rd_row[half*6 +: 6] : wr_row[half*6 +: 6];
    end
  end

  for (genvar half = 0; half < BANKS; half++) begin : g_bank
    swc_bank_ram u_bank (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (bank_enable[half]),
      .write      (bank_write[half]),
      .row        (bank_row[half]),
      .write_data (bank_data),
      .read_data  (rd_data[half*256 +: 256])
    );
  end

  if (BANKS < 2) begin : g_single
    assign rd_data[511:256] = '0;
  end

  // LINK MEMORY
  swc_link_ram u_link (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (link_rd_en),
    .read_row     (link_rd_row),
    .read_data    (link_data),
    .write_enable (link_wr_en),
    .write_row    (link_wr_row),
    .write_data   ({link_wr_data, link_wr_data}),
    .write_mask   (link_wr_half ? {32'hffff_ffff, 32'd0} : {32'd0, 32'hffff_ffff})
  );

  always_ff @(posedge clk) begin
    if (link_rd_en)
      link_half_q <= link_rd_half;
  end

  assign rd_link = link_half_q ? link_data[63:32] : link_data[31:0];

endmodule
