// Buffer manager of the shared cell buffer: placement, links, queues, admission and bank arbitration.
module swc_buffer_mgr
  import swc_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       test_mode,

  input  logic [NUM_PORTS-1:0]                       wcell_valid,
  input  logic [NUM_PORTS-1:0]                       wcell_first,
  input  logic [NUM_PORTS-1:0]                       wcell_last,
  input  logic [NUM_PORTS-1:0]                       wcell_two_beats,
  input  logic [NUM_PORTS*3-1:0]                     wcell_egress,
  input  logic [NUM_PORTS*2-1:0]                     wcell_class,
  input  logic [NUM_PORTS*CELLS_W-1:0]               wcell_cells,
  input  logic [NUM_PORTS-1:0]                       wcell_replaced,
  input  logic [NUM_PORTS-1:0]                       wcell_replaced_data,
  output logic [NUM_PORTS-1:0]                       wcell_pop,

  output logic [(NUM_BANKS+1)/2*3-1:0]               wxbar_sel,
  output logic [(NUM_BANKS+1)/2-1:0]                 pair_wr_en,
  output logic [(NUM_BANKS+1)/2-1:0]                 pair_wr_half,
  output logic [(NUM_BANKS+1)/2*ROW_W-1:0]           pair_wr_row,
  output logic [(NUM_BANKS+1)/2-1:0]                 pair_lw_en,
  output logic [(NUM_BANKS+1)/2-1:0]                 pair_lw_half,
  output logic [(NUM_BANKS+1)/2*ROW_W-1:0]           pair_lw_row,
  output logic [(NUM_BANKS+1)/2*LINK_W-1:0]          pair_lw_data,
  output logic [(NUM_BANKS+1)/2*LINK_W-1:0]          pair_lw_mask,
  output logic [(NUM_BANKS+1)/2-1:0]                 lw_valid,
  output logic [(NUM_BANKS+1)/2*ADDR_W-1:0]          lw_cell,
  output logic [(NUM_BANKS+1)/2*ADDR_W-1:0]          lw_next,
  output logic [(NUM_BANKS+1)/2-1:0]                 pair_rd_en,
  output logic [(NUM_BANKS+1)/2-1:0]                 pair_rd_half,
  output logic [(NUM_BANKS+1)/2*ROW_W-1:0]           pair_rd_row,
  output logic [NUM_PORTS*3-1:0]                     rxbar_sel,

  output logic [NUM_PORTS*NUM_CLASSES-1:0]           tlp_new,
  output logic [NUM_PORTS*NUM_CLASSES*ADDR_W-1:0]    tlp_new_addr,
  input  logic [NUM_PORTS*2-1:0]                     rd_req,
  input  logic [NUM_PORTS*2*ADDR_W-1:0]              rd_addr,
  output logic [NUM_PORTS*2-1:0]                     rd_gnt,
  output logic [NUM_PORTS-1:0]                       rd_valid,
  output logic [NUM_PORTS-1:0]                       rd_written,
  output logic [NUM_PORTS-1:0]                       rd_next_valid,
  input  logic [NUM_PORTS-1:0]                       free_valid,
  input  logic [NUM_PORTS*ADDR_W-1:0]                free_addr,
  input  logic [NUM_PORTS-1:0]                       done_valid,
  input  logic [NUM_PORTS*3-1:0]                     done_src,
  input  logic [NUM_PORTS*2-1:0]                     done_pool,
  input  logic [NUM_PORTS*CELLS_W-1:0]               done_cells,
  input  logic [NUM_PORTS*2-1:0]                     done_queue_class,

  input  logic [2:0]                                 alpha,
  input  logic [NUM_PORTS*8-1:0]                     np_pool,
  input  logic [NUM_PORTS*8-1:0]                     cpl_pool
);

  localparam int NUM_PAIRS = (NUM_BANKS + 1) / 2;

  // RESET
  logic rst_q;
  logic rst;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign rst = !rst_q;

  // The unit has no clock-gated registers, and the link entry holds no beat count.
  logic unused_inputs;
  assign unused_inputs = test_mode ^ (^wcell_two_beats);

  // INGRESS FIELDS
  logic [NUM_PORTS-1:0][2:0]         cell_egress;
  logic [NUM_PORTS-1:0][1:0]         cell_class;
  logic [NUM_PORTS-1:0][CELLS_W-1:0] cell_cells;

  assign cell_egress = wcell_egress;
  assign cell_class = wcell_class;
  assign cell_cells = wcell_cells;

  // STATE
  // Cell addresses held across cycles take only the pair in the write cycle, with a fresh flag.
  // The bank and row settle late in that cycle, so they are read from written_addr_q in the next
  // cycle and copied in then.
  logic [2:0]                          rotation_q;         // ingress that goes first this cycle
  logic [NUM_PAIRS-1:0][ADDR_W-1:0]    written_addr_q;     // cell written in each pair in the previous cycle
  logic [NUM_PORTS-1:0][ADDR_W-1:0]    previous_q;         // last cell written by each ingress
  logic [NUM_PORTS-1:0][2:0]           previous_pair_q;
  logic [NUM_PORTS-1:0]                previous_fresh_q;
  logic [NUM_PORTS-1:0]                successor_valid_q;  // first cell of the queue's next TLP, waiting for the last cell
  logic [NUM_PORTS-1:0][ADDR_W-1:0]    successor_q;
  logic [NUM_PORTS-1:0][2:0]           successor_pair_q;
  logic [NUM_PORTS-1:0]                successor_fresh_q;
  logic [NUM_QUEUES-1:0]               queue_seen_q;
  logic [NUM_QUEUES-1:0]               queue_open_q;       // the tail TLP has no last cell written yet
  logic [NUM_QUEUES-1:0][2:0]          queue_port_q;       // ingress of the open tail TLP
  logic [NUM_QUEUES-1:0][ADDR_W-1:0]   queue_tail_q;       // last cell of the closed tail TLP
  logic [NUM_QUEUES-1:0][2:0]          queue_tail_pair_q;
  logic [NUM_QUEUES-1:0]               queue_tail_fresh_q;
  logic [NUM_PORTS-1:0][ORDER_W-1:0]   posted_count_q;     // posted first cells up to two cycles ago
  logic [NUM_PORTS-1:0]                posted_new_q;       // a posted first cell in the previous cycle
  logic [NUM_QUEUES-1:0]               tlp_new_q;
  logic [NUM_QUEUES-1:0][2:0]          tlp_new_pair_q;
  logic [NUM_PORTS-1:0]                release_valid_q;
  logic [NUM_PORTS-1:0][ADDR_W-1:0]    release_addr_q;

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

  // HELD ADDRESSES AND STAMP COUNT
  logic [NUM_PORTS-1:0][ORDER_W-1:0] posted_count;
  logic [NUM_PORTS-1:0][ADDR_W-1:0]  previous;
  logic [NUM_PORTS-1:0][ADDR_W-1:0]  successor;
  logic [NUM_QUEUES-1:0][ADDR_W-1:0] queue_tail;

  always_comb begin
    for (int egress = 0; egress < NUM_PORTS; egress++) begin
      posted_count[egress] = posted_count_q[egress] + ORDER_W'(posted_new_q[egress]);
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      previous[port] = resolve(previous_fresh_q[port], previous_pair_q[port], previous_q[port], written_addr_q);
      successor[port] = resolve(successor_fresh_q[port], successor_pair_q[port], successor_q[port], written_addr_q);
    end
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      queue_tail[queue] = resolve(queue_tail_fresh_q[queue], queue_tail_pair_q[queue], queue_tail_q[queue], written_addr_q);
    end
  end

  logic [NUM_PORTS-1:0]                admitted;
  logic [NUM_PORTS-1:0]                pending_stall;

  function automatic logic [2:0] distance(input int port, input logic [2:0] origin);
    return (3'(port) >= origin) ? 3'(port) - origin : 3'(port + NUM_PORTS) - origin;
  endfunction

  // QUEUE OF EACH HEAD CELL
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0] queue_hit;
  logic [NUM_PORTS-1:0]                 head_seen;
  logic [NUM_PORTS-1:0]                 head_open;
  logic [NUM_PORTS-1:0][2:0]            head_owner;
  logic [NUM_PORTS-1:0][ADDR_W-1:0]     head_tail;
  logic [NUM_PORTS-1:0]                 closing;     // the head is the last cell of a TLP begun earlier

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      head_seen[port] = 1'b0;
      head_open[port] = 1'b0;
      head_owner[port] = '0;
      head_tail[port] = '0;
      for (int queue = 0; queue < NUM_QUEUES; queue++) begin
        queue_hit[port][queue] = cell_egress[port] == 3'(queue / NUM_CLASSES)
                                 && cell_class[port] == 2'(queue % NUM_CLASSES);
        if (queue_hit[port][queue]) begin
          head_seen[port] = queue_seen_q[queue];
          head_open[port] = queue_open_q[queue];
          head_owner[port] = queue_port_q[queue];
          head_tail[port] = queue_tail[queue];
        end
      end
      closing[port] = wcell_valid[port] && wcell_last[port] && !wcell_first[port];
    end
  end

  // WRITE REQUESTS
  // One first cell per queue per cycle. A first cell also waits while the last cell of the queue's
  // open tail TLP is at its ingress head, so that the tail never closes in the cycle that names
  // its successor.
  logic [NUM_PORTS-1:0] first_ready;
  logic [NUM_PORTS-1:0] cell_want;
  logic [NUM_PORTS-1:0] cell_link;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      first_ready[port] = wcell_valid[port] && wcell_first[port] && admitted[port] && !pending_stall[port];
    end

    for (int port = 0; port < NUM_PORTS; port++) begin
      logic first_blocked;
      logic tail_closing;
      first_blocked = 1'b0;
      for (int other = 0; other < NUM_PORTS; other++) begin
        if (other != port && first_ready[other]
            && cell_egress[other] == cell_egress[port] && cell_class[other] == cell_class[port]
            && distance(other, rotation_q) < distance(port, rotation_q))
          first_blocked = 1'b1;
      end
      tail_closing = 1'b0;
      for (int other = 0; other < NUM_PORTS; other++) begin
        if (head_owner[port] == 3'(other))
          tail_closing = head_open[port] && closing[other];
      end
      if (wcell_first[port])
        cell_want[port] = first_ready[port] && !first_blocked && !tail_closing;
      else
        cell_want[port] = wcell_valid[port] && !pending_stall[port];
      cell_link[port] = wcell_first[port] || (wcell_last[port] && successor_valid_q[port]);
    end
  end

  // PREDECESSORS
  logic [NUM_PORTS-1:0]             has_predecessor;
  logic [NUM_PORTS-1:0][ADDR_W-1:0] predecessor;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      has_predecessor[port] = wcell_first[port] ? head_seen[port] && !head_open[port] : 1'b1;
      predecessor[port] = wcell_first[port] ? head_tail[port] : previous[port];
    end
  end

  // PLACEMENT
  logic [NUM_BANKS-1:0]                          held_valid;
  logic [NUM_BANKS-1:0][ROW_W-1:0]               held_row;
  logic [NUM_PAIRS-1:0]                          prefer_high;
  logic [NUM_PAIRS-1:0][2:0]                     pair_order;
  logic [NUM_PAIRS-1:0]                          link_busy;
  logic [NUM_PAIRS-1:0]                          block_en;
  logic [NUM_PAIRS-1:0][ROW_W-1:0]               block_row;
  logic [NUM_PORTS-1:0]                          pending_clear;
  logic [NUM_PORTS-1:0][1:0][NUM_PAIRS-1:0]      read_grant;
  logic [NUM_PAIRS-1:0]                          read_half;
  logic [NUM_PAIRS-1:0][ROW_W-1:0]               read_row;
  logic [NUM_PAIRS-1:0]                          write_en;
  logic [NUM_PAIRS-1:0]                          write_half;
  logic [NUM_PAIRS-1:0][ROW_W-1:0]               write_row;
  logic [NUM_PAIRS-1:0][2:0]                     write_port;
  logic [NUM_PAIRS-1:0]                          write_link;
  logic [NUM_PORTS-1:0]                          matched;
  logic [NUM_PORTS-1:0][2:0]                     write_pair;
  logic [NUM_PORTS-1:0]                          pop;
  logic [NUM_BANKS-1:0]                          taken;

  swc_bm_place #(
    .NUM_BANKS (NUM_BANKS),
    .NUM_PAIRS (NUM_PAIRS)
  ) u_place (
    .rotation    (rotation_q),
    .cell_want   (cell_want),
    .cell_link   (cell_link),
    .port_ok     (pending_clear),
    .held_valid  (held_valid),
    .held_row    (held_row),
    .prefer_high (prefer_high),
    .pair_order  (pair_order),
    .link_busy   (link_busy),
    .rd_addr     (rd_addr),
    .read_grant  (read_grant),
    .read_en     (pair_rd_en),
    .read_half   (read_half),
    .write_en    (write_en),
    .write_half  (write_half),
    .write_row   (write_row),
    .write_port  (write_port),
    .write_link  (write_link),
    .matched     (matched),
    .write_pair  (write_pair),
    .pop         (pop),
    .taken       (taken)
  );

  assign wcell_pop = pop;

  always_comb begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      wxbar_sel[pair*3 +: 3] = write_port[pair];
      pair_wr_en[pair] = write_en[pair];
      pair_wr_half[pair] = write_half[pair];
      pair_wr_row[pair*ROW_W +: ROW_W] = write_row[pair];
      read_half[pair] = pair_rd_half[pair];
      read_row[pair] = pair_rd_row[pair*ROW_W +: ROW_W];
    end
  end

  // OWN LINK ENTRIES
  // A first cell writes everything but the next field. A last cell whose successor is already
  // known writes only the next field.
  logic [NUM_PORTS-1:0][LINK_W-1:0] entry_data;
  logic [NUM_PORTS-1:0][LINK_W-1:0] entry_mask;
  logic [NUM_PAIRS-1:0][LINK_W-1:0] own_data;
  logic [NUM_PAIRS-1:0][LINK_W-1:0] own_mask;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      entry_data[port] = '0;
      entry_mask[port] = '0;
      if (wcell_first[port]) begin
        entry_data[port][LINK_SOURCE_LSB +: 3] = 3'(port);
        entry_data[port][LINK_REPLACED_BIT] = wcell_replaced[port];
        entry_data[port][LINK_REPLACED_DATA_BIT] = wcell_replaced_data[port];
        for (int egress = 0; egress < NUM_PORTS; egress++) begin
          if (cell_class[port] != CLASS_P && cell_egress[port] == 3'(egress))
            entry_data[port][LINK_ORDER_LSB +: ORDER_W] = posted_count[egress];
        end
        entry_mask[port][LINK_W-1:LINK_SOURCE_LSB] = '1;
      end else begin
        entry_data[port][LINK_NEXT_LSB +: ADDR_W] = successor[port];
        entry_mask[port][LINK_NEXT_LSB +: ADDR_W] = '1;
      end
    end

    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      own_data[pair] = '0;
      own_mask[pair] = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (write_port[pair] == 3'(port)) begin
          own_data[pair] = entry_data[port];
          own_mask[pair] = entry_mask[port];
        end
      end
    end
  end

  // LINK WRITES
  logic [NUM_PAIRS-1:0]              next_written;
  logic [NUM_PAIRS-1:0][ADDR_W-1:0]  next_written_cell;
  logic [NUM_PAIRS-1:0][ADDR_W-1:0]  next_written_addr;
  logic [NUM_PAIRS-1:0]              lw_en;
  logic [NUM_PAIRS-1:0]              lw_half;
  logic [NUM_PAIRS-1:0][ROW_W-1:0]   lw_row;
  logic [NUM_PAIRS-1:0][LINK_W-1:0]  lw_data;
  logic [NUM_PAIRS-1:0][LINK_W-1:0]  lw_mask;

  swc_bm_link_write #(
    .NUM_PAIRS (NUM_PAIRS)
  ) u_link_write (
    .clk               (clk),
    .rst_q             (rst_q),
    .rotation          (rotation_q),
    .next_valid        (pop & has_predecessor),
    .next_cell         (predecessor),
    .next_pair         (write_pair),
    .written_addr      (written_addr_q),
    .own_en            (write_en & write_link),
    .own_half          (write_half),
    .own_row           (write_row),
    .own_data          (own_data),
    .own_mask          (own_mask),
    .rd_addr           (rd_addr),
    .read_grant        (read_grant),
    .link_busy         (link_busy),
    .block_en          (block_en),
    .block_row         (block_row),
    .pending_stall     (pending_stall),
    .pending_clear     (pending_clear),
    .lw_en             (lw_en),
    .lw_half           (lw_half),
    .lw_row            (lw_row),
    .lw_data           (lw_data),
    .lw_mask           (lw_mask),
    .next_written      (next_written),
    .next_written_cell (next_written_cell),
    .next_written_addr (next_written_addr)
  );

  always_comb begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      pair_lw_en[pair] = lw_en[pair];
      pair_lw_half[pair] = lw_half[pair];
      pair_lw_row[pair*ROW_W +: ROW_W] = lw_row[pair];
      pair_lw_data[pair*LINK_W +: LINK_W] = lw_data[pair];
      pair_lw_mask[pair*LINK_W +: LINK_W] = lw_mask[pair];
    end
  end

  // BROADCAST TO THE EGRESSES
  // Second register stage of the late nexts, shared by all six egresses.
  always_ff @(posedge clk) begin
    if (rst)
      lw_valid <= '0;
    else
      lw_valid <= next_written;
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      lw_cell[pair*ADDR_W +: ADDR_W] <= next_written_cell[pair];
      lw_next[pair*ADDR_W +: ADDR_W] <= next_written_addr[pair];
    end
  end

  // QUEUES
  // The selects are decoded from the head fields and the match, ahead of the late cancels, which
  // enter only as enables. A queue sees at most one first or closing cell per cycle.
  logic [NUM_PORTS-1:0]                first_pick;
  logic [NUM_PORTS-1:0]                close_pick;
  logic [NUM_PORTS-1:0]                first_event;
  logic [NUM_PORTS-1:0]                close_event;
  logic [NUM_QUEUES-1:0]               first_any;
  logic [NUM_QUEUES-1:0]               close_any;
  logic [NUM_QUEUES-1:0]               open_from_first;
  logic [NUM_QUEUES-1:0][2:0]          port_from_first;
  logic [NUM_QUEUES-1:0][2:0]          pair_from_event;
  logic [NUM_PORTS-1:0]                successor_set;
  logic [NUM_PORTS-1:0][2:0]           successor_pair;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      first_pick[port] = matched[port] && wcell_first[port];
      close_pick[port] = matched[port] && closing[port] && head_open[port] && head_owner[port] == 3'(port);
      first_event[port] = pop[port] && wcell_first[port];
      close_event[port] = pop[port] && close_pick[port];
    end

    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      first_any[queue] = 1'b0;
      close_any[queue] = 1'b0;
      open_from_first[queue] = 1'b0;
      port_from_first[queue] = '0;
      pair_from_event[queue] = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (queue_hit[port][queue]) begin
          first_any[queue] = first_any[queue] | first_event[port];
          close_any[queue] = close_any[queue] | close_event[port];
          if (first_pick[port]) begin
            open_from_first[queue] = open_from_first[queue] | !wcell_last[port];
            port_from_first[queue] = port_from_first[queue] | 3'(port);
          end
          if (first_pick[port] || close_pick[port])
            pair_from_event[queue] = pair_from_event[queue] | write_pair[port];
        end
      end
    end

    for (int owner = 0; owner < NUM_PORTS; owner++) begin
      successor_set[owner] = 1'b0;
      successor_pair[owner] = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (first_pick[port] && head_seen[port] && head_open[port] && head_owner[port] == 3'(owner)) begin
          successor_set[owner] = successor_set[owner] | pop[port];
          successor_pair[owner] = successor_pair[owner] | write_pair[port];
        end
      end
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      rotation_q <= '0;
      previous_fresh_q <= '0;
      successor_valid_q <= '0;
      successor_fresh_q <= '0;
      queue_seen_q <= '0;
      queue_open_q <= '0;
      queue_tail_fresh_q <= '0;
      posted_count_q <= '0;
      posted_new_q <= '0;
      tlp_new_q <= '0;
      release_valid_q <= '0;
    end else begin
      rotation_q <= (rotation_q == 3'(NUM_PORTS - 1)) ? 3'd0 : rotation_q + 3'd1;
      previous_fresh_q <= pop;
      successor_fresh_q <= successor_set;
      for (int owner = 0; owner < NUM_PORTS; owner++) begin
        successor_valid_q[owner] <= successor_set[owner] || (successor_valid_q[owner] && !(pop[owner] && closing[owner]));
      end
      for (int queue = 0; queue < NUM_QUEUES; queue++) begin
        queue_seen_q[queue] <= queue_seen_q[queue] || first_any[queue];
        queue_open_q[queue] <= first_any[queue] ? open_from_first[queue] : queue_open_q[queue] && !close_any[queue];
        queue_tail_fresh_q[queue] <= first_any[queue] || close_any[queue];
      end
      for (int egress = 0; egress < NUM_PORTS; egress++) begin
        posted_count_q[egress] <= posted_count[egress];
        posted_new_q[egress] <= first_any[egress * NUM_CLASSES + int'(CLASS_P)];
      end
      tlp_new_q <= first_any;
      release_valid_q <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      written_addr_q[pair] <= {3'(pair), write_half[pair], write_row[pair]};
    end
    previous_q <= previous;
    successor_q <= successor;
    queue_tail_q <= queue_tail;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (pop[port])
        previous_pair_q[port] <= write_pair[port];
      if (successor_set[port])
        successor_pair_q[port] <= successor_pair[port];
    end
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      if (first_any[queue])
        queue_port_q[queue] <= port_from_first[queue];
      if (first_any[queue] || close_any[queue])
        queue_tail_pair_q[queue] <= pair_from_event[queue];
    end
    tlp_new_pair_q <= pair_from_event;
    release_addr_q <= free_addr;
  end

  // The first cell's address is read from written_addr_q in the cycle of the tlp_new pulse.
  always_comb begin
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      tlp_new[queue] = tlp_new_q[queue];
      tlp_new_addr[queue*ADDR_W +: ADDR_W] = resolve(1'b1, tlp_new_pair_q[queue], '0, written_addr_q);
    end
  end

  // ALLOCATOR
  logic [NUM_BANKS-1:0][ROWS-1:0] released;

  swc_bm_alloc #(
    .NUM_BANKS (NUM_BANKS),
    .NUM_PAIRS (NUM_PAIRS)
  ) u_alloc (
    .clk           (clk),
    .rst_q         (rst_q),
    .release_valid (release_valid_q),
    .release_addr  (release_addr_q),
    .taken         (taken),
    .held_valid    (held_valid),
    .held_row      (held_row),
    .prefer_high   (prefer_high),
    .pair_order    (pair_order),
    .released      (released)
  );

  // ADMISSION
  swc_bm_admit #(
    .NUM_BANKS (NUM_BANKS)
  ) u_admit (
    .clk              (clk),
    .rst_q            (rst_q),
    .cell_valid       (wcell_valid),
    .cell_first       (wcell_first),
    .cell_replaced    (wcell_replaced),
    .cell_egress      (cell_egress),
    .cell_class       (cell_class),
    .cell_cells       (cell_cells),
    .first_written    (pop & wcell_first),
    .alpha            (alpha),
    .np_pool          (np_pool),
    .cpl_pool         (cpl_pool),
    .done_valid       (done_valid),
    .done_src         (done_src),
    .done_pool        (done_pool),
    .done_cells       (done_cells),
    .done_queue_class (done_queue_class),
    .admitted         (admitted)
  );

  // READ ARBITRATION
  swc_bm_read_arb #(
    .NUM_PAIRS (NUM_PAIRS)
  ) u_read_arb (
    .clk          (clk),
    .rst_q        (rst_q),
    .rd_req       (rd_req),
    .rd_addr      (rd_addr),
    .block_en     (block_en),
    .block_row    (block_row),
    .rd_gnt       (rd_gnt),
    .read_grant   (read_grant),
    .pair_rd_en   (pair_rd_en),
    .pair_rd_half (pair_rd_half),
    .pair_rd_row  (pair_rd_row),
    .rd_valid     (rd_valid),
    .rxbar_sel    (rxbar_sel)
  );

  // An egress asks only for cells named by tlp_new_addr, a valid next or the broadcast, all issued after the write.
  assign rd_written = '1;

  // NEXT MAP
  logic [NUM_PORTS-1:0][2:0] read_pair;

  assign read_pair = rxbar_sel;

  swc_bm_next_map #(
    .NUM_BANKS (NUM_BANKS),
    .NUM_PAIRS (NUM_PAIRS)
  ) u_next_map (
    .clk               (clk),
    .rst_q             (rst_q),
    .next_written      (next_written),
    .next_written_cell (next_written_cell),
    .released          (released),
    .read_en           (pair_rd_en),
    .read_half         (read_half),
    .read_row          (read_row),
    .read_pair         (read_pair),
    .read_next_valid   (rd_next_valid)
  );

endmodule
