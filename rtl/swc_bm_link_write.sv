// Link entries: predecessor of every cell written, link slots, successor hand-off and the link-write broadcast.
module swc_bm_link_write
  import swc_pkg::*;
#(
  parameter int NUM_PAIRS = 4,
  parameter int NUM_BANKS = 2 * NUM_PAIRS
) (
  input  logic                                  clk,
  input  logic                                  rst_q,          // registered reset of the buffer manager, active low
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]   ahead,          // [a][b]: ingress a comes before ingress b this cycle

  input  logic [NUM_PORTS-1:0]                  cell_valid,
  input  logic [NUM_PORTS-1:0]                  cell_first,
  input  logic [NUM_PORTS-1:0]                  cell_last,
  input  logic [NUM_PORTS-1:0][CELLS_W-1:0]     cell_cells,
  input  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]  cell_queue,     // one-hot
  input  logic [NUM_PORTS-1:0][INFO_W-1:0]      cell_info,      // info of the head cell for the entry that names it
  output logic [NUM_PORTS-1:0]                  cell_wait,      // the predecessor is at the head of another FIFO
  output logic [NUM_PORTS-1:0]                  cell_own,       // the head cell writes its own entry
  output logic [NUM_PORTS-1:0]                  cell_announce,  // the head cell has no predecessor
  output logic [NUM_PORTS-1:0][2:0]             cell_avoid,     // pair of the previous cell of the TLP
  output logic [NUM_PORTS-1:0]                  cell_avoid_valid,

  input  logic [NUM_PORTS-1:0]                  pop,            // late: the head cell is written
  input  logic [NUM_PORTS-1:0]                  first_pick,     // the first cell of its queue that may be written now
  input  logic [NUM_PORTS-1:0][2:0]             write_pair,     // pair matched to each head cell
  input  logic [NUM_PAIRS-1:0][ADDR_W-1:0]      written_addr,   // cell written in each pair in the previous cycle
  input  logic [NUM_PAIRS-1:0]                  write_en,       // the pair takes a cell, now or deferred
  input  logic [NUM_PAIRS-1:0]                  write_half,     // late: bank and row of the cell
  input  logic [NUM_PAIRS-1:0][ROW_W-1:0]       write_row,
  input  logic [NUM_PAIRS-1:0]                  own_half,       // bank and row of an own entry written now
  input  logic [NUM_PAIRS-1:0][ROW_W-1:0]       own_row,
  input  logic [NUM_PAIRS-1:0][NUM_PORTS-1:0]   write_select,   // ingress of each pair's cell, decoded
  input  logic [NUM_PAIRS-1:0]                  link_hold,      // an own entry of the previous cycle is written now
  input  logic [NUM_PAIRS-1:0]                  link_hold_half,
  input  logic [NUM_PAIRS-1:0][ROW_W-1:0]       link_hold_row,

  input  logic [NUM_PORTS*3-1:0]                read_granted,   // late: read grants and what they read
  input  logic [NUM_PORTS*3-1:0]                read_need,
  input  logic [NUM_PORTS*3-1:0][BANK_W-1:0]    read_bank,
  input  logic [NUM_PORTS*3-1:0][ROW_W-1:0]     read_row,

  output logic [NUM_PAIRS-1:0]                  link_busy,      // a slot holds the pair's link write port
  output logic [NUM_PAIRS-1:0]                  link_block,     // an aged slot holds the pair's link read port
  output logic [NUM_PORTS-1:0]                  pending_stall,  // both slots full at the start of the cycle

  output logic [NUM_PAIRS-1:0]                  lw_en,
  output logic [NUM_PAIRS-1:0]                  lw_half,
  output logic [NUM_PAIRS-1:0][ROW_W-1:0]       lw_row,
  output logic [NUM_PAIRS-1:0][LINK_W-1:0]      lw_data,
  input  logic [NUM_BANKS-1:0][ROW_W-1:0]       held_row,       // free row that a cell write takes in each bank
  output logic [NUM_BANKS-1:0]                  entry_set,      // entries marked in the map, by bank
  output logic [NUM_BANKS-1:0][ROW_W-1:0]       entry_row_set,
  output logic [NUM_PAIRS-1:0][ADDR_W-1:0]      slot_lookup,    // cell named by each pair's slot, for the map
  input  logic [NUM_PAIRS-1:0]                  slot_lookup_written,
  output logic [NUM_PORTS-1:0][ADDR_W-1:0]      own_lookup,     // cell named by each head cell's own entry
  input  logic [NUM_PORTS-1:0]                  own_lookup_written,

  output logic [NUM_PAIRS-1:0]                  bc_valid,       // registered broadcast of the link writes
  output logic [NUM_PAIRS-1:0][ADDR_W-1:0]      bc_cell,
  output logic [NUM_PAIRS-1:0][ADDR_W-1:0]      bc_next,
  output logic [NUM_PAIRS-1:0][INFO_W-1:0]      bc_info,
  output logic [NUM_PAIRS-1:0]                  bc_named_written
);

  localparam int REQS = NUM_PORTS * 3;

  // Held cell references
  localparam logic [1:0] KIND_NONE = 2'd0;   // the queue had fewer cells since reset
  localparam logic [1:0] KIND_ADDR = 2'd1;   // a written cell
  localparam logic [1:0] KIND_OPEN = 2'd2;   // an unwritten last or second-to-last cell of an open TLP

  logic rst;
  assign rst = !rst_q;

  function automatic logic [ADDR_W-1:0] resolve(input logic fresh, input logic [2:0] pair, input logic [ADDR_W-1:0] held,
                                                input logic [NUM_PAIRS-1:0][ADDR_W-1:0] written);
    logic [ADDR_W-1:0] addr;
    addr = held;
    for (int index = 0; index < NUM_PAIRS; index++) begin
      if (fresh && pair == 3'(index))
        addr = written[index];
    end
    return addr;
  endfunction

  // STATE
  // A reference to a cell held across cycles. A cell written in the current cycle is known by its
  // pair and a fresh flag, and its bank and row are copied from written_addr in the next cycle.
  // An open reference names the second-to-last (tail 0) or last (tail 1) cell of the TLP that an
  // ingress has begun, and turns into the cell's address in the cycle that the cell is written.
  logic [NUM_QUEUES-1:0][1:0][1:0]        queue_kind_q;     // [1]: last cell of the queue, [0]: the one before
  logic [NUM_QUEUES-1:0][1:0][ADDR_W-1:0] queue_addr_q;
  logic [NUM_QUEUES-1:0][1:0]             queue_fresh_q;
  logic [NUM_QUEUES-1:0][1:0][2:0]        queue_pair_q;
  logic [NUM_QUEUES-1:0][1:0][2:0]        queue_port_q;
  logic [NUM_QUEUES-1:0][1:0]             queue_tail_q;

  logic [NUM_PORTS-1:0][1:0]              pred_kind_q;      // predecessor of the ingress's next cell of its TLP
  logic [NUM_PORTS-1:0][ADDR_W-1:0]       pred_addr_q;
  logic [NUM_PORTS-1:0]                   pred_fresh_q;
  logic [NUM_PORTS-1:0][2:0]              pred_pair_q;
  logic [NUM_PORTS-1:0][2:0]              pred_port_q;
  logic [NUM_PORTS-1:0]                   pred_tail_q;
  logic [NUM_PORTS-1:0][ADDR_W-1:0]       last_addr_q;      // last cell written by the ingress
  logic [NUM_PORTS-1:0]                   last_fresh_q;
  logic [NUM_PORTS-1:0][2:0]              last_pair_q;
  logic [NUM_PORTS-1:0][CELLS_W-1:0]      remaining_q;      // cells of the open TLP not yet written

  logic [NUM_PORTS-1:0][1:0]              succ_q;           // entries owed by the open TLP's tail cells
  logic [NUM_PORTS-1:0][1:0][ADDR_W-1:0]  succ_addr_q;
  logic [NUM_PORTS-1:0][1:0]              succ_fresh_q;
  logic [NUM_PORTS-1:0][1:0][2:0]         succ_pair_q;
  logic [NUM_PORTS-1:0][1:0][INFO_W-1:0]  succ_info_q;

  logic [NUM_PORTS-1:0][1:0]              slot_q;           // two link slots per ingress, in no order
  logic [NUM_PORTS-1:0][1:0][ADDR_W-1:0]  slot_cell_q;      // cell whose entry is written
  logic [NUM_PORTS-1:0][1:0][NUM_PAIRS-1:0] slot_home_q;    // its pair, one-hot
  logic [NUM_PORTS-1:0][1:0][ADDR_W-1:0]  slot_named_q;     // cell that the entry names
  logic [NUM_PORTS-1:0][1:0]              slot_fresh_q;
  logic [NUM_PORTS-1:0][1:0][2:0]         slot_pair_q;
  logic [NUM_PORTS-1:0][1:0][INFO_W-1:0]  slot_info_q;
  logic [NUM_PORTS-1:0][1:0][2:0]         age_q;
  logic [NUM_PORTS-1:0]                   older_q;          // slot loaded first while both wait
  logic [NUM_PAIRS-1:0]                   priority_q;
  logic [NUM_PAIRS-1:0][2:0]              priority_port_q;
  logic [NUM_PAIRS-1:0]                   priority_slot_q;

  // HEAD CELLS
  // The position of a head cell in its TLP decides whether an open reference names it.
  logic [NUM_PORTS-1:0] head_tail0;
  logic [NUM_PORTS-1:0] head_tail1;
  logic [NUM_PORTS-1:0] write_tail0;
  logic [NUM_PORTS-1:0] write_tail1;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      head_tail0[port] = cell_valid[port] && !cell_first[port] && remaining_q[port] == CELLS_W'(2);
      head_tail1[port] = cell_valid[port] && !cell_first[port] && cell_last[port];
      write_tail0[port] = pop[port] && head_tail0[port];
      write_tail1[port] = pop[port] && head_tail1[port];
    end
  end

  // PREDECESSOR OF EACH HEAD CELL
  // A first cell follows the queue's second-to-last cell, any other cell the cell two before it in
  // its TLP, which pred holds. An open predecessor at the head of its own FIFO makes the cell wait,
  // so that the choice between slot and hand-off is made from registers.
  logic [NUM_PORTS-1:0][1:0]        head_kind;
  logic [NUM_PORTS-1:0][ADDR_W-1:0] head_pred;
  logic [NUM_PORTS-1:0][2:0]        head_port;
  logic [NUM_PORTS-1:0]             head_tail;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      head_kind[port] = pred_kind_q[port];
      head_pred[port] = resolve(pred_fresh_q[port], pred_pair_q[port], pred_addr_q[port], written_addr);
      head_port[port] = pred_port_q[port];
      head_tail[port] = pred_tail_q[port];
      if (cell_first[port]) begin
        head_kind[port] = '0;
        head_pred[port] = '0;
        head_port[port] = '0;
        head_tail[port] = 1'b0;
        for (int queue = 0; queue < NUM_QUEUES; queue++) begin
          if (cell_queue[port][queue]) begin
            head_kind[port] = queue_kind_q[queue][0];
            head_pred[port] = resolve(queue_fresh_q[queue][0], queue_pair_q[queue][0], queue_addr_q[queue][0], written_addr);
            head_port[port] = queue_port_q[queue][0];
            head_tail[port] = queue_tail_q[queue][0];
          end
        end
      end

      cell_wait[port] = 1'b0;
      for (int owner = 0; owner < NUM_PORTS; owner++) begin
        if (head_kind[port] == KIND_OPEN && head_port[port] == 3'(owner))
          cell_wait[port] = head_tail[port] ? head_tail1[owner] : head_tail0[owner];
      end
      cell_announce[port] = head_kind[port] == KIND_NONE;
      cell_own[port] = (head_tail0[port] && succ_q[port][0]) || (head_tail1[port] && succ_q[port][1]);
      cell_avoid[port] = last_pair_q[port];
      cell_avoid_valid[port] = !cell_first[port];
    end
  end

  // REFERENCES IN THE NEXT CYCLE
  // Every held reference is completed if fresh, and turns into a fresh address when the open cell
  // that it names is written now. A reference copied in this cycle passes through the same step.
  logic [NUM_QUEUES-1:0][1:0][1:0]        queue_kind;
  logic [NUM_QUEUES-1:0][1:0][ADDR_W-1:0] queue_addr;
  logic [NUM_QUEUES-1:0][1:0]             queue_fresh;
  logic [NUM_QUEUES-1:0][1:0][2:0]        queue_pair;
  logic [NUM_PORTS-1:0][1:0]              pred_kind;
  logic [NUM_PORTS-1:0][ADDR_W-1:0]       pred_addr;
  logic [NUM_PORTS-1:0]                   pred_fresh;
  logic [NUM_PORTS-1:0][2:0]              pred_pair;

  always_comb begin
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      for (int k = 0; k < 2; k++) begin
        queue_kind[queue][k] = queue_kind_q[queue][k];
        queue_addr[queue][k] = resolve(queue_fresh_q[queue][k], queue_pair_q[queue][k], queue_addr_q[queue][k], written_addr);
        queue_fresh[queue][k] = 1'b0;
        queue_pair[queue][k] = queue_pair_q[queue][k];
        for (int owner = 0; owner < NUM_PORTS; owner++) begin
          if (queue_kind_q[queue][k] == KIND_OPEN && queue_port_q[queue][k] == 3'(owner)
              && (queue_tail_q[queue][k] ? write_tail1[owner] : write_tail0[owner])) begin
            queue_kind[queue][k] = KIND_ADDR;
            queue_fresh[queue][k] = 1'b1;
            queue_pair[queue][k] = write_pair[owner];
          end
        end
      end
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      pred_kind[port] = pred_kind_q[port];
      pred_addr[port] = resolve(pred_fresh_q[port], pred_pair_q[port], pred_addr_q[port], written_addr);
      pred_fresh[port] = 1'b0;
      pred_pair[port] = pred_pair_q[port];
      for (int owner = 0; owner < NUM_PORTS; owner++) begin
        if (pred_kind_q[port] == KIND_OPEN && pred_port_q[port] == 3'(owner)
            && (pred_tail_q[port] ? write_tail1[owner] : write_tail0[owner])) begin
          pred_kind[port] = KIND_ADDR;
          pred_fresh[port] = 1'b1;
          pred_pair[port] = write_pair[owner];
        end
      end
    end
  end

  // QUEUE AND INGRESS UPDATES
  // At most one first cell per queue is written in a cycle. A first cell takes the queue's last two
  // cells as the predecessors of its cells 0 and 1, and leaves its own TLP's last two cells behind.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_kind_q <= '0;
      queue_fresh_q <= '0;
      pred_kind_q <= '0;
      pred_fresh_q <= '0;
      last_fresh_q <= '0;
      remaining_q <= '0;
    end else begin
      for (int queue = 0; queue < NUM_QUEUES; queue++) begin
        logic first_here;
        logic [2:0] owner;
        logic [CELLS_W-1:0] cells;
        first_here = 1'b0;
        owner = '0;
        cells = '0;
        for (int port = 0; port < NUM_PORTS; port++) begin
          if (first_pick[port] && cell_queue[port][queue]) begin
            first_here = pop[port];
            owner = 3'(port);
            cells = cell_cells[port];
          end
        end
        queue_kind_q[queue] <= queue_kind[queue];
        queue_fresh_q[queue] <= queue_fresh[queue];
        queue_addr_q[queue] <= queue_addr[queue];
        queue_pair_q[queue] <= queue_pair[queue];
        if (first_here) begin
          // one cell: the old last cell moves down, the new cell is last
          if (cells == CELLS_W'(1)) begin
            queue_kind_q[queue][0] <= queue_kind[queue][1];
            queue_fresh_q[queue][0] <= queue_fresh[queue][1];
            queue_addr_q[queue][0] <= queue_addr[queue][1];
            queue_pair_q[queue][0] <= queue_pair[queue][1];
            queue_port_q[queue][0] <= queue_port_q[queue][1];
            queue_tail_q[queue][0] <= queue_tail_q[queue][1];
            queue_kind_q[queue][1] <= KIND_ADDR;
            queue_fresh_q[queue][1] <= 1'b1;
            queue_pair_q[queue][1] <= write_pair[owner];
          end else begin
            queue_kind_q[queue][0] <= (cells == CELLS_W'(2)) ? KIND_ADDR : KIND_OPEN;
            queue_fresh_q[queue][0] <= cells == CELLS_W'(2);
            queue_pair_q[queue][0] <= write_pair[owner];
            queue_port_q[queue][0] <= owner;
            queue_tail_q[queue][0] <= 1'b0;
            queue_kind_q[queue][1] <= KIND_OPEN;
            queue_fresh_q[queue][1] <= 1'b0;
            queue_port_q[queue][1] <= owner;
            queue_tail_q[queue][1] <= 1'b1;
          end
        end
      end

      for (int port = 0; port < NUM_PORTS; port++) begin
        pred_kind_q[port] <= pred_kind[port];
        pred_fresh_q[port] <= pred_fresh[port];
        last_fresh_q[port] <= pop[port];
        if (pop[port] && cell_first[port]) begin
          remaining_q[port] <= cell_cells[port] - CELLS_W'(1);
          for (int queue = 0; queue < NUM_QUEUES; queue++) begin
            if (cell_queue[port][queue]) begin
              pred_kind_q[port] <= queue_kind[queue][1];
              pred_fresh_q[port] <= queue_fresh[queue][1];
            end
          end
        end else if (pop[port]) begin
          remaining_q[port] <= remaining_q[port] - CELLS_W'(1);
          pred_kind_q[port] <= KIND_ADDR;
          pred_fresh_q[port] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      pred_addr_q[port] <= pred_addr[port];
      pred_pair_q[port] <= pred_pair[port];
      last_addr_q[port] <= resolve(last_fresh_q[port], last_pair_q[port], last_addr_q[port], written_addr);
      if (pop[port] && cell_first[port]) begin
        for (int queue = 0; queue < NUM_QUEUES; queue++) begin
          if (cell_queue[port][queue]) begin
            pred_addr_q[port] <= queue_addr[queue][1];
            pred_pair_q[port] <= queue_pair[queue][1];
            pred_port_q[port] <= queue_port_q[queue][1];
            pred_tail_q[port] <= queue_tail_q[queue][1];
          end
        end
      end else if (pop[port]) begin
        pred_addr_q[port] <= resolve(last_fresh_q[port], last_pair_q[port], last_addr_q[port], written_addr);
        pred_pair_q[port] <= last_pair_q[port];
      end
      if (pop[port])
        last_pair_q[port] <= write_pair[port];
    end
  end

  // SUCCESSOR HAND-OFF
  // A cell whose predecessor is an open cell of another ingress leaves its address and info with
  // that ingress, which writes them as the predecessor's own entry together with the cell. A first
  // cell that waits behind the picked first cell of its queue names the same predecessor, so only
  // a cell that may be written now is matched, and the late pop enters only as the set.
  logic [NUM_PORTS-1:0][1:0] succ_set;
  logic [NUM_PORTS-1:0][1:0][2:0] succ_from;

  always_comb begin
    for (int owner = 0; owner < NUM_PORTS; owner++) begin
      for (int k = 0; k < 2; k++) begin
        succ_set[owner][k] = 1'b0;
        succ_from[owner][k] = '0;
        for (int port = 0; port < NUM_PORTS; port++) begin
          if (cell_valid[port] && (first_pick[port] || !cell_first[port])
              && head_kind[port] == KIND_OPEN && head_port[port] == 3'(owner) && head_tail[port] == 1'(k)) begin
            succ_set[owner][k] = pop[port];
            succ_from[owner][k] = 3'(port);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      succ_q <= '0;
      succ_fresh_q <= '0;
    end else begin
      for (int owner = 0; owner < NUM_PORTS; owner++) begin
        for (int k = 0; k < 2; k++) begin
          logic used;
          used = (k == 0) ? write_tail0[owner] : write_tail1[owner];
          succ_q[owner][k] <= succ_set[owner][k] || (succ_q[owner][k] && !used);
          succ_fresh_q[owner][k] <= succ_set[owner][k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int owner = 0; owner < NUM_PORTS; owner++) begin
      for (int k = 0; k < 2; k++) begin
        succ_addr_q[owner][k] <= resolve(succ_fresh_q[owner][k], succ_pair_q[owner][k], succ_addr_q[owner][k], written_addr);
        if (succ_set[owner][k]) begin
          succ_pair_q[owner][k] <= write_pair[succ_from[owner][k]];
          succ_info_q[owner][k] <= cell_info[succ_from[owner][k]];
        end
      end
    end
  end

  // AGED SLOTS
  // A read that repeats every cycle would hold a slot of the same row off for good, so a slot that
  // has waited AGE_LIMIT cycles takes the pair's link read port from the reads for one cycle. One
  // aged slot per pair is picked from registers, older slot of the ingress first, then in rotating
  // order, and goes in the next cycle.
  localparam logic [2:0] AGE_LIMIT = 3'd4;

  logic [NUM_PORTS-1:0][1:0]        aged;
  logic [NUM_PORTS-1:0][1:0]        forced;
  logic [NUM_PAIRS-1:0]             priority_live;
  logic [NUM_PAIRS-1:0]             candidate_found;
  logic [NUM_PAIRS-1:0][2:0]        candidate_port;
  logic [NUM_PAIRS-1:0]             candidate_slot;
  logic [NUM_PAIRS-1:0][NUM_PORTS-1:0][1:0] candidate_best;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int slot = 0; slot < 2; slot++) begin
        aged[port][slot] = slot_q[port][slot] && age_q[port][slot] == AGE_LIMIT;
      end
    end

    forced = '0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      priority_live[pair] = priority_q[pair];
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (priority_q[pair] && priority_port_q[pair] == 3'(port) && priority_slot_q[pair] == 1'(slot))
            forced[port][slot] = 1'b1;
        end
      end
      link_block[pair] = priority_q[pair];
    end

    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      candidate_found[pair] = 1'b0;
      candidate_port[pair] = '0;
      candidate_slot[pair] = 1'b0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int slot = 0; slot < 2; slot++) begin
          logic best;
          best = aged[port][slot] && !forced[port][slot] && slot_home_q[port][slot][pair];
          for (int other = 0; other < NUM_PORTS; other++) begin
            for (int other_slot = 0; other_slot < 2; other_slot++) begin
              if ((other != port || other_slot != slot) && aged[other][other_slot] && !forced[other][other_slot]
                  && slot_home_q[other][other_slot][pair]
                  && (other == port ? 1'(other_slot) == older_q[port] : ahead[other][port]))
                best = 1'b0;
            end
          end
          candidate_best[pair][port][slot] = best;
          if (best) begin
            candidate_found[pair] = 1'b1;
            candidate_port[pair] = candidate_port[pair] | 3'(port);
            candidate_slot[pair] = candidate_slot[pair] | 1'(slot);
          end
        end
      end
    end
  end

  // SLOT SCHEDULE
  // A slot waits at least one cycle after its load. One slot per pair is scheduled from registers
  // alone, oldest slot of each ingress first and ingresses in rotating order, and holds the pair's
  // link write port ahead of the cells of the cycle. An aged slot that holds its pair goes first.
  logic [NUM_PORTS-1:0][1:0]        scheduled;
  logic [NUM_PORTS-1:0][1:0][ADDR_W-1:0] slot_named;
  logic [NUM_PAIRS-1:0]             slot_half;
  logic [NUM_PAIRS-1:0][ROW_W-1:0]  slot_row;
  logic [NUM_PAIRS-1:0][ADDR_W-1:0] slot_next;
  logic [NUM_PAIRS-1:0][INFO_W-1:0] slot_info;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_named[port][slot] = resolve(slot_fresh_q[port][slot], slot_pair_q[port][slot], slot_named_q[port][slot], written_addr);
        scheduled[port][slot] = slot_q[port][slot];
        for (int other = 0; other < NUM_PORTS; other++) begin
          for (int other_slot = 0; other_slot < 2; other_slot++) begin
            if ((other != port || other_slot != slot) && slot_q[other][other_slot]
                && |(slot_home_q[other][other_slot] & slot_home_q[port][slot])
                && (other == port ? 1'(other_slot) == older_q[port] : ahead[other][port]))
              scheduled[port][slot] = 1'b0;
          end
        end
        for (int pair = 0; pair < NUM_PAIRS; pair++) begin
          if (slot_home_q[port][slot][pair] && priority_live[pair])
            scheduled[port][slot] = forced[port][slot];
          if (slot_home_q[port][slot][pair] && link_hold[pair])
            scheduled[port][slot] = 1'b0;
        end
      end
      pending_stall[port] = &slot_q[port];
    end

    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      link_busy[pair] = 1'b0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (slot_q[port][slot] && slot_home_q[port][slot][pair])
            link_busy[pair] = !link_hold[pair];
        end
      end
    end
    slot_half = '0;
    slot_row = '0;
    slot_next = '0;
    slot_info = '0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (scheduled[port][slot] && slot_home_q[port][slot][pair]) begin
            slot_half[pair] = slot_half[pair] | slot_cell_q[port][slot][ROW_W];
            slot_row[pair] = slot_row[pair] | slot_cell_q[port][slot][ROW_W-1:0];
            slot_next[pair] = slot_next[pair] | slot_named[port][slot];
            slot_info[pair] = slot_info[pair] | slot_info_q[port][slot];
          end
        end
      end
    end
  end

  // SAME-ROW RULE
  // A link write whose row the pair's link memory reads now stays for another cycle, a slot in
  // its place and an own entry as a late one. Each request is compared with the row its pair may
  // write ahead of the grants.
  logic [REQS-1:0]           row_hit;
  logic [NUM_PAIRS-1:0]      hazard;
  logic [NUM_PAIRS-1:0]      slot_go;
  logic [NUM_PORTS-1:0][1:0] going;

  always_comb begin
    for (int i = 0; i < REQS; i++) begin
      row_hit[i] = 1'b0;
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        if (read_bank[i][BANK_W-1:1] == 3'(pair))
          row_hit[i] = read_row[i] == (link_busy[pair] ? slot_row[pair] : own_row[pair]);
      end
    end

    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      hazard[pair] = 1'b0;
      for (int i = 0; i < REQS; i++) begin
        if (read_granted[i] && read_need[i] && read_bank[i][BANK_W-1:1] == 3'(pair) && row_hit[i])
          hazard[pair] = 1'b1;
      end
      slot_go[pair] = link_busy[pair] && !hazard[pair];
    end

    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int slot = 0; slot < 2; slot++) begin
        going[port][slot] = 1'b0;
        for (int pair = 0; pair < NUM_PAIRS; pair++) begin
          if (scheduled[port][slot] && slot_home_q[port][slot][pair])
            going[port][slot] = !hazard[pair];
        end
      end
    end
  end

  // OWN ENTRIES
  // A cell that owes the entry of a successor writes it into its own pair with the cell. Placement
  // gives such a cell only a pair whose link port no slot holds. The named cell of each head is
  // looked up in the map ahead of the placement, and the pair only selects the result.
  logic [NUM_PAIRS-1:0]             own_en;
  logic [NUM_PAIRS-1:0][ADDR_W-1:0] own_next;
  logic [NUM_PAIRS-1:0][INFO_W-1:0] own_info;
  logic [NUM_PAIRS-1:0]             own_written;
  logic [NUM_PORTS-1:0]             own_beside;     // another pair's slot writes the entry of the named cell now

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      own_lookup[port] = resolve(succ_fresh_q[port][head_tail1[port]], succ_pair_q[port][head_tail1[port]],
                                succ_addr_q[port][head_tail1[port]], written_addr);
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      own_beside[port] = 1'b0;
      for (int other = 0; other < NUM_PAIRS; other++) begin
        if (link_busy[other] && {3'(other), slot_half[other], slot_row[other]} == own_lookup[port])
          own_beside[port] = 1'b1;
      end
    end
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      own_en[pair] = write_en[pair] && |(write_select[pair] & cell_own);
      own_next[pair] = '0;
      own_info[pair] = '0;
      own_written[pair] = 1'b0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        own_next[pair] = own_next[pair] | (own_lookup[port] & {ADDR_W{write_select[pair][port]}});
        own_info[pair] = own_info[pair] | (succ_info_q[port][head_tail1[port]] & {INFO_W{write_select[pair][port]}});
        own_written[pair] = own_written[pair] | (write_select[pair][port] && (own_lookup_written[port] || own_beside[port]));
      end
    end
  end

  // PAIR PORTS
  // An own entry is announced and marked in the map in the cycle that its cell is placed. It is
  // written at once into the bank chosen for it ahead of the grants. When its cell takes the other
  // bank, that write lands in a free row that the map does not mark, and the entry is written
  // again in the next cycle. It then takes the link write port, and its data are those of the cycle
  // before, which entry_data_q keeps.
  logic [NUM_PAIRS-1:0]             entry_en;
  logic [NUM_PAIRS-1:0]             entry_half;
  logic [NUM_PAIRS-1:0][ROW_W-1:0]  entry_row;
  logic [NUM_PAIRS-1:0][LINK_W-1:0] entry_data;
  logic [NUM_PAIRS-1:0][LINK_W-1:0] entry_data_q;
  logic [NUM_PAIRS-1:0][ADDR_W-1:0] named_cell;
  logic [NUM_PAIRS-1:0]             named_written;

  always_comb begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      if (link_busy[pair]) begin
        entry_en[pair] = slot_go[pair];
        entry_half[pair] = slot_half[pair];
        entry_row[pair] = slot_row[pair];
        entry_data[pair] = {slot_info[pair], slot_next[pair]};
        named_cell[pair] = slot_next[pair];
        named_written[pair] = slot_lookup_written[pair];
      end else begin
        entry_en[pair] = own_en[pair];
        entry_half[pair] = write_half[pair];
        entry_row[pair] = write_row[pair];
        entry_data[pair] = {own_info[pair], own_next[pair]};
        named_cell[pair] = own_next[pair];
        named_written[pair] = own_written[pair];
      end
      slot_lookup[pair] = slot_next[pair];

      if (link_hold[pair]) begin
        lw_en[pair] = 1'b1;
        lw_half[pair] = link_hold_half[pair];
        lw_row[pair] = link_hold_row[pair];
        lw_data[pair] = entry_data_q[pair];
      end else begin
        lw_en[pair] = entry_en[pair] && !hazard[pair];
        lw_half[pair] = link_busy[pair] ? slot_half[pair] : own_half[pair];
        lw_row[pair] = link_busy[pair] ? slot_row[pair] : own_row[pair];
        lw_data[pair] = entry_data[pair];
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_data_q <= entry_data;
  end

  // MAP MARKS
  // The row of an own entry is the held row of the bank that the cell takes, so each bank marks
  // its own held row and the late bank choice enters only as the enable.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      entry_set[bank] = entry_en[bank / 2] && entry_half[bank / 2] == 1'(bank % 2);
      entry_row_set[bank] = link_busy[bank / 2] ? slot_row[bank / 2] : held_row[bank];
    end
  end

  // BROADCAST
  // Registered here and shared by all six egresses. A named cell whose own entry another pair
  // writes in the same cycle counts as written, since its egress cannot see that write yet. A
  // named cell is at least a cycle old, so only a slot can write its entry now. Any scheduled slot
  // counts, also one that the same-row rule holds back, which at worst costs its egress a link
  // read.
  always_ff @(posedge clk) begin
    if (rst)
      bc_valid <= '0;
    else
      bc_valid <= entry_en;
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      logic beside;
      beside = 1'b0;
      for (int other = 0; other < NUM_PAIRS; other++) begin
        if (other != pair && link_busy[other] && {3'(other), slot_half[other], slot_row[other]} == slot_next[pair])
          beside = 1'b1;
      end
      bc_cell[pair] <= {3'(pair), entry_half[pair], entry_row[pair]};
      bc_next[pair] <= named_cell[pair];
      bc_info[pair] <= entry_data[pair][LINK_W-1:LINK_INFO_LSB];
      bc_named_written[pair] <= named_written[pair] || (link_busy[pair] && beside);
    end
  end

  // SLOT LOADS
  // An ingress writes a cell only when one of its slots is empty at the start of the cycle, so a
  // new entry always finds room. It takes slot 0 when that one is free.
  logic [NUM_PORTS-1:0] slot_load;
  logic [NUM_PORTS-1:0] into_first;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      slot_load[port] = pop[port] && head_kind[port] == KIND_ADDR;
      into_first[port] = !slot_q[port][0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q <= '0;
      slot_fresh_q <= '0;
      priority_q <= '0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int slot = 0; slot < 2; slot++) begin
          slot_fresh_q[port][slot] <= slot_load[port] && into_first[port] == (slot == 0);
          if (slot_load[port] && into_first[port] == (slot == 0))
            slot_q[port][slot] <= 1'b1;
          else if (going[port][slot])
            slot_q[port][slot] <= 1'b0;
        end
      end
      // no priority for a picked slot that goes now
      for (int pair = 0; pair < NUM_PAIRS; pair++)
        priority_q[pair] <= candidate_found[pair] && !(|(candidate_best[pair] & scheduled) && !hazard[pair]);
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_named_q[port][slot] <= slot_named[port][slot];
        if (slot_load[port] && into_first[port] == (slot == 0)) begin
          slot_cell_q[port][slot] <= head_pred[port];
          for (int pair = 0; pair < NUM_PAIRS; pair++)
            slot_home_q[port][slot][pair] <= head_pred[port][ADDR_W-1:ROW_W+1] == 3'(pair);
          slot_pair_q[port][slot] <= write_pair[port];
          slot_info_q[port][slot] <= cell_info[port];
          age_q[port][slot] <= '0;
        end else if (age_q[port][slot] != AGE_LIMIT) begin
          age_q[port][slot] <= age_q[port][slot] + 3'd1;
        end
      end
      if (slot_load[port])
        older_q[port] <= (slot_q[port][into_first[port]] && !going[port][into_first[port]]) ? into_first[port] : !into_first[port];
    end
    priority_port_q <= candidate_port;
    priority_slot_q <= candidate_slot;
  end

  // CHECKS
  // A cell placed with an open predecessor must be the one that the hand-off took.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (pop[port] && head_kind[port] == KIND_OPEN) begin
          assert (succ_from[head_port[port]][head_tail[port]] == 3'(port));
        end
      end
    end
  end

endmodule
