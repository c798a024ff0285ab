// Cell write placement: matches the ingress head cells to bank pairs, then settles each pair's bank against its read.
module swc_bm_place
  import swc_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int NUM_PAIRS = (NUM_BANKS + 1) / 2
) (
  input  logic [2:0]                                  rotation,      // ingress that goes first this cycle
  input  logic [NUM_PORTS-1:0]                        cell_want,
  input  logic [NUM_PORTS-1:0]                        cell_link,     // the cell writes its own pair's link entry
  input  logic [NUM_PORTS-1:0]                        port_ok,       // late: the ingress's pending late next allows the write
  input  logic [NUM_BANKS-1:0]                        held_valid,
  input  logic [NUM_BANKS-1:0][ROW_W-1:0]             held_row,
  input  logic [NUM_PAIRS-1:0]                        prefer_high,
  input  logic [NUM_PAIRS-1:0][2:0]                   pair_order,
  input  logic [NUM_PAIRS-1:0]                        link_busy,
  input  logic [NUM_PORTS-1:0][1:0][ADDR_W-1:0]       rd_addr,
  input  logic [NUM_PORTS-1:0][1:0][NUM_PAIRS-1:0]    read_grant,
  input  logic [NUM_PAIRS-1:0]                        read_en,
  input  logic [NUM_PAIRS-1:0]                        read_half,
  output logic [NUM_PAIRS-1:0]                        write_en,
  output logic [NUM_PAIRS-1:0]                        write_half,
  output logic [NUM_PAIRS-1:0][ROW_W-1:0]             write_row,
  output logic [NUM_PAIRS-1:0][2:0]                   write_port,
  output logic [NUM_PAIRS-1:0]                        write_link,
  output logic [NUM_PORTS-1:0]                        matched,       // the ingress holds a pair before the late cancels
  output logic [NUM_PORTS-1:0][2:0]                   write_pair,
  output logic [NUM_PORTS-1:0]                        pop,
  output logic [NUM_BANKS-1:0]                        taken
);

  localparam int SLOT_W = 3;

  function automatic logic bank_held(input logic [NUM_BANKS-1:0] valid, input int bank);
    return (bank < NUM_BANKS) ? valid[bank] : 1'b0;
  endfunction

  function automatic logic [ROW_W-1:0] bank_row(input logic [NUM_BANKS-1:0][ROW_W-1:0] rows, input int bank);
    return (bank < NUM_BANKS) ? rows[bank] : '0;
  endfunction

  function automatic logic [2:0] distance(input int port, input logic [2:0] origin);
    return (3'(port) >= origin) ? 3'(port) - origin : 3'(port + NUM_PORTS) - origin;
  endfunction

  // PAIR STATE
  // The match uses registers only. A pair whose single held bank turns out to be read loses its
  // write through the cancel below.
  logic [NUM_PAIRS-1:0] eligible;
  logic [NUM_PAIRS-1:0] idle_half;

  always_comb begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      eligible[pair] = held_valid[2 * pair] || bank_held(held_valid, 2 * pair + 1);
      idle_half[pair] = !held_valid[2 * pair] || (bank_held(held_valid, 2 * pair + 1) && prefer_high[pair]);
    end
  end

  // PAIR SLOTS
  // Pairs whose link port is free come first, each group in rank order, so that cells writing a
  // link entry find one if any is left.
  logic [NUM_PAIRS-1:0][NUM_PAIRS-1:0] ranked_before;
  logic [NUM_PAIRS-1:0][SLOT_W-1:0]    pair_slot;
  logic [SLOT_W-1:0]                   link_free_count;

  always_comb begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      for (int other = 0; other < NUM_PAIRS; other++) begin
        ranked_before[other][pair] = 1'b0;
        for (int slot = 0; slot < NUM_PAIRS; slot++) begin
          for (int later = slot + 1; later < NUM_PAIRS; later++) begin
            if (pair_order[slot] == 3'(other) && pair_order[later] == 3'(pair))
              ranked_before[other][pair] = 1'b1;
          end
        end
      end
    end

    link_free_count = '0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      link_free_count = link_free_count + SLOT_W'(eligible[pair] && !link_busy[pair]);
    end

    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      pair_slot[pair] = link_busy[pair] ? link_free_count : '0;
      for (int other = 0; other < NUM_PAIRS; other++) begin
        if (ranked_before[other][pair] && eligible[other] && link_busy[other] == link_busy[pair])
          pair_slot[pair] = pair_slot[pair] + SLOT_W'(1);
      end
    end
  end

  // INGRESS SLOTS
  // Link-writing cells come first, each group in the rotating order.
  logic [NUM_PORTS-1:0][SLOT_W-1:0] port_slot;
  logic [SLOT_W-1:0]                link_want_count;

  always_comb begin
    link_want_count = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      link_want_count = link_want_count + SLOT_W'(cell_want[port] && cell_link[port]);
    end

    for (int port = 0; port < NUM_PORTS; port++) begin
      port_slot[port] = cell_link[port] ? '0 : link_want_count;
      for (int other = 0; other < NUM_PORTS; other++) begin
        if (other != port && cell_want[other] && cell_link[other] == cell_link[port]
            && distance(other, rotation) < distance(port, rotation))
          port_slot[port] = port_slot[port] + SLOT_W'(1);
      end
    end
  end

  // MATCH
  logic [NUM_PORTS-1:0][NUM_PAIRS-1:0] assigned;
  logic [NUM_PAIRS-1:0]                pair_matched;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        assigned[port][pair] = cell_want[port] && eligible[pair] && port_slot[port] == pair_slot[pair]
                               && !(cell_link[port] && link_busy[pair]);
      end
    end

    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      pair_matched[pair] = 1'b0;
      write_port[pair] = '0;
      write_link[pair] = 1'b0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (assigned[port][pair]) begin
          pair_matched[pair] = 1'b1;
          write_port[pair] = write_port[pair] | 3'(port);
          write_link[pair] = write_link[pair] | cell_link[port];
        end
      end
    end
  end

  // READ OUTCOME
  // Each request is checked against the other bank of its pair ahead of the grant. The other bank
  // must hold a row, and for a link-writing cell that row must differ from the read row, because
  // the two would share one word of the link memory.
  logic [NUM_PORTS-1:0][1:0] other_held;
  logic [NUM_PORTS-1:0][1:0] other_same_row;
  logic [NUM_PAIRS-1:0]      cancel;

  always_comb begin
    for (int egress = 0; egress < NUM_PORTS; egress++) begin
      for (int candidate = 0; candidate < 2; candidate++) begin
        logic [ADDR_W-1:0] addr;
        addr = rd_addr[egress][candidate];
        other_held[egress][candidate] = 1'b0;
        other_same_row[egress][candidate] = 1'b0;
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          if (addr[ADDR_W-1:ROW_W+1] == 3'(bank / 2) && addr[ROW_W] != 1'(bank % 2)) begin
            other_held[egress][candidate] = held_valid[bank];
            other_same_row[egress][candidate] = held_row[bank] == addr[ROW_W-1:0];
          end
        end
      end
    end

    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      cancel[pair] = 1'b0;
      for (int egress = 0; egress < NUM_PORTS; egress++) begin
        for (int candidate = 0; candidate < 2; candidate++) begin
          if (read_grant[egress][candidate][pair]
              && (!other_held[egress][candidate] || (write_link[pair] && other_same_row[egress][candidate])))
            cancel[pair] = 1'b1;
        end
      end
    end
  end

  // WRITES
  logic [NUM_PAIRS-1:0] pair_port_ok;

  always_comb begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      pair_port_ok[pair] = 1'b0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (assigned[port][pair])
          pair_port_ok[pair] = pair_port_ok[pair] | port_ok[port];
      end
      write_en[pair] = pair_matched[pair] && !cancel[pair] && pair_port_ok[pair];
      write_half[pair] = read_en[pair] ? !read_half[pair] : idle_half[pair];
      write_row[pair] = write_half[pair] ? bank_row(held_row, 2 * pair + 1) : held_row[2 * pair];
    end

    for (int port = 0; port < NUM_PORTS; port++) begin
      matched[port] = |assigned[port];
      pop[port] = |(assigned[port] & ~cancel) && port_ok[port];
      write_pair[port] = '0;
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        if (assigned[port][pair])
          write_pair[port] = write_pair[port] | 3'(pair);
      end
    end

    taken = '0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      if (write_en[pair])
        taken[2 * pair + ((2 * pair + 1 < NUM_BANKS) ? int'(write_half[pair]) : 0)] = 1'b1;
    end
  end

endmodule
