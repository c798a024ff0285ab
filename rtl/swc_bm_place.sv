// Cell write placement: matches the ingress head cells to bank pairs, then settles each pair's bank against the reads.
module swc_bm_place
  import swc_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int NUM_PAIRS = (NUM_BANKS + 1) / 2
) (
  input  logic [2:0]                                  rotation,      // ingress that goes first this cycle
  input  logic [NUM_PORTS-1:0]                        cell_want,
  input  logic [NUM_PORTS-1:0]                        cell_own,      // the cell writes its own entry
  input  logic [NUM_PORTS-1:0][2:0]                   cell_avoid,    // pair of the previous cell of its TLP
  input  logic [NUM_PORTS-1:0]                        cell_avoid_valid,
  input  logic [NUM_PORTS-1:0]                        port_ok,       // late: the ingress's link slots allow the write
  input  logic [NUM_BANKS-1:0]                        held_valid,
  input  logic [NUM_BANKS-1:0][ROW_W-1:0]             held_row,
  input  logic [NUM_PAIRS-1:0]                        prefer_high,
  input  logic [NUM_PAIRS-1:0][2:0]                   pair_order,
  input  logic [NUM_PAIRS-1:0]                        link_busy,
  input  logic [NUM_PORTS*3-1:0]                      read_granted,  // late: read grants and what they read
  input  logic [NUM_PORTS*3-1:0]                      read_need,
  input  logic [NUM_PORTS*3-1:0][BANK_W-1:0]          read_bank,
  input  logic [NUM_PORTS*3-1:0][ROW_W-1:0]           read_row,
  input  logic [NUM_BANKS-1:0]                        bank_read,     // late: the bank is read
  output logic [NUM_PAIRS-1:0]                        write_en,
  output logic [NUM_PAIRS-1:0]                        write_half,
  output logic [NUM_PAIRS-1:0][ROW_W-1:0]             write_row,
  output logic [NUM_PAIRS-1:0][2:0]                   write_port,
  output logic [NUM_PORTS-1:0][2:0]                   write_pair,
  output logic [NUM_PORTS-1:0]                        pop,
  output logic [NUM_BANKS-1:0]                        taken
);

  localparam int REQS = NUM_PORTS * 3;

  function automatic logic bank_held(input logic [NUM_BANKS-1:0] valid, input int bank);
    return (bank < NUM_BANKS) ? valid[bank] : 1'b0;
  endfunction

  function automatic logic [ROW_W-1:0] bank_row(input logic [NUM_BANKS-1:0][ROW_W-1:0] rows, input int bank);
    return (bank < NUM_BANKS) ? rows[bank] : '0;
  endfunction

  function automatic logic [2:0] distance(input int port, input logic [2:0] origin);
    return (3'(port) >= origin) ? 3'(port) - origin : 3'(port + NUM_PORTS) - origin;
  endfunction

  // PAIRS IN RANK ORDER
  // Position r holds pair pair_order[r]. The match works on positions, so that the choice of a
  // pair is a priority over the bits in order.
  logic [NUM_PAIRS-1:0][NUM_PAIRS-1:0] order_hot;      // [position][pair]
  logic [NUM_PAIRS-1:0]                ranked_free;
  logic [NUM_PAIRS-1:0]                ranked_busy;
  logic [NUM_PORTS-1:0][NUM_PAIRS-1:0] ranked_avoid;

  always_comb begin
    for (int r = 0; r < NUM_PAIRS; r++) begin
      ranked_free[r] = 1'b0;
      ranked_busy[r] = 1'b0;
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        order_hot[r][pair] = pair_order[r] == 3'(pair);
        if (order_hot[r][pair]) begin
          ranked_free[r] = held_valid[2 * pair] || bank_held(held_valid, 2 * pair + 1);
          ranked_busy[r] = link_busy[pair];
        end
      end
      for (int port = 0; port < NUM_PORTS; port++) begin
        ranked_avoid[port][r] = cell_avoid_valid[port] && cell_avoid[port] == pair_order[r];
      end
    end
  end

  // INGRESS ORDER
  // Cells that write their own entry go first, each group in the rotating order.
  logic [NUM_PORTS-1:0][2:0] port_slot;
  logic [2:0]                own_count;

  always_comb begin
    own_count = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      own_count = own_count + 3'(cell_want[port] && cell_own[port]);
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      port_slot[port] = cell_own[port] ? '0 : own_count;
      for (int other = 0; other < NUM_PORTS; other++) begin
        if (other != port && cell_want[other] && cell_own[other] == cell_own[port]
            && distance(other, rotation) < distance(port, rotation))
          port_slot[port] = port_slot[port] + 3'd1;
      end
    end
  end

  // MATCH
  // The cells take pairs one after the other in ingress order, each the best remaining pair that is
  // not the pair of its previous cell, or that pair when no other is left. The steps depend only
  // on registers and run beside the read arbitration.
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] step_port;      // [step][port]
  logic [NUM_PORTS-1:0][NUM_PAIRS-1:0] step_pick;      // [step][position]
  logic [NUM_PORTS-1:0][NUM_PAIRS-1:0] assigned;       // [port][pair]

  always_comb begin
    logic [NUM_PAIRS-1:0] available;
    available = ranked_free;
    for (int step = 0; step < NUM_PORTS; step++) begin
      logic                 want;
      logic                 own;
      logic [NUM_PAIRS-1:0] avoid;
      logic [NUM_PAIRS-1:0] allowed;
      logic [NUM_PAIRS-1:0] preferred;
      logic                 found;
      want = 1'b0;
      own = 1'b0;
      avoid = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        step_port[step][port] = cell_want[port] && port_slot[port] == 3'(step);
        want = want | step_port[step][port];
        own = own | (step_port[step][port] && cell_own[port]);
        avoid = avoid | (ranked_avoid[port] & {NUM_PAIRS{step_port[step][port]}});
      end
      allowed = available & ~(ranked_busy & {NUM_PAIRS{own}}) & {NUM_PAIRS{want}};
      preferred = allowed & ~avoid;
      step_pick[step] = '0;
      found = 1'b0;
      for (int r = 0; r < NUM_PAIRS; r++) begin
        if (preferred[r] && !found) begin
          step_pick[step][r] = 1'b1;
          found = 1'b1;
        end
      end
      if (!found)
        step_pick[step] = allowed;
      available = available & ~step_pick[step];
    end

    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        assigned[port][pair] = 1'b0;
        for (int step = 0; step < NUM_PORTS; step++) begin
          for (int r = 0; r < NUM_PAIRS; r++) begin
            if (step_port[step][port] && step_pick[step][r] && order_hot[r][pair])
              assigned[port][pair] = 1'b1;
          end
        end
      end
      write_pair[port] = '0;
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        if (assigned[port][pair])
          write_pair[port] = write_pair[port] | 3'(pair);
      end
    end
  end

  // PAIR OWNERS
  logic [NUM_PAIRS-1:0] pair_matched;
  logic [NUM_PAIRS-1:0] pair_own;
  logic [NUM_PAIRS-1:0] pair_port_ok;

  always_comb begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      pair_matched[pair] = 1'b0;
      pair_own[pair] = 1'b0;
      pair_port_ok[pair] = 1'b0;
      write_port[pair] = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (assigned[port][pair]) begin
          pair_matched[pair] = 1'b1;
          pair_own[pair] = pair_own[pair] | cell_own[port];
          pair_port_ok[pair] = pair_port_ok[pair] | port_ok[port];
          write_port[pair] = write_port[pair] | 3'(port);
        end
      end
    end
  end

  // LINK READ ROWS
  // Each request's row is compared with the held rows of both banks of its pair ahead of the grant,
  // so that only the grant selects the outcome.
  logic [NUM_PAIRS-1:0][1:0] link_row_hit;

  always_comb begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      for (int half = 0; half < 2; half++) begin
        link_row_hit[pair][half] = 1'b0;
        for (int i = 0; i < REQS; i++) begin
          if (read_granted[i] && read_need[i] && read_bank[i][BANK_W-1:1] == 3'(pair)
              && read_row[i] == bank_row(held_row, 2 * pair + half))
            link_row_hit[pair][half] = 1'b1;
        end
      end
    end
  end

  // BANK SETTLE
  // The cell takes a bank of its pair that no read uses and that has a free row, the one with more
  // free rows when both qualify. A cell that writes its own entry may not take the row that the
  // pair's link memory reads now.
  logic [NUM_PAIRS-1:0] cancel;

  always_comb begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      logic low_ok;
      logic high_ok;
      low_ok = held_valid[2 * pair] && !bank_read[2 * pair];
      high_ok = bank_held(held_valid, 2 * pair + 1) && !bank_held(bank_read, 2 * pair + 1);
      write_half[pair] = high_ok && (!low_ok || prefer_high[pair]);
      write_row[pair] = write_half[pair] ? bank_row(held_row, 2 * pair + 1) : held_row[2 * pair];
      cancel[pair] = !(low_ok || high_ok) || (pair_own[pair] && link_row_hit[pair][write_half[pair]]);
      write_en[pair] = pair_matched[pair] && !cancel[pair] && pair_port_ok[pair];
    end

    for (int port = 0; port < NUM_PORTS; port++) begin
      pop[port] = |(assigned[port] & ~cancel) && port_ok[port];
    end

    taken = '0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      if (write_en[pair])
        taken[2 * pair + ((2 * pair + 1 < NUM_BANKS) ? int'(write_half[pair]) : 0)] = 1'b1;
    end
  end

endmodule
