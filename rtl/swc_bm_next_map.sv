// Next-known map of the buffer cells, looked up for the cell that each pair read in the previous cycle.
module swc_bm_next_map
  import swc_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int NUM_PAIRS = (NUM_BANKS + 1) / 2
) (
  input  logic                                 clk,
  input  logic                                 rst_q,            // registered reset of the buffer manager, active low
  input  logic [NUM_PAIRS-1:0]                 next_written,     // registered broadcast of the late nexts
  input  logic [NUM_PAIRS-1:0][ADDR_W-1:0]     next_written_cell,
  input  logic [NUM_BANKS-1:0][ROWS-1:0]       released,
  input  logic [NUM_PAIRS-1:0]                 read_en,
  input  logic [NUM_PAIRS-1:0]                 read_half,
  input  logic [NUM_PAIRS-1:0][ROW_W-1:0]      read_row,
  input  logic [NUM_PORTS-1:0][2:0]            read_pair,        // registered pair of each egress's grant
  output logic [NUM_PORTS-1:0]                 read_next_valid
);

  logic rst;
  assign rst = !rst_q;

  // STATE
  logic [NUM_BANKS-1:0][ROWS-1:0] next_valid_q;
  logic [NUM_PAIRS-1:0]           read_half_q;
  logic [NUM_PAIRS-1:0][ROW_W-1:0] read_row_q;

  // UPDATES
  // Each pair sets only its own two banks. A cell is released only after its next was written and
  // broadcast, so a release never meets a set of the same cell.
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid_q <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int row = 0; row < ROWS; row++) begin
          logic set;
          set = next_written[bank / 2] && next_written_cell[bank / 2][ROW_W] == 1'(bank % 2)
                && next_written_cell[bank / 2][ROW_W-1:0] == ROW_W'(row);
          next_valid_q[bank][row] <= (next_valid_q[bank][row] || set) && !released[bank][row];
        end
      end
    end
  end

  // LOOKUPS
  // One per pair at the row read in the previous cycle, routed to the egress by its crossbar select.
  logic [NUM_PAIRS-1:0] pair_next_valid;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      if (read_en[pair]) begin
        read_half_q[pair] <= read_half[pair];
        read_row_q[pair] <= read_row[pair];
      end
    end
  end

  always_comb begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      if (2 * pair + 1 < NUM_BANKS && read_half_q[pair])
        pair_next_valid[pair] = next_valid_q[(2 * pair + 1 < NUM_BANKS) ? 2 * pair + 1 : 2 * pair][read_row_q[pair]];
      else
        pair_next_valid[pair] = next_valid_q[2 * pair][read_row_q[pair]];
    end

    for (int egress = 0; egress < NUM_PORTS; egress++) begin
      read_next_valid[egress] = 1'b0;
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        if (read_pair[egress] == 3'(pair))
          read_next_valid[egress] = pair_next_valid[pair];
      end
    end
  end

endmodule
