// Entry-written map of the buffer cells, looked up for every link read and for the cells that link writes name.
module swc_bm_next_map
  import swc_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int NUM_PAIRS = (NUM_BANKS + 1) / 2
) (
  input  logic                                 clk,
  input  logic                                 rst_q,            // registered reset of the buffer manager, active low
  input  logic [NUM_BANKS-1:0]                 set_valid,        // entries marked in this cycle, by bank
  input  logic [NUM_BANKS-1:0][ROW_W-1:0]      set_row,
  input  logic [NUM_BANKS-1:0][ROWS-1:0]       released,
  input  logic [NUM_PAIRS-1:0]                 link_rd_en,
  input  logic [NUM_PAIRS-1:0]                 link_rd_half,
  input  logic [NUM_PAIRS-1:0][ROW_W-1:0]      link_rd_row,
  input  logic [NUM_PORTS-1:0][BANK_W-1:0]     read_bank,        // registered bank of each egress's grant
  input  logic [NUM_PORTS-1:0]                 read_link,        // registered: the grant read the link memory
  output logic [NUM_PORTS-1:0]                 read_next_valid,
  input  logic [NUM_PAIRS-1:0][ADDR_W-1:0]     slot_named,
  output logic [NUM_PAIRS-1:0]                 slot_named_written,
  input  logic [NUM_PORTS-1:0][ADDR_W-1:0]     own_named,
  output logic [NUM_PORTS-1:0]                 own_named_written
);

  logic rst;
  assign rst = !rst_q;

  function automatic logic lookup(input logic [NUM_BANKS-1:0][ROWS-1:0] map, input logic [ADDR_W-1:0] addr);
    logic hit;
    hit = 1'b0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (addr[ADDR_W-1:ROW_W] == BANK_W'(bank))
        hit = map[bank][addr[ROW_W-1:0]];
    end
    return hit;
  endfunction

  // STATE
  logic [NUM_BANKS-1:0][ROWS-1:0]   written_q;
  logic [NUM_PAIRS-1:0]             read_half_q;
  logic [NUM_PAIRS-1:0][ROW_W-1:0]  read_row_q;

  // UPDATES
  // A cell is released only after its egress holds its entry, so a release never meets a set of
  // the same cell.
  always_ff @(posedge clk) begin
    if (rst) begin
      written_q <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int row = 0; row < ROWS; row++) begin
          logic set;
          set = set_valid[bank] && set_row[bank] == ROW_W'(row);
          written_q[bank][row] <= (written_q[bank][row] || set) && !released[bank][row];
        end
      end
    end
  end

  // LINK READS
  // One lookup per pair at the row read in the previous cycle, routed to the egress by its bank.
  // A read and a link write of one row never share a cycle, so the map already holds every write
  // to the entry before the read.
  logic [NUM_PAIRS-1:0] pair_written;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      if (link_rd_en[pair]) begin
        read_half_q[pair] <= link_rd_half[pair];
        read_row_q[pair] <= link_rd_row[pair];
      end
    end
  end

  always_comb begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      pair_written[pair] = lookup(written_q, {3'(pair), read_half_q[pair], read_row_q[pair]});
    end

    for (int egress = 0; egress < NUM_PORTS; egress++) begin
      read_next_valid[egress] = 1'b0;
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        if (read_bank[egress][BANK_W-1:1] == 3'(pair))
          read_next_valid[egress] = read_link[egress] && pair_written[pair];
      end
    end

    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      slot_named_written[pair] = lookup(written_q, slot_named[pair]);
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      own_named_written[port] = lookup(written_q, own_named[port]);
    end
  end

endmodule
