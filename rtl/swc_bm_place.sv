// Cell write placement: matches the ingress head cells to bank pairs, then settles each pair's bank against the reads.
module swc_bm_place
  import swc_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int NUM_PAIRS = (NUM_BANKS + 1) / 2
) (
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]         ahead,         // [a][b]: ingress a comes before ingress b this cycle
  input  logic [NUM_PORTS-1:0]                        cell_want,
  input  logic [NUM_PORTS-1:0]                        cell_go,       // late: the matched cell may be written
  input  logic [NUM_PORTS-1:0]                        cell_own,      // the cell writes its own entry
  input  logic [NUM_PORTS-1:0][2:0]                   cell_avoid,    // pair of the previous cell of its TLP
  input  logic [NUM_PORTS-1:0]                        cell_avoid_valid,
  input  logic [NUM_BANKS-1:0]                        held_valid,
  input  logic [NUM_BANKS-1:0][ROW_W-1:0]             held_row,
  input  logic [NUM_PAIRS-1:0]                        prefer_high,
  input  logic [NUM_PAIRS-1:0][2:0]                   pair_order,
  input  logic [NUM_PAIRS-1:0]                        link_busy,
  input  logic [NUM_PAIRS-1:0]                        pair_held,     // the pair writes a deferred cell now
  input  logic [NUM_PORTS*3-1:0]                      read_valid,    // read requests
  input  logic [NUM_PORTS*3-1:0]                      read_granted,  // late: read grants and what they read
  input  logic [NUM_PORTS*3-1:0]                      read_need,
  input  logic [NUM_PORTS*3-1:0][BANK_W-1:0]          read_bank,
  input  logic [NUM_PORTS*3-1:0][ROW_W-1:0]           read_row,
  input  logic [NUM_BANKS-1:0]                        bank_read,     // late: the bank is read now
  output logic [NUM_PAIRS-1:0]                        write_en,      // the pair takes a cell, now or deferred
  output logic [NUM_PAIRS-1:0]                        write_half,    // late: bank and row of the cell
  output logic [NUM_PAIRS-1:0][ROW_W-1:0]             write_row,
  output logic [NUM_PAIRS-1:0]                        write_defer,   // late: the cell is written in the next cycle
  output logic [NUM_PAIRS-1:0]                        own_half,      // bank and row of an own entry written now
  output logic [NUM_PAIRS-1:0][ROW_W-1:0]             own_row,
  output logic [NUM_PAIRS-1:0]                        own_now,       // late: the own entry is written now
  output logic [NUM_BANKS-1:0]                        bank_write,    // late: banks written now
  output logic [NUM_PAIRS-1:0][NUM_PORTS-1:0]         write_select,  // ingress of each pair's cell, one-hot
  output logic [NUM_PORTS-1:0][2:0]                   write_pair,
  output logic [NUM_PORTS-1:0]                        pop,
  output logic [NUM_BANKS-1:0]                        taken
);

  function automatic logic bank_held(input logic [NUM_BANKS-1:0] valid, input int bank);
    return (bank < NUM_BANKS) ? valid[bank] : 1'b0;
  endfunction

  function automatic logic [ROW_W-1:0] bank_row(input logic [NUM_BANKS-1:0][ROW_W-1:0] rows, input int bank);
    return (bank < NUM_BANKS) ? rows[bank] : '0;
  endfunction

  // Count of six bits, one-hot, from two groups of three, so that no carry chain is built
  function automatic logic [6:0] count_hot(input logic [5:0] bits);
    logic [3:0] low;
    logic [3:0] high;
    logic [6:0] result;
    low[0] = !bits[0] && !bits[1] && !bits[2];
    low[1] = (bits[0] ^ bits[1] ^ bits[2]) && !(bits[0] && bits[1] && bits[2]);
    low[2] = (bits[0] && bits[1] && !bits[2]) || (bits[0] && !bits[1] && bits[2]) || (!bits[0] && bits[1] && bits[2]);
    low[3] = bits[0] && bits[1] && bits[2];
    high[0] = !bits[3] && !bits[4] && !bits[5];
    high[1] = (bits[3] ^ bits[4] ^ bits[5]) && !(bits[3] && bits[4] && bits[5]);
    high[2] = (bits[3] && bits[4] && !bits[5]) || (bits[3] && !bits[4] && bits[5]) || (!bits[3] && bits[4] && bits[5]);
    high[3] = bits[3] && bits[4] && bits[5];
    result = '0;
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++)
        result[a + b] = result[a + b] | (low[a] && high[b]);
    return result;
  endfunction

  // READ DEMAND
  localparam int REQS = NUM_PORTS * 3;

  logic [NUM_BANKS-1:0] wanted;                          // a read request names the bank

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      wanted[bank] = 1'b0;
      for (int i = 0; i < REQS; i++) begin
        if (read_valid[i] && read_bank[i] == BANK_W'(bank))
          wanted[bank] = 1'b1;
      end
    end
  end

  // SINGLE-BANK PAIR
  // With an odd bank count the last pair has one bank for its reads and its writes. While it ranks
  // last, the pair sits out a cycle in which SIT_OUT_READS read requests name that bank, because a
  // cell placed then is mostly deferred and holds the fullest bank from the next cycle's reads.
  // At 7 banks the writes are the limit, so one request is not enough: the bank is then read in
  // only about half of those cycles, and no second request waits for it in the next.
  localparam int SIT_OUT_READS = (NUM_BANKS < 8) ? 2 : 1;

  logic last_open;

  if (NUM_BANKS % 2 == 1) begin : g_single_bank
    logic last_ranked;
    logic single_busy;

    assign last_ranked = pair_order[NUM_PAIRS-1] == 3'(NUM_PAIRS - 1);

    if (SIT_OUT_READS > 1) begin : g_two_reads
      always_comb begin
        logic seen;
        seen = 1'b0;
        single_busy = 1'b0;
        for (int i = 0; i < REQS; i++) begin
          if (read_valid[i] && read_bank[i] == BANK_W'(NUM_BANKS - 1)) begin
            single_busy = single_busy | seen;
            seen = 1'b1;
          end
        end
      end
    end else begin : g_one_read
      assign single_busy = wanted[NUM_BANKS-1];
    end

    assign last_open = !(single_busy && last_ranked);
  end else begin : g_two_banks
    assign last_open = 1'b1;
  end

  // PAIR SLOTS
  // Pairs whose link port is free come first, each group in rank order, so that cells writing a
  // link entry find one if any is left.

  logic [NUM_PAIRS-1:0]                eligible;
  logic [NUM_PAIRS-1:0][NUM_PAIRS-1:0] ranked_before;
  logic [NUM_PAIRS-1:0][6:0]           pair_slot;        // one-hot

  always_comb begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      eligible[pair] = (held_valid[2 * pair] || bank_held(held_valid, 2 * pair + 1)) && !pair_held[pair]
                       && (pair < NUM_PAIRS - 1 || last_open);
      for (int other = 0; other < NUM_PAIRS; other++) begin
        ranked_before[other][pair] = 1'b0;
        for (int r = 0; r < NUM_PAIRS; r++) begin
          for (int later = r + 1; later < NUM_PAIRS; later++) begin
            if (pair_order[r] == 3'(other) && pair_order[later] == 3'(pair))
              ranked_before[other][pair] = 1'b1;
          end
        end
      end
    end

    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      logic [5:0] earlier_set;
      earlier_set = '0;
      for (int other = 0; other < NUM_PAIRS; other++) begin
        if (other != pair)
          earlier_set[other] = eligible[other] && ((!link_busy[other] && link_busy[pair])
                                              || (link_busy[other] == link_busy[pair] && ranked_before[other][pair]));
      end
      pair_slot[pair] = count_hot(earlier_set);
    end
  end

  // INGRESS SLOTS
  // Cells that write their own entry go first, each group in the rotating order. Below 8 banks an
  // own-entry cell beyond the pairs with a free link port goes last instead. Its slot would meet a
  // link-busy pair that it cannot take, and that pair would stay unused with cells left waiting.
  localparam bit SURPLUS_LAST = (NUM_BANKS % 2 == 1) && (NUM_BANKS < 8);

  logic [NUM_PORTS-1:0][6:0] port_slot;        // one-hot

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      logic [5:0] earlier_set;
      earlier_set = '0;
      for (int other = 0; other < NUM_PORTS; other++) begin
        if (other != port)
          earlier_set[other] = cell_want[other] && ((cell_own[other] && !cell_own[port])
                                               || (cell_own[other] == cell_own[port] && ahead[other][port]));
      end
      port_slot[port] = count_hot(earlier_set);
    end

    if (SURPLUS_LAST) begin
      logic [NUM_PORTS-1:0][6:0] own_first_slot;
      logic [NUM_PORTS-1:0][1:0] group;            // own entry with a free link port, none, own without
      logic [5:0]                free_set;
      logic [6:0]                free_count;       // one-hot

      free_set = '0;
      for (int pair = 0; pair < NUM_PAIRS; pair++)
        free_set[pair] = eligible[pair] && !link_busy[pair];
      free_count = count_hot(free_set);
      own_first_slot = port_slot;

      for (int port = 0; port < NUM_PORTS; port++) begin
        logic fits;
        fits = 1'b0;
        for (int slot = 0; slot < 7; slot++)
          for (int count = slot + 1; count < 7; count++)
            fits = fits | (own_first_slot[port][slot] && free_count[count]);
        group[port] = !cell_own[port] ? 2'd1 : (fits ? 2'd0 : 2'd2);
      end

      for (int port = 0; port < NUM_PORTS; port++) begin
        logic [5:0] earlier_set;
        earlier_set = '0;
        for (int other = 0; other < NUM_PORTS; other++) begin
          if (other != port)
            earlier_set[other] = cell_want[other] && (group[other] < group[port]
                                                 || (group[other] == group[port] && ahead[other][port]));
        end
        port_slot[port] = count_hot(earlier_set);
      end
    end
  end

  // MATCH
  // The cell of slot s takes the pair of slot s. Where a cell would take the pair of its previous
  // cell, it changes places with the cell of the next slot, or takes the next pair if no cell has
  // it, as long as neither ends up on its previous pair nor an entry-writing cell on a pair whose
  // link port a slot holds. Changes go from the lowest slot up and never overlap.
  logic [NUM_PAIRS-1:0][NUM_PORTS-1:0] slot_port;      // [slot][port]
  logic [NUM_PAIRS-1:0][NUM_PAIRS-1:0] slot_pair;      // [slot][pair]
  logic [NUM_PAIRS-1:0]                slot_cell;      // a cell holds the slot
  logic [NUM_PAIRS-1:0]                slot_has_pair;
  logic [NUM_PAIRS-1:0]                slot_own;
  logic [NUM_PAIRS-1:0][NUM_PAIRS-1:0] slot_avoids;    // [slot][slot'] the cell of slot avoids the pair of slot'
  logic [NUM_PAIRS-1:0]                slot_busy;
  logic [NUM_PAIRS-1:0]                swap;
  logic [NUM_PORTS-1:0][NUM_PAIRS-1:0] assigned;       // [port][pair]

  always_comb begin
    for (int sl = 0; sl < NUM_PAIRS; sl++) begin
      slot_cell[sl] = 1'b0;
      slot_own[sl] = 1'b0;
      slot_has_pair[sl] = 1'b0;
      slot_busy[sl] = 1'b0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        slot_port[sl][port] = cell_want[port] && port_slot[port][sl];
        slot_cell[sl] = slot_cell[sl] | slot_port[sl][port];
        slot_own[sl] = slot_own[sl] | (slot_port[sl][port] && cell_own[port]);
      end
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        slot_pair[sl][pair] = eligible[pair] && pair_slot[pair][sl];
        slot_has_pair[sl] = slot_has_pair[sl] | slot_pair[sl][pair];
        slot_busy[sl] = slot_busy[sl] | (slot_pair[sl][pair] && link_busy[pair]);
      end
    end
    for (int sl = 0; sl < NUM_PAIRS; sl++) begin
      for (int other = 0; other < NUM_PAIRS; other++) begin
        slot_avoids[sl][other] = 1'b0;
        for (int port = 0; port < NUM_PORTS; port++) begin
          for (int pair = 0; pair < NUM_PAIRS; pair++) begin
            if (slot_port[sl][port] && slot_pair[other][pair] && cell_avoid_valid[port] && cell_avoid[port] == 3'(pair))
              slot_avoids[sl][other] = 1'b1;
          end
        end
      end
    end

    swap = '0;
    for (int sl = 0; sl + 1 < NUM_PAIRS; sl++) begin
      logic conflict;
      logic legal;
      conflict = (slot_cell[sl] && slot_avoids[sl][sl]) || (slot_cell[sl+1] && slot_avoids[sl+1][sl+1]);
      legal = slot_cell[sl] && slot_has_pair[sl+1] && !slot_avoids[sl][sl+1] && !(slot_own[sl] && slot_busy[sl+1])
              && !(slot_cell[sl+1] && (slot_avoids[sl+1][sl] || (slot_own[sl+1] && slot_busy[sl])));
      swap[sl] = conflict && legal && !(sl > 0 && swap[sl-1]);
    end

    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        assigned[port][pair] = 1'b0;
        for (int sl = 0; sl < NUM_PAIRS; sl++) begin
          logic [NUM_PAIRS-1:0] target;
          if (swap[sl])
            target = (sl + 1 < NUM_PAIRS) ? slot_pair[(sl + 1 < NUM_PAIRS) ? sl + 1 : sl] : '0;
          else if (sl > 0 && swap[(sl > 0) ? sl - 1 : 0])
            target = slot_pair[(sl > 0) ? sl - 1 : 0];
          else
            target = slot_pair[sl];
          if (slot_port[sl][port] && target[pair] && !(slot_own[sl] && link_busy[pair]))
            assigned[port][pair] = 1'b1;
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

  always_comb begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      pair_matched[pair] = 1'b0;
      pair_own[pair] = 1'b0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        write_select[pair][port] = assigned[port][pair];
        if (assigned[port][pair]) begin
          pair_matched[pair] = pair_matched[pair] | cell_go[port];
          pair_own[pair] = pair_own[pair] | cell_own[port];
        end
      end
    end
  end

  // OWN ENTRY BANK
  // A cell that writes its own entry prefers a bank chosen ahead of the grants, so that the link
  // write address does not wait for them. It is a bank with a free row that no request asks for
  // if there is one, else the one with more free rows. Each request's row is compared with that
  // bank's held row ahead of the grant. An own entry that cannot be written with its cell in that
  // bank is written in the next cycle.
  logic [NUM_PAIRS-1:0] fixed_half;
  logic [NUM_PAIRS-1:0] link_row_hit;

  always_comb begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      logic low_free;
      logic high_free;
      low_free = held_valid[2 * pair] && !wanted[2 * pair];
      high_free = bank_held(held_valid, 2 * pair + 1) && !bank_held(wanted, 2 * pair + 1);
      fixed_half[pair] = (low_free || high_free) ? high_free && (!low_free || prefer_high[pair])
                         : bank_held(held_valid, 2 * pair + 1) && (!held_valid[2 * pair] || prefer_high[pair]);
      own_half[pair] = fixed_half[pair];
      own_row[pair] = fixed_half[pair] ? bank_row(held_row, 2 * pair + 1) : held_row[2 * pair];
      link_row_hit[pair] = 1'b0;
      for (int i = 0; i < REQS; i++) begin
        if (read_granted[i] && read_need[i] && read_bank[i][BANK_W-1:1] == 3'(pair) && read_row[i] == own_row[pair])
          link_row_hit[pair] = 1'b1;
      end
    end
  end

  // BANK SETTLE
  // The cell takes a bank of its pair that no read uses and that has a free row, the one with more
  // free rows when both qualify, or the one chosen for its own entry. A cell that finds no such
  // bank is written in the next cycle into the bank with more free rows, which the reads of that
  // cycle leave alone, so that the match and everything that follows it never wait for the reads.
  always_comb begin
    taken = '0;
    bank_write = '0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      logic low_ok;
      logic high_ok;
      logic low_now;
      logic high_now;
      logic take_high;
      low_ok = held_valid[2 * pair] && !bank_read[2 * pair];
      high_ok = bank_held(held_valid, 2 * pair + 1) && !bank_held(bank_read, 2 * pair + 1);
      take_high = high_ok && (!low_ok || (pair_own[pair] ? fixed_half[pair] : prefer_high[pair]));
      low_now = pair_matched[pair] && low_ok && !take_high;
      high_now = pair_matched[pair] && take_high;
      write_en[pair] = pair_matched[pair];
      write_defer[pair] = pair_matched[pair] && !low_ok && !high_ok;
      write_half[pair] = (low_ok || high_ok) ? take_high : fixed_half[pair];
      own_now[pair] = pair_own[pair] && !link_row_hit[pair] && (fixed_half[pair] ? high_ok : low_ok);
      write_row[pair] = write_half[pair] ? bank_row(held_row, 2 * pair + 1) : held_row[2 * pair];
      bank_write[2 * pair] = low_now;
      taken[2 * pair] = pair_matched[pair] && !write_half[pair];
      if (2 * pair + 1 < NUM_BANKS) begin
        bank_write[(2 * pair + 1 < NUM_BANKS) ? 2 * pair + 1 : 0] = high_now;
        taken[(2 * pair + 1 < NUM_BANKS) ? 2 * pair + 1 : 0] = pair_matched[pair] && write_half[pair];
      end
    end

    for (int port = 0; port < NUM_PORTS; port++) begin
      pop[port] = |assigned[port] && cell_go[port];
    end
  end

endmodule
