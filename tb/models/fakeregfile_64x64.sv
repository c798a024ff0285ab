// Behavioural model of the 64 x 64 register file with one read and one masked write port, with the pins of its LEF.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // WRITE
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // READ
  // The macro gives no read data for a row that is written at the same edge, so the model
  // returns unknowns and flags the access.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (raddr_in == waddr_in)) begin
        rdata_out <= 'x;
        assert (0) else $error("fakeregfile_64x64: read and write of row %0d at one edge", raddr_in);
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
