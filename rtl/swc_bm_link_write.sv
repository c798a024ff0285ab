// Link-memory writes: own entries of the cells written now and the pending late next of each ingress.
module swc_bm_link_write
  import swc_pkg::*;
#(
  parameter int NUM_PAIRS = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_q,          // registered reset of the buffer manager, active low
  input  logic [2:0]                           rotation,
  input  logic [NUM_PORTS-1:0]                 next_valid,     // the ingress writes a cell that has a predecessor
  input  logic [NUM_PORTS-1:0][ADDR_W-1:0]     next_cell,      // predecessor
  input  logic [NUM_PORTS-1:0][2:0]            next_pair,      // pair of the cell written this cycle
  input  logic [NUM_PAIRS-1:0][ADDR_W-1:0]     written_addr,   // cell written in each pair in the previous cycle
  input  logic [NUM_PAIRS-1:0]                 own_en,
  input  logic [NUM_PAIRS-1:0]                 own_half,
  input  logic [NUM_PAIRS-1:0][ROW_W-1:0]      own_row,
  input  logic [NUM_PAIRS-1:0][LINK_W-1:0]     own_data,
  input  logic [NUM_PAIRS-1:0][LINK_W-1:0]     own_mask,
  input  logic [NUM_PORTS-1:0][1:0][ADDR_W-1:0]      rd_addr,
  input  logic [NUM_PORTS-1:0][1:0][NUM_PAIRS-1:0]   read_grant,
  output logic [NUM_PAIRS-1:0]                 link_busy,      // a pending late next holds the pair's link port
  output logic [NUM_PAIRS-1:0]                 block_en,       // registered: reads of block_row lose in this pair
  output logic [NUM_PAIRS-1:0][ROW_W-1:0]      block_row,
  output logic [NUM_PORTS-1:0]                 pending_stall,  // the pending late next may not go this cycle
  output logic [NUM_PORTS-1:0]                 pending_clear,  // late: the ingress may write a cell
  output logic [NUM_PAIRS-1:0]                 lw_en,
  output logic [NUM_PAIRS-1:0]                 lw_half,
  output logic [NUM_PAIRS-1:0][ROW_W-1:0]      lw_row,
  output logic [NUM_PAIRS-1:0][LINK_W-1:0]     lw_data,
  output logic [NUM_PAIRS-1:0][LINK_W-1:0]     lw_mask,
  output logic [NUM_PAIRS-1:0]                 next_written,   // registered: a next field was written in the previous cycle
  output logic [NUM_PAIRS-1:0][ADDR_W-1:0]     next_written_cell,
  output logic [NUM_PAIRS-1:0][ADDR_W-1:0]     next_written_addr
);

  localparam logic [LINK_W-1:0] NEXT_MASK = LINK_W'({ADDR_W{1'b1}});

  logic rst;
  assign rst = !rst_q;

  function automatic logic [2:0] distance(input int port, input logic [2:0] origin);
    return (3'(port) >= origin) ? 3'(port) - origin : 3'(port + NUM_PORTS) - origin;
  endfunction

  // STATE
  // Two late-next slots per ingress, in no order.
  logic [NUM_PORTS-1:0][1:0]             pending_q;
  logic [NUM_PORTS-1:0][1:0][ADDR_W-1:0] pending_cell_q;
  logic [NUM_PORTS-1:0][1:0][ADDR_W-1:0] pending_addr_q;
  logic [NUM_PORTS-1:0][1:0][2:0]        pending_pair_q;
  logic [NUM_PORTS-1:0][1:0]             pending_fresh_q;    // the address is still in written_addr
  logic [NUM_PAIRS-1:0]                  next_written_q;
  logic [NUM_PAIRS-1:0][ADDR_W-1:0]      next_written_cell_q;
  logic [NUM_PAIRS-1:0][ADDR_W-1:0]      next_written_addr_q;
  logic [NUM_PORTS-1:0][1:0][2:0]        age_q;
  logic [NUM_PORTS-1:0]                  older_q;            // slot loaded first while both wait
  logic [NUM_PAIRS-1:0]                  priority_q;
  logic [NUM_PAIRS-1:0][2:0]             priority_port_q;
  logic [NUM_PAIRS-1:0]                  priority_slot_q;
  logic [NUM_PAIRS-1:0][ROW_W-1:0]       priority_row_q;

  // PENDING ADDRESSES
  // A late next takes only the pair of its cell in the write cycle. The bank and row come from
  // written_addr in the next cycle, which is also when the slot is first scheduled.
  logic [NUM_PORTS-1:0][1:0][ADDR_W-1:0] pending_addr;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int slot = 0; slot < 2; slot++) begin
        pending_addr[port][slot] = pending_addr_q[port][slot];
        for (int pair = 0; pair < NUM_PAIRS; pair++) begin
          if (pending_fresh_q[port][slot] && pending_pair_q[port][slot] == 3'(pair))
            pending_addr[port][slot] = written_addr[pair];
        end
      end
    end
  end

  // AGED LATE NEXTS
  // A read that repeats every cycle would hold a late next of the same row off for good, so a late
  // next that has waited AGE_LIMIT cycles takes its row from the reads for one cycle. One aged slot
  // per pair is picked from registers, older slot of the ingress first, then in rotating order, and
  // holds the row in the next cycle.
  // Bound: a late next is written at most 17 cycles after it enters its slot.
  localparam logic [2:0] AGE_LIMIT = 3'd4;

  function automatic logic [3:0] order(input int port, input logic slot, input logic [2:0] origin);
    return {distance(port, origin), slot};
  endfunction

  logic [NUM_PORTS-1:0][1:0]        aged;
  logic [NUM_PORTS-1:0][1:0]        forced;
  logic [NUM_PAIRS-1:0]             priority_live;
  logic [NUM_PAIRS-1:0]             candidate_found;
  logic [NUM_PAIRS-1:0][2:0]        candidate_port;
  logic [NUM_PAIRS-1:0]             candidate_slot;
  logic [NUM_PAIRS-1:0][ROW_W-1:0]  candidate_row;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int slot = 0; slot < 2; slot++) begin
        aged[port][slot] = pending_q[port][slot] && age_q[port][slot] == AGE_LIMIT;
      end
    end

    forced = '0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      priority_live[pair] = 1'b0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (priority_q[pair] && priority_port_q[pair] == 3'(port) && priority_slot_q[pair] == 1'(slot)
              && aged[port][slot]) begin
            priority_live[pair] = 1'b1;
            forced[port][slot] = 1'b1;
          end
        end
      end
      block_en[pair] = priority_live[pair];
      block_row[pair] = priority_row_q[pair];
    end

    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      logic [3:0] best;
      candidate_found[pair] = 1'b0;
      candidate_port[pair] = '0;
      candidate_slot[pair] = 1'b0;
      candidate_row[pair] = '0;
      best = '1;
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int slot = 0; slot < 2; slot++) begin
          logic [3:0] rank;
          rank = {distance(port, rotation), 1'(slot) != older_q[port]};
          if (aged[port][slot] && !forced[port][slot]
              && pending_cell_q[port][slot][ADDR_W-1:ROW_W+1] == 3'(pair)
              && (!candidate_found[pair] || rank < best)) begin
            candidate_found[pair] = 1'b1;
            candidate_port[pair] = 3'(port);
            candidate_slot[pair] = 1'(slot);
            candidate_row[pair] = pending_cell_q[port][slot][ROW_W-1:0];
            best = rank;
          end
        end
      end
    end
  end

  // SCHEDULE
  // Every late next waits at least one cycle in a slot. One per pair is scheduled from registers
  // alone and holds the pair's link port ahead of the cells of the cycle. An aged slot that holds
  // its row goes ahead of the others in its pair.
  logic [NUM_PORTS-1:0][1:0]        scheduled;
  logic [NUM_PAIRS-1:0]             slot_half;
  logic [NUM_PAIRS-1:0][ROW_W-1:0]  slot_row;
  logic [NUM_PAIRS-1:0][ADDR_W-1:0] slot_addr;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int slot = 0; slot < 2; slot++) begin
        logic [2:0] own_pair;
        own_pair = pending_cell_q[port][slot][ADDR_W-1:ROW_W+1];
        scheduled[port][slot] = pending_q[port][slot];
        for (int other = 0; other < NUM_PORTS; other++) begin
          for (int other_slot = 0; other_slot < 2; other_slot++) begin
            if ((other != port || other_slot != slot) && pending_q[other][other_slot]
                && pending_cell_q[other][other_slot][ADDR_W-1:ROW_W+1] == own_pair
                && order(other, 1'(other_slot), rotation) < order(port, 1'(slot), rotation))
              scheduled[port][slot] = 1'b0;
          end
        end
        for (int pair = 0; pair < NUM_PAIRS; pair++) begin
          if (own_pair == 3'(pair) && priority_live[pair])
            scheduled[port][slot] = forced[port][slot];
        end
      end
      pending_stall[port] = &pending_q[port] && !(|scheduled[port]);
    end

    link_busy = '0;
    slot_half = '0;
    slot_row = '0;
    slot_addr = '0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (scheduled[port][slot] && pending_cell_q[port][slot][ADDR_W-1:ROW_W+1] == 3'(pair)) begin
            link_busy[pair] = 1'b1;
            slot_half[pair] = slot_half[pair] | pending_cell_q[port][slot][ROW_W];
            slot_row[pair] = slot_row[pair] | pending_cell_q[port][slot][ROW_W-1:0];
            slot_addr[pair] = slot_addr[pair] | pending_addr[port][slot];
          end
        end
      end
    end
  end

  // SAME-ROW HAZARD
  // A scheduled late next whose row the pair reads now is dropped for this cycle and retried.
  // Every request is compared with its pair's scheduled row ahead of the grant.
  logic [NUM_PORTS-1:0][1:0] row_hit;
  logic [NUM_PAIRS-1:0]      hazard;
  logic [NUM_PAIRS-1:0]      slot_go;
  logic [NUM_PORTS-1:0][1:0] going;

  always_comb begin
    for (int egress = 0; egress < NUM_PORTS; egress++) begin
      for (int candidate = 0; candidate < 2; candidate++) begin
        row_hit[egress][candidate] = 1'b0;
        for (int pair = 0; pair < NUM_PAIRS; pair++) begin
          if (rd_addr[egress][candidate][ADDR_W-1:ROW_W+1] == 3'(pair))
            row_hit[egress][candidate] = rd_addr[egress][candidate][ROW_W-1:0] == slot_row[pair];
        end
      end
    end

    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      hazard[pair] = 1'b0;
      for (int egress = 0; egress < NUM_PORTS; egress++) begin
        for (int candidate = 0; candidate < 2; candidate++) begin
          if (read_grant[egress][candidate][pair] && row_hit[egress][candidate])
            hazard[pair] = 1'b1;
        end
      end
      slot_go[pair] = link_busy[pair] && !hazard[pair];
    end

    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int slot = 0; slot < 2; slot++) begin
        going[port][slot] = 1'b0;
        for (int pair = 0; pair < NUM_PAIRS; pair++) begin
          if (scheduled[port][slot] && pending_cell_q[port][slot][ADDR_W-1:ROW_W+1] == 3'(pair))
            going[port][slot] = !hazard[pair];
        end
      end
      pending_clear[port] = !(&pending_q[port]) || (|going[port]);
    end
  end

  // PAIR PORTS
  // The cell match keeps link-writing cells off busy pairs, so the port select needs no late term.
  always_comb begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      if (link_busy[pair]) begin
        lw_en[pair] = slot_go[pair];
        lw_half[pair] = slot_half[pair];
        lw_row[pair] = slot_row[pair];
        lw_data[pair] = LINK_W'(slot_addr[pair]);
        lw_mask[pair] = NEXT_MASK;
      end else begin
        lw_en[pair] = own_en[pair];
        lw_half[pair] = own_half[pair];
        lw_row[pair] = own_row[pair];
        lw_data[pair] = own_data[pair];
        lw_mask[pair] = own_mask[pair];
      end
    end
  end

  // BROADCAST
  // Registered, so the egresses see a next one cycle after its link write. A read and a link write
  // of one row never share a cycle, so the next_valid lookup with rd_valid already covers every
  // link write up to the grant and the broadcast covers the rest.
  always_ff @(posedge clk) begin
    if (rst) begin
      next_written_q <= '0;
    end else begin
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        next_written_q[pair] <= slot_go[pair] || (own_en[pair] && own_mask[pair][LINK_NEXT_LSB]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      next_written_cell_q[pair] <= link_busy[pair] ? {3'(pair), slot_half[pair], slot_row[pair]}
                                                   : {3'(pair), own_half[pair], own_row[pair]};
      next_written_addr_q[pair] <= link_busy[pair] ? slot_addr[pair] : own_data[pair][ADDR_W-1:0];
    end
  end

  assign next_written = next_written_q;
  assign next_written_cell = next_written_cell_q;
  assign next_written_addr = next_written_addr_q;

  // PENDING SLOTS
  // An ingress writes a cell only when one of its slots is empty or empties now, so a new late next
  // always finds room. It takes slot 0 when that one is free at the edge.
  logic [NUM_PORTS-1:0] into_first;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      into_first[port] = !pending_q[port][0] || going[port][0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
      pending_fresh_q <= '0;
      priority_q <= '0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int slot = 0; slot < 2; slot++) begin
          pending_fresh_q[port][slot] <= next_valid[port] && into_first[port] == (slot == 0);
          if (next_valid[port] && into_first[port] == (slot == 0))
            pending_q[port][slot] <= 1'b1;
          else if (going[port][slot])
            pending_q[port][slot] <= 1'b0;
        end
      end
      priority_q <= candidate_found;
    end
  end

  always_ff @(posedge clk) begin
    pending_addr_q <= pending_addr;
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (next_valid[port] && into_first[port] == (slot == 0)) begin
          pending_cell_q[port][slot] <= next_cell[port];
          pending_pair_q[port][slot] <= next_pair[port];
          age_q[port][slot] <= '0;
        end else if (age_q[port][slot] != AGE_LIMIT) begin
          age_q[port][slot] <= age_q[port][slot] + 3'd1;
        end
      end
      if (next_valid[port])
        older_q[port] <= (pending_q[port][into_first[port]] && !going[port][into_first[port]]) ? into_first[port] : !into_first[port];
    end
    priority_port_q <= candidate_port;
    priority_slot_q <= candidate_slot;
    priority_row_q <= candidate_row;
  end

endmodule
