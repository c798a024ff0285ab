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

  input  logic [NUM_PORTS-1:0]                       adm_valid,
  input  logic [NUM_PORTS*3-1:0]                     adm_egress,
  input  logic [NUM_PORTS*2-1:0]                     adm_class,
  input  logic [NUM_PORTS*CELLS_W-1:0]               adm_cells,
  input  logic [NUM_PORTS-1:0]                       adm_replaced,

  output logic [(NUM_BANKS+1)/2*NUM_PORTS-1:0]       wxbar_sel,
  output logic [NUM_BANKS-1:0]                       bank_wr_en,
  output logic [NUM_BANKS*ROW_W-1:0]                 bank_wr_row,
  output logic [(NUM_BANKS+1)/2-1:0]                 pair_wr_deferred,
  output logic [(NUM_BANKS+1)/2-1:0]                 pair_lw_en,
  output logic [(NUM_BANKS+1)/2-1:0]                 pair_lw_half,
  output logic [(NUM_BANKS+1)/2*ROW_W-1:0]           pair_lw_row,
  output logic [(NUM_BANKS+1)/2*LINK_W-1:0]          pair_lw_data,
  output logic [NUM_BANKS-1:0]                       bank_rd_en,
  output logic [NUM_BANKS*ROW_W-1:0]                 bank_rd_row,
  output logic [(NUM_BANKS+1)/2-1:0]                 pair_link_rd_en,
  output logic [(NUM_BANKS+1)/2-1:0]                 pair_link_rd_half,
  output logic [(NUM_BANKS+1)/2*ROW_W-1:0]           pair_link_rd_row,
  output logic [NUM_PORTS*BANK_W-1:0]                rxbar_sel,

  output logic [(NUM_BANKS+1)/2-1:0]                 lw_valid,
  output logic [(NUM_BANKS+1)/2*ADDR_W-1:0]          lw_cell,
  output logic [(NUM_BANKS+1)/2*ADDR_W-1:0]          lw_next,
  output logic [(NUM_BANKS+1)/2*INFO_W-1:0]          lw_info,
  output logic [(NUM_BANKS+1)/2-1:0]                 lw_named_written,

  output logic [NUM_QUEUES-1:0]                      tlp_new,
  output logic [NUM_QUEUES-1:0]                      chain_new,
  output logic [NUM_QUEUES*ADDR_W-1:0]               chain_new_addr,
  output logic [NUM_QUEUES*INFO_W-1:0]               chain_new_info,
  input  logic [NUM_PORTS*3-1:0]                     rd_req,
  input  logic [NUM_PORTS*3*ADDR_W-1:0]              rd_addr,
  input  logic [NUM_PORTS*3-1:0]                     rd_link_need,
  input  logic [NUM_PORTS*3*2-1:0]                   rd_same,
  input  logic [NUM_PORTS-1:0]                       rd_urgent,
  input  logic [NUM_PORTS-1:0]                       rd_dry,
  input  logic [NUM_PORTS*2-1:0]                     tail_pairs,
  output logic [NUM_PORTS-1:0]                       rd_refill_gnt,
  output logic [NUM_PORTS-1:0]                       rd_valid,
  output logic [NUM_PORTS*2-1:0]                     rd_which,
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
  localparam int REQS = NUM_PORTS * 3;

  // RESET
  logic rst_q;
  logic rst;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign rst = !rst_q;

  // The unit has no clock-gated registers, and the egress takes a TLP's beats from its header.
  logic unused_inputs;
  assign unused_inputs = test_mode ^ (^wcell_two_beats);

  // INGRESS FIELDS
  logic [NUM_PORTS-1:0][2:0]         cell_egress;
  logic [NUM_PORTS-1:0][1:0]         cell_class;
  logic [NUM_PORTS-1:0][CELLS_W-1:0] cell_cells;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0] cell_queue;     // one-hot

  assign cell_egress = wcell_egress;
  assign cell_class = wcell_class;
  assign cell_cells = wcell_cells;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++)
      for (int queue = 0; queue < NUM_QUEUES; queue++)
        cell_queue[port][queue] = cell_egress[port] == 3'(queue / NUM_CLASSES) && cell_class[port] == 2'(queue % NUM_CLASSES);
  end

  // STATE
  logic [2:0]                          rotation_q;         // port that goes first this cycle
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] ahead_q;            // [a][b]: port a comes before port b this cycle
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] place_ahead;        // [a][b]: port a is placed before port b this cycle
  logic [NUM_PAIRS-1:0][ADDR_W-1:0]    written_addr_q;     // cell written in each pair in the previous cycle
  logic [NUM_PORTS-1:0][ORDER_W-1:0]   posted_count_q;     // posted first cells up to two cycles ago
  logic [NUM_PORTS-1:0]                posted_new_q;       // a posted first cell in the previous cycle
  logic [NUM_QUEUES-1:0]               tlp_new_q;
  logic [NUM_QUEUES-1:0]               chain_new_q;
  logic [NUM_QUEUES-1:0][2:0]          chain_new_pair_q;
  logic [NUM_QUEUES-1:0][INFO_W-1:0]   chain_new_info_q;
  logic [NUM_PORTS-1:0]                release_valid_q;
  logic [NUM_PORTS-1:0][ADDR_W-1:0]    release_addr_q;

  // STAMPS AND INFO
  // The info of a first cell goes into the entry that names it: source, replaced flags, the first
  // flag and, for non-posted and completion TLPs, the posted TLPs written earlier to its egress.
  logic [NUM_PORTS-1:0][ORDER_W-1:0] posted_count;
  logic [NUM_PORTS-1:0][INFO_W-1:0]  cell_info;

  always_comb begin
    for (int egress = 0; egress < NUM_PORTS; egress++) begin
      posted_count[egress] = posted_count_q[egress] + ORDER_W'(posted_new_q[egress]);
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      cell_info[port] = '0;
      if (wcell_first[port]) begin
        cell_info[port][INFO_SOURCE_LSB +: 3] = 3'(port);
        cell_info[port][INFO_REPLACED_BIT] = wcell_replaced[port];
        cell_info[port][INFO_REPLACED_DATA_BIT] = wcell_replaced_data[port];
        cell_info[port][INFO_FIRST_BIT] = 1'b1;
        for (int egress = 0; egress < NUM_PORTS; egress++) begin
          if (cell_class[port] != CLASS_P && cell_egress[port] == 3'(egress))
            cell_info[port][INFO_ORDER_LSB +: ORDER_W] = posted_count[egress];
        end
      end
    end
  end

  // READ REQUESTS
  logic [NUM_PORTS-1:0][2:0]             req_valid;
  logic [NUM_PORTS-1:0][2:0][ADDR_W-1:0] req_addr;
  logic [NUM_PORTS-1:0][2:0]             req_need;
  logic [NUM_PORTS-1:0][2:0][1:0]        req_same;
  logic [REQS-1:0]                       read_valid;
  logic [REQS-1:0]                       read_need;
  logic [REQS-1:0][BANK_W-1:0]           read_bank;
  logic [REQS-1:0][ROW_W-1:0]            read_row;

  assign req_valid = rd_req;
  assign req_addr = rd_addr;
  assign req_need = rd_link_need;
  assign req_same = rd_same;

  always_comb begin
    for (int i = 0; i < REQS; i++) begin
      read_valid[i] = req_valid[i / 3][i % 3];
      read_need[i] = req_need[i / 3][i % 3];
      read_bank[i] = req_addr[i / 3][i % 3][ADDR_W-1:ROW_W];
      read_row[i] = req_addr[i / 3][i % 3][ROW_W-1:0];
    end
  end

  // DEFERRED WRITES
  // A cell that finds no bank in its cycle is written in the next one. Its bank is withheld from
  // the reads of that cycle and its pair from placement. An own entry that is not written with its
  // cell follows in the next cycle, when its link row is withheld from the link reads and its link
  // port from the slots.
  logic [NUM_PAIRS-1:0]            defer_q;
  logic [NUM_PAIRS-1:0]            placed_half_q;     // bank and row of the cell placed in the previous cycle
  logic [NUM_PAIRS-1:0][ROW_W-1:0] placed_row_q;
  logic [NUM_PAIRS-1:0][ROW_W-1:0] hold_row_q;        // copy of placed_row_q for the read requests alone
  logic [NUM_PAIRS-1:0]            defer_own_q;
  logic [NUM_BANKS-1:0]            bank_hold;         // bank of a deferred cell

  // READ ARBITRATION
  logic [NUM_PORTS-1:0][2:0]        grant;
  logic [REQS-1:0]                  read_granted;
  logic [NUM_BANKS-1:0]             bank_read;
  logic [NUM_BANKS-1:0][ROW_W-1:0]  bank_read_row;
  logic [NUM_PAIRS-1:0]             link_read;
  logic [NUM_PAIRS-1:0]             link_read_half;
  logic [NUM_PAIRS-1:0][ROW_W-1:0]  link_read_row;
  logic [NUM_PAIRS-1:0]             link_block;
  logic [NUM_PORTS-1:0][1:0]        which;
  logic [NUM_PORTS-1:0]             read_link_q;
  logic [NUM_PORTS-1:0][BANK_W-1:0] read_bank_q;

  swc_bm_read_arb #(
    .NUM_BANKS (NUM_BANKS),
    .NUM_PAIRS (NUM_PAIRS)
  ) u_read_arb (
    .clk          (clk),
    .rst_q        (rst_q),
    .ahead        (ahead_q),
    .rd_req       (req_valid),
    .rd_addr      (req_addr),
    .rd_link_need (req_need),
    .rd_same      (req_same),
    .rd_urgent    (rd_urgent),
    .rd_dry       (rd_dry),
    .link_block   (link_block),
    .bank_hold    (bank_hold),
    .link_hold    (defer_own_q),
    .link_hold_row (hold_row_q),
    .grant        (grant),
    .bank_rd_en   (bank_read),
    .bank_rd_row  (bank_read_row),
    .link_rd_en   (link_read),
    .link_rd_half (link_read_half),
    .link_rd_row  (link_read_row),
    .rd_valid     (rd_valid),
    .rd_which     (which),
    .rd_link_read (read_link_q),
    .rxbar_sel    (read_bank_q)
  );

  always_comb begin
    for (int i = 0; i < REQS; i++)
      read_granted[i] = grant[i / 3][i % 3];
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_rd_en[bank] = bank_read[bank];
      bank_rd_row[bank*ROW_W +: ROW_W] = bank_read_row[bank];
    end
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      pair_link_rd_en[pair] = link_read[pair];
      pair_link_rd_half[pair] = link_read_half[pair];
      pair_link_rd_row[pair*ROW_W +: ROW_W] = link_read_row[pair];
    end
    for (int egress = 0; egress < NUM_PORTS; egress++) begin
      rd_refill_gnt[egress] = grant[egress][2];
      rd_which[egress*2 +: 2] = which[egress];
      rxbar_sel[egress*BANK_W +: BANK_W] = read_bank_q[egress];
    end
  end

  // LINK ENTRIES
  logic [NUM_PORTS-1:0]             cell_wait;
  logic [NUM_PORTS-1:0]             cell_own;
  logic [NUM_PORTS-1:0]             cell_announce;
  logic [NUM_PORTS-1:0][2:0]        cell_avoid;
  logic [NUM_PORTS-1:0]             cell_avoid_valid;
  logic [NUM_PORTS-1:0]             pop;
  logic [NUM_PORTS-1:0][2:0]        write_pair;
  logic [NUM_PAIRS-1:0]             write_en;
  logic [NUM_PAIRS-1:0]             write_half;
  logic [NUM_PAIRS-1:0][ROW_W-1:0]  write_row;
  logic [NUM_PAIRS-1:0][NUM_PORTS-1:0] write_select;
  logic [NUM_PAIRS-1:0]             link_busy;
  logic [NUM_PORTS-1:0]             pending_stall;
  logic [NUM_PORTS-1:0]             first_pick;
  logic [NUM_PAIRS-1:0]             write_defer;
  logic [NUM_PAIRS-1:0]             own_half;
  logic [NUM_PAIRS-1:0][ROW_W-1:0]  own_row;
  logic [NUM_PAIRS-1:0]             own_now;
  logic [NUM_BANKS-1:0]             entry_set;
  logic [NUM_BANKS-1:0][ROW_W-1:0]  entry_row_set;
  logic [NUM_BANKS-1:0]             held_valid;
  logic [NUM_BANKS-1:0][ROW_W-1:0]  held_row;
  logic [NUM_PAIRS-1:0]             lw_en;
  logic [NUM_PAIRS-1:0]             lw_half;
  logic [NUM_PAIRS-1:0][ROW_W-1:0]  lw_row;
  logic [NUM_PAIRS-1:0][LINK_W-1:0] lw_data;
  logic [NUM_PAIRS-1:0][ADDR_W-1:0] slot_lookup;
  logic [NUM_PAIRS-1:0]             slot_lookup_written;
  logic [NUM_PORTS-1:0][ADDR_W-1:0] own_lookup;
  logic [NUM_PORTS-1:0]             own_lookup_written;
  logic [NUM_PAIRS-1:0]             bc_valid;
  logic [NUM_PAIRS-1:0][ADDR_W-1:0] bc_cell;
  logic [NUM_PAIRS-1:0][ADDR_W-1:0] bc_next;
  logic [NUM_PAIRS-1:0][INFO_W-1:0] bc_info;
  logic [NUM_PAIRS-1:0]             bc_named_written;

  swc_bm_link_write #(
    .NUM_PAIRS (NUM_PAIRS),
    .NUM_BANKS (NUM_BANKS)
  ) u_link_write (
    .clk              (clk),
    .rst_q            (rst_q),
    .ahead            (ahead_q),
    .cell_valid       (wcell_valid),
    .cell_first       (wcell_first),
    .cell_last        (wcell_last),
    .cell_cells       (cell_cells),
    .cell_queue       (cell_queue),
    .cell_info        (cell_info),
    .cell_wait        (cell_wait),
    .cell_own         (cell_own),
    .cell_announce    (cell_announce),
    .cell_avoid       (cell_avoid),
    .cell_avoid_valid (cell_avoid_valid),
    .pop              (pop),
    .first_pick       (first_pick),
    .write_pair       (write_pair),
    .written_addr     (written_addr_q),
    .write_en         (write_en),
    .write_half       (write_half),
    .write_row        (write_row),
    .own_half         (own_half),
    .own_row          (own_row),
    .write_select     (write_select),
    .link_hold        (defer_own_q),
    .link_hold_half   (placed_half_q),
    .link_hold_row    (placed_row_q),
    .read_granted     (read_granted),
    .read_need        (read_need),
    .read_bank        (read_bank),
    .read_row         (read_row),
    .link_busy        (link_busy),
    .link_block       (link_block),
    .pending_stall    (pending_stall),
    .lw_en            (lw_en),
    .lw_half          (lw_half),
    .lw_row           (lw_row),
    .lw_data          (lw_data),
    .held_row         (held_row),
    .entry_set        (entry_set),
    .entry_row_set    (entry_row_set),
    .slot_lookup         (slot_lookup),
    .slot_lookup_written (slot_lookup_written),
    .own_lookup          (own_lookup),
    .own_lookup_written  (own_lookup_written),
    .bc_valid         (bc_valid),
    .bc_cell          (bc_cell),
    .bc_next          (bc_next),
    .bc_info          (bc_info),
    .bc_named_written (bc_named_written)
  );

  always_comb begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      pair_lw_en[pair] = lw_en[pair];
      pair_lw_half[pair] = lw_half[pair];
      pair_lw_row[pair*ROW_W +: ROW_W] = lw_row[pair];
      pair_lw_data[pair*LINK_W +: LINK_W] = lw_data[pair];
      lw_valid[pair] = bc_valid[pair];
      lw_cell[pair*ADDR_W +: ADDR_W] = bc_cell[pair];
      lw_next[pair*ADDR_W +: ADDR_W] = bc_next[pair];
      lw_info[pair*INFO_W +: INFO_W] = bc_info[pair];
      lw_named_written[pair] = bc_named_written[pair];
    end
  end

  // WRITE REQUESTS
  // The match takes the head cells that admission and the link slots allow. A cell whose
  // predecessor is about to be written by another ingress, and a first cell behind another of its
  // queue in the placement order, are held back after the match, which leaves their pair unused
  // for the cycle.
  logic [NUM_PORTS-1:0] admitted;
  logic [NUM_PORTS-1:0] cell_want;
  logic [NUM_PORTS-1:0] cell_go;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      cell_want[port] = wcell_valid[port] && !pending_stall[port] && (!wcell_first[port] || admitted[port]);
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      logic first_blocked;
      first_blocked = 1'b0;
      for (int other = 0; other < NUM_PORTS; other++) begin
        if (other != port && cell_want[other] && wcell_first[other] && cell_egress[other] == cell_egress[port]
            && cell_class[other] == cell_class[port] && place_ahead[other][port])
          first_blocked = 1'b1;
      end
      cell_go[port] = !cell_wait[port] && !(wcell_first[port] && first_blocked);
      first_pick[port] = cell_want[port] && wcell_first[port] && !first_blocked;
    end
  end

  // PLACEMENT
  logic [NUM_PAIRS-1:0]             prefer_high;
  logic [NUM_PAIRS-1:0][2:0]        pair_order;
  logic [NUM_BANKS-1:0]             taken;
  logic [NUM_BANKS-1:0]             bank_write;

  swc_bm_place #(
    .NUM_BANKS (NUM_BANKS),
    .NUM_PAIRS (NUM_PAIRS)
  ) u_place (
    .ahead            (place_ahead),
    .cell_want        (cell_want),
    .cell_go          (cell_go),
    .cell_own         (cell_own),
    .cell_avoid       (cell_avoid),
    .cell_avoid_valid (cell_avoid_valid),
    .held_valid       (held_valid),
    .held_row         (held_row),
    .prefer_high      (prefer_high),
    .pair_order       (pair_order),
    .link_busy        (link_busy | defer_own_q),
    .pair_held        (defer_q),
    .read_valid       (read_valid),
    .read_granted     (read_granted),
    .read_need        (read_need),
    .read_bank        (read_bank),
    .read_row         (read_row),
    .bank_read        (bank_read),
    .write_en         (write_en),
    .write_half       (write_half),
    .write_row        (write_row),
    .write_defer      (write_defer),
    .own_half         (own_half),
    .own_row          (own_row),
    .own_now          (own_now),
    .bank_write       (bank_write),
    .write_select     (write_select),
    .write_pair       (write_pair),
    .pop              (pop),
    .taken            (taken)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      defer_q <= '0;
      defer_own_q <= '0;
      bank_hold <= '0;
    end else begin
      defer_q <= write_defer;
      for (int bank = 0; bank < NUM_BANKS; bank++)
        bank_hold[bank] <= write_defer[bank / 2] && write_half[bank / 2] == 1'(bank % 2);
      for (int pair = 0; pair < NUM_PAIRS; pair++)
        defer_own_q[pair] <= write_en[pair] && |(write_select[pair] & cell_own) && !own_now[pair];
    end
  end

  always_ff @(posedge clk) begin
    placed_half_q <= write_half;
    placed_row_q <= write_row;
    hold_row_q <= write_row;
  end

  assign wcell_pop = pop;

  always_comb begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      wxbar_sel[pair*NUM_PORTS +: NUM_PORTS] = write_select[pair];
      pair_wr_deferred[pair] = defer_q[pair];
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_wr_en[bank] = bank_write[bank] || bank_hold[bank];
      bank_wr_row[bank*ROW_W +: ROW_W] = bank_hold[bank] ? placed_row_q[bank / 2] : held_row[bank];
    end
  end

  // QUEUE EVENTS
  // The selects are decoded from the head fields and the match, ahead of the late cancels, which
  // enter only as enables. A queue sees at most one first cell and one announced cell per cycle.
  logic [NUM_QUEUES-1:0]               first_any;
  logic [NUM_QUEUES-1:0]               announce_any;
  logic [NUM_QUEUES-1:0][2:0]          announce_pair;
  logic [NUM_QUEUES-1:0][INFO_W-1:0]   announce_info;

  always_comb begin
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      first_any[queue] = 1'b0;
      announce_any[queue] = 1'b0;
      announce_pair[queue] = '0;
      announce_info[queue] = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (cell_queue[port][queue]) begin
          first_any[queue] = first_any[queue] | (pop[port] && wcell_first[port]);
          announce_any[queue] = announce_any[queue] | (pop[port] && cell_announce[port]);
          if (cell_announce[port] && pop[port]) begin
            announce_pair[queue] = announce_pair[queue] | write_pair[port];
            announce_info[queue] = announce_info[queue] | cell_info[port];
          end
        end
      end
    end
  end

  // REGISTERS
  // The rotating order is kept decoded, as a matrix of which port comes first.
  logic [2:0] rotation_next;

  assign rotation_next = (rotation_q == 3'(NUM_PORTS - 1)) ? 3'd0 : rotation_q + 3'd1;

  function automatic logic [2:0] distance(input int port, input logic [2:0] origin);
    return (3'(port) >= origin) ? 3'(port) - origin : 3'(port + NUM_PORTS) - origin;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      rotation_q <= '0;
      for (int a = 0; a < NUM_PORTS; a++)
        for (int b = 0; b < NUM_PORTS; b++)
          ahead_q[a][b] <= a < b;
      posted_count_q <= '0;
      posted_new_q <= '0;
      tlp_new_q <= '0;
      chain_new_q <= '0;
      release_valid_q <= '0;
    end else begin
      rotation_q <= rotation_next;
      for (int a = 0; a < NUM_PORTS; a++)
        for (int b = 0; b < NUM_PORTS; b++)
          ahead_q[a][b] <= distance(a, rotation_next) < distance(b, rotation_next);
      for (int egress = 0; egress < NUM_PORTS; egress++) begin
        posted_count_q[egress] <= posted_count[egress];
        posted_new_q[egress] <= first_any[egress * NUM_CLASSES + int'(CLASS_P)];
      end
      tlp_new_q <= first_any;
      chain_new_q <= announce_any;
      release_valid_q <= free_valid;
    end
  end

  // PLACEMENT ORDER
  // Below 8 banks fewer pairs than head cells are free in most cycles, and the rotating order
  // alone lets one ingress fall behind the others for hundreds of cycles. An ingress whose cell
  // could go and got no pair therefore comes first in the next cycle.
  if (NUM_BANKS < 8) begin : g_waited_first
    logic [NUM_PORTS-1:0] waited;

    assign waited = cell_want & cell_go & ~pop;

    always_ff @(posedge clk) begin
      if (rst) begin
        for (int a = 0; a < NUM_PORTS; a++)
          for (int b = 0; b < NUM_PORTS; b++)
            place_ahead[a][b] <= a < b;
      end else begin
        for (int a = 0; a < NUM_PORTS; a++)
          for (int b = 0; b < NUM_PORTS; b++)
            place_ahead[a][b] <= (waited[a] && !waited[b])
                                 || (waited[a] == waited[b] && distance(a, rotation_next) < distance(b, rotation_next));
      end
    end
  end else begin : g_rotating
    assign place_ahead = ahead_q;
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      written_addr_q[pair] <= {3'(pair), write_half[pair], write_row[pair]};
    end
    chain_new_pair_q <= announce_pair;
    chain_new_info_q <= announce_info;
    release_addr_q <= free_addr;
  end

  // A cell announced on chain_new takes its address from written_addr_q in the cycle of the pulse.
  always_comb begin
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      tlp_new[queue] = tlp_new_q[queue];
      chain_new[queue] = chain_new_q[queue];
      chain_new_addr[queue*ADDR_W +: ADDR_W] = '0;
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        if (chain_new_pair_q[queue] == 3'(pair))
          chain_new_addr[queue*ADDR_W +: ADDR_W] = written_addr_q[pair];
      end
      chain_new_info[queue*INFO_W +: INFO_W] = chain_new_info_q[queue];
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
  logic [4:0] tails_second_q;

  always_ff @(posedge clk) begin
    logic [4:0] sum;
    sum = '0;
    for (int egress = 0; egress < NUM_PORTS; egress++)
      sum = sum + 5'(tail_pairs[egress*2 +: 2]);
    if (rst)
      tails_second_q <= '0;
    else
      tails_second_q <= sum;
  end

  swc_bm_admit #(
    .NUM_BANKS (NUM_BANKS)
  ) u_admit (
    .clk              (clk),
    .rst_q            (rst_q),
    .adm_valid        (adm_valid),
    .adm_egress       (adm_egress),
    .adm_class        (adm_class),
    .adm_cells        (adm_cells),
    .adm_replaced     (adm_replaced),
    .first_written    (pop & wcell_first),
    .alpha            (alpha),
    .np_pool          (np_pool),
    .cpl_pool         (cpl_pool),
    .done_valid       (done_valid),
    .done_src         (done_src),
    .done_pool        (done_pool),
    .done_cells       (done_cells),
    .done_queue_class (done_queue_class),
    .tails_second     (tails_second_q),
    .admitted         (admitted)
  );

  // ENTRY-WRITTEN MAP
  swc_bm_next_map #(
    .NUM_BANKS (NUM_BANKS),
    .NUM_PAIRS (NUM_PAIRS)
  ) u_next_map (
    .clk             (clk),
    .rst_q           (rst_q),
    .set_valid       (entry_set),
    .set_row         (entry_row_set),
    .released        (released),
    .link_rd_en      (link_read),
    .link_rd_half    (link_read_half),
    .link_rd_row     (link_read_row),
    .read_bank       (read_bank_q),
    .read_link       (read_link_q),
    .read_next_valid (rd_next_valid),
    .slot_named          (slot_lookup),
    .slot_named_written  (slot_lookup_written),
    .own_named           (own_lookup),
    .own_named_written   (own_lookup_written)
  );

endmodule
