// Free-cell map with one held free row per bank and a registered ranking of the bank pairs.
module swc_bm_alloc
  import swc_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int NUM_PAIRS = (NUM_BANKS + 1) / 2
) (
  input  logic                                 clk,
  input  logic                                 rst_q,            // registered reset of the buffer manager, active low
  input  logic [NUM_PORTS-1:0]                 release_valid,
  input  logic [NUM_PORTS-1:0][ADDR_W-1:0]     release_addr,
  input  logic [NUM_BANKS-1:0]                 taken,            // the held row of the bank is written this cycle
  output logic [NUM_BANKS-1:0]                 held_valid,
  output logic [NUM_BANKS-1:0][ROW_W-1:0]      held_row,
  output logic [NUM_PAIRS-1:0]                 prefer_high,      // bank 2p+1 has more free cells than bank 2p
  output logic [NUM_PAIRS-1:0][2:0]            pair_order,       // pairs by free cells of their better bank
  output logic [NUM_BANKS-1:0][ROWS-1:0]       released          // cells returned this cycle
);

  localparam int COUNT_W = $clog2(NUM_PAIRS + 1);

  logic rst;
  assign rst = !rst_q;

  // STATE
  logic [NUM_BANKS-1:0][ROWS-1:0]  free_map_q;       // free and not held
  logic [NUM_BANKS-1:0][ROW_W-1:0] held_row_q;
  logic [NUM_BANKS-1:0]            held_valid_q;
  logic [NUM_BANKS-1:0][6:0]       bank_free_q;      // free cells of the bank, held row included, one write late
  logic [NUM_BANKS-1:0]            taken_q;
  logic [NUM_PAIRS-1:0]            prefer_high_q;
  logic [NUM_PAIRS-1:0][2:0]       pair_order_q;

  assign held_valid = held_valid_q;
  assign held_row = held_row_q;
  assign prefer_high = prefer_high_q;
  assign pair_order = pair_order_q;

  // RELEASES
  logic [NUM_BANKS-1:0][2:0] release_count;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      release_count[bank] = '0;
      for (int row = 0; row < ROWS; row++) begin
        released[bank][row] = 1'b0;
      end
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (release_valid[port] && release_addr[port][ADDR_W-1:ROW_W] == BANK_W'(bank)) begin
          released[bank][release_addr[port][ROW_W-1:0]] = 1'b1;
          release_count[bank] = release_count[bank] + 3'd1;
        end
      end
    end
  end

  // REFILL
  // The lowest free row is found from the registers alone, so the late write of the held row
  // only selects between the two. The search runs in groups of eight rows, the lowest group with a
  // free row picking the first free row of its group, so that it is a few gates deep.
  localparam int GROUP = 8;
  localparam int GROUPS = ROWS / GROUP;

  logic [NUM_BANKS-1:0][ROWS-1:0]  lowest_hot;
  logic [NUM_BANKS-1:0][ROW_W-1:0] lowest_row;
  logic [NUM_BANKS-1:0]            found;
  logic [NUM_BANKS-1:0]            refill;
  logic [NUM_BANKS-1:0][ROWS-1:0]  free_map_next;
  logic [NUM_BANKS-1:0][ROW_W-1:0] held_row_next;
  logic [NUM_BANKS-1:0]            held_valid_next;
  logic [NUM_BANKS-1:0][6:0]       bank_free_next;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      logic [GROUPS-1:0] group_any;
      logic [GROUPS-1:0] group_first;
      logic [ROWS-1:0]   row_first;

      for (int group = 0; group < GROUPS; group++)
        group_any[group] = |free_map_q[bank][group*GROUP +: GROUP];

      for (int group = 0; group < GROUPS; group++) begin
        group_first[group] = group_any[group];
        for (int lower = 0; lower < group; lower++)
          group_first[group] = group_first[group] && !group_any[lower];
      end

      for (int row = 0; row < ROWS; row++) begin
        row_first[row] = free_map_q[bank][row];
        for (int lower = row - row % GROUP; lower < row; lower++)
          row_first[row] = row_first[row] && !free_map_q[bank][lower];
      end

      lowest_row[bank] = '0;
      for (int row = 0; row < ROWS; row++) begin
        lowest_hot[bank][row] = row_first[row] && group_first[row / GROUP];
        lowest_row[bank] = lowest_row[bank] | (ROW_W'(row) & {ROW_W{lowest_hot[bank][row]}});
      end
      found[bank] = |group_any;

      refill[bank] = taken[bank] || !held_valid_q[bank];
      free_map_next[bank] = (free_map_q[bank] & ~(refill[bank] ? lowest_hot[bank] : '0)) | released[bank];
      held_valid_next[bank] = refill[bank] ? found[bank] : held_valid_q[bank];
      held_row_next[bank] = refill[bank] ? lowest_row[bank] : held_row_q[bank];
      bank_free_next[bank] = bank_free_q[bank] + 7'(release_count[bank]) - 7'(taken_q[bank]);
    end
  end

  // RANKING
  // Pairs are ordered by the free count of their better bank, ties to the lower pair.
  logic [NUM_PAIRS-1:0]              prefer_high_next;
  logic [NUM_PAIRS-1:0][6:0]         pair_free;
  logic [NUM_PAIRS-1:0][COUNT_W-1:0] pair_rank;
  logic [NUM_PAIRS-1:0][2:0]         pair_order_next;

  always_comb begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      if (2 * pair + 1 < NUM_BANKS) begin
        prefer_high_next[pair] = bank_free_q[2 * pair + 1] > bank_free_q[2 * pair];
        pair_free[pair] = prefer_high_next[pair] ? bank_free_q[2 * pair + 1] : bank_free_q[2 * pair];
      end else begin
        prefer_high_next[pair] = 1'b0;
        pair_free[pair] = bank_free_q[2 * pair];
      end
    end

    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      pair_rank[pair] = '0;
      for (int other = 0; other < NUM_PAIRS; other++) begin
        if (other != pair) begin
          if (pair_free[other] > pair_free[pair] || (pair_free[other] == pair_free[pair] && other < pair))
            pair_rank[pair] = pair_rank[pair] + COUNT_W'(1);
        end
      end
    end

    pair_order_next = '0;
    for (int slot = 0; slot < NUM_PAIRS; slot++) begin
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        if (pair_rank[pair] == COUNT_W'(slot))
          pair_order_next[slot] = pair_order_next[slot] | 3'(pair);
      end
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      free_map_q <= '1;
      bank_free_q <= {NUM_BANKS{7'(ROWS)}};
      held_valid_q <= '0;
      taken_q <= '0;
      prefer_high_q <= '0;
      for (int slot = 0; slot < NUM_PAIRS; slot++) begin
        pair_order_q[slot] <= 3'(slot);
      end
    end else begin
      free_map_q <= free_map_next;
      held_valid_q <= held_valid_next;
      taken_q <= taken;
      bank_free_q <= bank_free_next;
      prefer_high_q <= prefer_high_next;
      pair_order_q <= pair_order_next;
    end
  end

  always_ff @(posedge clk) begin
    held_row_q <= held_row_next;
  end

endmodule
