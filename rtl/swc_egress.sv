// Egress port: link credits, class head cells, ordering scheduler, staging cells and the tx beat stream.
module swc_egress
  import swc_pkg::*;
#(
  parameter int PORT = 0,
  parameter int NUM_BANKS = 8
) (
  input  logic                                 clk,
  input  logic                                 clk_root,      // ungated clock of the cell-wide registers' gates
  input  logic                                 cells_enable,  // shift-group enable of the cell-wide registers
  input  logic                                 rst_n,
  input  logic                                 test_mode,

  output logic                                 tx_valid,
  output logic                                 tx_sop,
  output logic                                 tx_eop,
  output logic [BEAT_W-1:0]                    tx_data,
  input  logic                                 tx_ready,

  input  logic                                 cr_valid,
  input  logic [1:0]                           cr_class,
  input  logic [3:0]                           cr_hdr,
  input  logic [7:0]                           cr_data,

  input  logic [2:0]                           tlp_new,
  input  logic [3*ADDR_W-1:0]                  tlp_new_addr,
  output logic [1:0]                           rd_req,
  output logic [2*ADDR_W-1:0]                  rd_addr,
  input  logic [1:0]                           rd_gnt,
  input  logic                                 rd_valid,
  input  logic                                 rd_written,
  input  logic                                 rd_next_valid,
  input  logic [CELL_W-1:0]                    rd_data,
  input  logic [LINK_W-1:0]                    rd_link,

  input  logic [(NUM_BANKS+1)/2-1:0]           lw_valid,
  input  logic [(NUM_BANKS+1)/2*ADDR_W-1:0]    lw_cell,
  input  logic [(NUM_BANKS+1)/2*ADDR_W-1:0]    lw_next,

  output logic                                 free_valid,
  output logic [ADDR_W-1:0]                    free_addr,
  output logic                                 done_valid,
  output logic [2:0]                           done_src,
  output logic [1:0]                           done_pool,
  output logic [CELLS_W-1:0]                   done_cells,
  output logic [1:0]                           done_queue_class,

  output logic                                 rel_valid,
  output logic [2:0]                           rel_src,
  output logic [1:0]                           rel_class,     // one cycle after rel_valid
  output logic [5:0]                           rel_data
);

  localparam int PAIRS = (NUM_BANKS + 1) / 2;
  localparam int HDR_CREDIT_W = 8;
  localparam int DATA_CREDIT_W = 12;
  localparam int WAITING_W = 10;
  localparam int STAGE_CELLS = 6;
  localparam int STAGE_COUNT_W = 3;
  localparam int FREE_DEPTH = 6;
  localparam int FREE_COUNT_W = 4;
  localparam int FREE_SOURCES = 5;

  // Round robin among three requesters, starting after the last winner.
  function automatic logic [2:0] round_robin(input logic [2:0] request, input logic [1:0] last);
    logic [2:0] above;
    logic [2:0] masked;
    logic [2:0] pool;
    above = (last == 2'd0) ? 3'b110 : (last == 2'd1) ? 3'b100 : 3'b000;
    masked = request & above;
    pool = (masked != 3'b000) ? masked : request;
    return pool & ~(pool << 1) & ~(pool << 2);
  endfunction

  function automatic logic [1:0] index_of(input logic [2:0] one_hot);
    case (one_hot)
      3'b010:  return 2'd1;
      3'b100:  return 2'd2;
      default: return 2'd0;
    endcase
  endfunction

  // A TLP fits in one cell when it has no payload or at most four DWs of it.
  function automatic logic one_cell(input logic [BEAT_W-1:0] header);
    logic [9:0] length;
    length = hdr_length(header);
    return !hdr_has_data(header) || ((length[9:3] == 7'd0) && (length[2:0] != 3'd0) &&
                                     !(length[2] && (length[1:0] != 2'd0)));
  endfunction

  // RESET
  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst_n;

  // CREDIT EDGE REGISTER
  // The returned amounts are split by class on the way in, which keeps the class decode off the
  // credit to pick path.
  logic [3:0] cr_hdr_q [NUM_CLASSES];
  logic [7:0] cr_data_q [NUM_CLASSES];

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_credit_edge
    logic returned;

    assign returned = cr_valid && (cr_class == 2'(c));

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        cr_hdr_q[c] <= '0;
        cr_data_q[c] <= '0;
      end else begin
        cr_hdr_q[c] <= returned ? cr_hdr : 4'd0;
        cr_data_q[c] <= returned ? cr_data : 8'd0;
      end
    end
  end

  // LATE NEXT BROADCAST
  // The buffer manager registers the broadcast twice before it gets here, and the six egresses share
  // the second register. It is decided after the reads of its cycle, so comparing it at once would
  // close a loop through the read address.
  logic [ADDR_W-1:0] late_cell [PAIRS];
  logic [ADDR_W-1:0] late_next [PAIRS];

  for (genvar p = 0; p < PAIRS; p++) begin : g_late_next
    assign late_cell[p] = lw_cell[p*ADDR_W +: ADDR_W];
    assign late_next[p] = lw_next[p*ADDR_W +: ADDR_W];
  end

  // STATE DECLARATIONS
  localparam int INFO_W = LINK_W - LINK_SOURCE_LSB;

  logic [CELL_W-1:0]        head_cell [NUM_CLASSES];
  logic [INFO_W-1:0]        head_info [NUM_CLASSES]; // link bits from the source field up
  logic [NUM_CLASSES-1:0]   head_valid_q;
  logic [NUM_CLASSES-1:0]   head_hot_q;          // head may leave soon, so its successor is read ahead
  logic [ADDR_W-1:0]        chain_ptr_q [NUM_CLASSES];
  logic [NUM_CLASSES-1:0]   chain_valid_q;       // a TLP has been announced since reset
  logic [NUM_CLASSES-1:0]   chain_await_q;       // pointer is the cell whose next is awaited
  logic [NUM_CLASSES-1:0]   chain_held_q;        // pointer lies inside the head TLP or its continuation
  logic [WAITING_W-1:0]     waiting_q [NUM_CLASSES]; // counts a head load one cycle late
  logic [NUM_CLASSES-1:0]   took_q;
  logic [NUM_CLASSES-1:0]   waiting_any_q;       // at least one TLP waits behind the head
  logic [NUM_CLASSES-1:0]   waiting_many_q;      // at least two
  logic [1:0]               refill_last_q;
  logic [NUM_CLASSES-1:0]   single_guess_q;      // the class's last head fitted in one cell

  logic [HDR_CREDIT_W-1:0]  hdr_credit_q [NUM_CLASSES];
  logic [DATA_CREDIT_W-1:0] data_credit_q [NUM_CLASSES];
  logic [ORDER_W-1:0]       posted_announced_q;  // posted TLPs announced since reset
  logic [WAITING_W-1:0]     posted_pending_q;    // announced and not yet picked
  logic                     posted_picked_q;
  logic [1:0]               pick_last_q;

  logic [CELL_W-1:0]        stage_cell [STAGE_CELLS];
  logic [STAGE_CELLS-1:0]   stage_first_q;
  logic [STAGE_CELLS-1:0]   stage_last_q;
  logic [STAGE_CELLS-1:0]   stage_two_q;
  logic [STAGE_CELLS-1:0]   stage_write_q;       // one-hot
  logic [STAGE_CELLS-1:0]   stage_read_q;        // one-hot
  logic [STAGE_COUNT_W-1:0] stage_count_q;
  logic                     stage_beat_q;        // next beat of the front cell

  logic                     cont_active_q;       // cells of the committed TLP still to be read
  logic                     cont_await_q;
  logic [ADDR_W-1:0]        cont_ptr_q;
  logic [CELLS_W-1:0]       cont_left_q;
  logic                     cont_last_q;         // the next continuation cell ends the TLP
  logic                     cont_odd_q;          // the last cell holds two beats
  logic [1:0]               cont_class_q;
  logic [2:0]               cont_src_q;
  logic                     cont_replaced_q;
  logic                     cont_replaced_data_q;
  logic [5:0]               cont_credits_q;
  logic [CELLS_W-1:0]       cont_cells_q;

  logic                     flight_q;            // a read was granted last cycle
  logic                     flight_head_q;
  logic                     flight_match_q;      // the head read still names the next first cell
  logic                     flight_keep_q;       // the continuation read belongs to the committed TLP
  logic [NUM_CLASSES-1:0]   flight_class_q;      // one-hot
  logic [NUM_CLASSES-1:0]   flight_here_q;       // head read of this class arrives now
  logic [ADDR_W-1:0]        flight_addr_q;

  logic                     tx_valid_q;
  logic                     tx_sop_q;
  logic                     tx_eop_q;
  logic [BEAT_W-1:0]        tx_data_n;           // inverted

  // HEAD DECODE
  logic [NUM_CLASSES-1:0]   head_has_data;
  logic [10:0]              head_dwords [NUM_CLASSES];
  logic [8:0]               head_credits [NUM_CLASSES];
  logic [CELLS_W-1:0]       head_cells [NUM_CLASSES];
  logic [NUM_CLASSES-1:0]   head_order_ok;

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_decode
    logic [127:0]       header;
    logic [ORDER_W-1:0] stamp;
    logic [ORDER_W-1:0] younger;
    logic               may_pass;

    assign header = head_cell[c][127:0];
    assign head_has_data[c] = hdr_has_data(header);
    assign head_dwords[c] = (hdr_length(header) == 10'd0) ? 11'd1024 : {1'b0, hdr_length(header)};
    assign head_credits[c] = hdr_data_credits(header);
    assign head_cells[c] = CELLS_W'((head_credits[c] + 9'd2) >> 1);

    // Reads never pass an older posted TLP. Relaxed ordering lets only completions and requests with data pass.
    // The head waits while fewer posted TLPs were announced after its stamp than are still pending.
    // Both counts stay within the posted TLPs held in the buffer, so the compare never wraps, however
    // many posted TLPs have passed a blocked head.
    assign stamp = head_info[c][LINK_ORDER_LSB-LINK_SOURCE_LSB +: ORDER_W];
    assign younger = posted_announced_q - stamp;
    // RO lets a completion pass older posted TLPs; a non-posted request needs ID-based ordering, not taken here
    assign may_pass = hdr_ro(header) && (c == int'(CLASS_CPL));
    assign head_order_ok[c] = (c == int'(CLASS_P)) || may_pass || (younger >= ORDER_W'(posted_pending_q));
  end

  // CREDIT CHECK
  // Counter sums are kept whole, so that the pick only selects between finished values instead of
  // being folded into their carry chains by synthesis.
  logic [NUM_CLASSES-1:0]   credit_ok;
  (* keep *) logic [HDR_CREDIT_W-1:0]  hdr_sum [NUM_CLASSES];
  (* keep *) logic [HDR_CREDIT_W-1:0]  hdr_left [NUM_CLASSES];
  (* keep *) logic [DATA_CREDIT_W-1:0] data_sum [NUM_CLASSES];
  (* keep *) logic [DATA_CREDIT_W-1:0] data_left [NUM_CLASSES];

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_credit
    logic [DATA_CREDIT_W+2:0] margin;

    assign hdr_sum[c] = hdr_credit_q[c] + HDR_CREDIT_W'(cr_hdr_q[c]);
    assign hdr_left[c] = hdr_credit_q[c] + HDR_CREDIT_W'(cr_hdr_q[c]) - 1'b1;
    assign data_sum[c] = data_credit_q[c] + DATA_CREDIT_W'(cr_data_q[c]);
    assign data_left[c] = data_credit_q[c] + DATA_CREDIT_W'(cr_data_q[c]) - DATA_CREDIT_W'(head_credits[c]);

    // Four DWs per data credit, so the payload fits when it is at most four times the credits.
    assign margin = {1'b0, data_credit_q[c], 2'b00} + {5'd0, cr_data_q[c], 2'b00} - {4'd0, head_dwords[c]};
    assign credit_ok[c] = ((hdr_credit_q[c] != '0) || (cr_hdr_q[c] != '0)) &&
                          (!head_has_data[c] || !margin[DATA_CREDIT_W+2]);
  end

  // PICK
  logic                     can_pick;
  logic [NUM_CLASSES-1:0]   eligible;
  logic [NUM_CLASSES-1:0]   pick;
  logic                     pick_any;
  logic [1:0]               pick_class;

  assign can_pick = !cont_active_q && (stage_count_q != STAGE_COUNT_W'(STAGE_CELLS));
  assign eligible = head_valid_q & credit_ok & head_order_ok & {NUM_CLASSES{can_pick}};
  assign pick = round_robin(eligible, pick_last_q);
  assign pick_any = |pick;
  assign pick_class = index_of(pick);

  logic [INFO_W-1:0]        picked_info;
  logic [5:0]               picked_credits;
  logic [CELLS_W-1:0]       picked_cells;

  always_comb begin
    picked_info = '0;
    picked_credits = '0;
    picked_cells = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      picked_info = picked_info | (head_info[c] & {INFO_W{pick[c]}});
      picked_credits = picked_credits | (head_credits[c][5:0] & {6{pick[c]}});
      picked_cells = picked_cells | (head_cells[c] & {CELLS_W{pick[c]}});
    end
  end

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_counters
    always_ff @(posedge clk) begin
      if (!rst_q) begin
        hdr_credit_q[c] <= '0;
        data_credit_q[c] <= '0;
      end else if (pick[c]) begin
        hdr_credit_q[c] <= hdr_left[c];
        data_credit_q[c] <= data_left[c];
      end else begin
        hdr_credit_q[c] <= hdr_sum[c];
        data_credit_q[c] <= data_sum[c];
      end
    end
  end

  // POSTED COUNTS
  // The announced count steps with tlp_new, so it counts the same first cells as the stamp.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      pick_last_q <= 2'd2;
      posted_announced_q <= '0;
      posted_pending_q <= '0;
      posted_picked_q <= 1'b0;
    end else begin
      if (pick_any)
        pick_last_q <= pick_class;
      if (tlp_new[CLASS_P])
        posted_announced_q <= posted_announced_q + 1'b1;
      posted_pending_q <= posted_pending_q + WAITING_W'(tlp_new[CLASS_P]) - WAITING_W'(pick[CLASS_P]);
      posted_picked_q <= pick[CLASS_P];
    end
  end

  // READ ARRIVALS
  logic              arrive;
  logic              arrive_cont;
  logic              accept_cont;
  logic              arrive_head;
  logic              accept_head;
  logic              arrive_single;
  logic [ADDR_W-1:0] link_next;

  assign arrive = flight_q && rd_valid;
  assign arrive_cont = arrive && !flight_head_q;
  assign accept_cont = arrive_cont && rd_written && flight_keep_q;
  assign arrive_head = arrive && flight_head_q;
  assign arrive_single = one_cell(rd_data[BEAT_W-1:0]);
  assign link_next = rd_link[LINK_NEXT_LSB +: ADDR_W];

  assign accept_head = arrive_head && rd_written && flight_match_q &&
                       ((flight_class_q & (~head_valid_q | pick)) != '0);

  // Where the cell that follows an accepted arrival will come from: its next field if it was
  // written before the read, otherwise the broadcast for the arriving cell.
  logic [ADDR_W-1:0] follow_ptr;

  assign follow_ptr = rd_next_valid ? link_next : flight_addr_q;

  // POINTER RESOLUTION
  // The three class chains and the continuation each watch the broadcast for the cell they wait on.
  localparam int WATCHERS = NUM_CLASSES + 1;

  logic [ADDR_W-1:0]   watch_cell [WATCHERS];
  logic [WATCHERS-1:0] watch_match;
  logic [ADDR_W-1:0]   watch_next [WATCHERS];

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_watch_chain
    assign watch_cell[c] = chain_ptr_q[c];
  end

  assign watch_cell[NUM_CLASSES] = cont_ptr_q;

  for (genvar w = 0; w < WATCHERS; w++) begin : g_watch
    logic [PAIRS-1:0] pair_match;

    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      assign pair_match[p] = lw_valid[p] && (late_cell[p] == watch_cell[w]);
    end

    always_comb begin
      watch_next[w] = '0;
      for (int p = 0; p < PAIRS; p++)
        watch_next[w] = watch_next[w] | (late_next[p] & {ADDR_W{pair_match[p]}});
    end

    assign watch_match[w] = pair_match != '0;
  end

  logic [NUM_CLASSES-1:0] chain_hit;
  logic [ADDR_W-1:0]      chain_resolved [NUM_CLASSES];
  logic [NUM_CLASSES-1:0] chain_resolved_await;

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_resolve
    assign chain_hit[c] = chain_await_q[c] && watch_match[c];
    assign chain_resolved[c] = chain_hit[c] ? watch_next[c] : chain_ptr_q[c];
    assign chain_resolved_await[c] = chain_await_q[c] && !chain_hit[c];
  end

  logic              cont_hit;
  logic [ADDR_W-1:0] cont_resolved;

  assign cont_hit = cont_await_q && watch_match[NUM_CLASSES];
  assign cont_resolved = watch_next[NUM_CLASSES];

  // CONTINUATION READS
  // While no TLP is being read, the second cell of the head most likely to be picked is read one
  // cycle early. It is kept only if that head was picked at the edge before it arrives. A blocked
  // head is woken by a credit return of its class or by a posted pick, which keeps credit to start
  // at two cycles for TLPs of several cells.
  logic                   cont_room;
  logic [NUM_CLASSES-1:0] early_candidates;
  logic [2:0]             early_class;
  logic                   early_request;

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_early
    logic wake;

    assign wake = head_hot_q[c] || (cr_hdr_q[c] != '0) || (cr_data_q[c] != '0) ||
                  ((c != int'(CLASS_P)) && posted_picked_q);
    assign early_candidates[c] = head_valid_q[c] && wake && chain_held_q[c] && !chain_await_q[c];
  end

  assign early_class = round_robin(early_candidates, pick_last_q);
  assign early_request = (early_candidates != '0) && (stage_count_q <= STAGE_COUNT_W'(1));
  assign cont_room = ({1'b0, stage_count_q} + {3'b000, flight_q && !flight_head_q}) <=
                     (STAGE_COUNT_W+1)'(STAGE_CELLS - 1);

  logic [ADDR_W-1:0] early_addr;

  always_comb begin
    early_addr = '0;
    for (int c = 0; c < NUM_CLASSES; c++)
      early_addr = early_addr | (chain_ptr_q[c] & {ADDR_W{early_class[c]}});
  end

  // NEXT CELL CHASE
  // Only a select sits between the link data and the read address, since this path ends at the
  // bank macro pins within the cycle. The next field itself is never qualified on the way.
  assign rd_req[0] = cont_active_q ? (cont_room && (accept_cont ? (!cont_last_q && rd_next_valid) : !cont_await_q))
                                   : early_request;
  assign rd_addr[ADDR_W-1:0] = accept_cont ? link_next : cont_active_q ? cont_ptr_q : early_addr;

  logic [ADDR_W-1:0] picked_ptr;
  logic              picked_await;

  always_comb begin
    picked_ptr = '0;
    picked_await = 1'b0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      picked_ptr = picked_ptr | (chain_resolved[c] & {ADDR_W{pick[c]}});
      picked_await = picked_await || (chain_resolved_await[c] && pick[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cont_active_q <= 1'b0;
      cont_await_q <= 1'b0;
      cont_class_q <= CLASS_P;
    end else if (pick_any) begin
      cont_active_q <= picked_cells != CELLS_W'(1);
      cont_await_q <= picked_await && (picked_cells != CELLS_W'(1));
      cont_class_q <= pick_class;
    end else if (accept_cont) begin
      if (cont_last_q) begin
        cont_active_q <= 1'b0;
        cont_await_q <= 1'b0;
      end else begin
        cont_await_q <= !rd_next_valid;
      end
    end else if (cont_hit) begin
      cont_await_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_any) begin
      cont_ptr_q <= picked_ptr;
      cont_left_q <= picked_cells - 1'b1;
      cont_last_q <= picked_cells == CELLS_W'(2);
      cont_odd_q <= picked_credits[0];
    end else if (accept_cont) begin
      cont_ptr_q <= follow_ptr;
      cont_left_q <= cont_left_q - 1'b1;
      cont_last_q <= cont_left_q == CELLS_W'(2);
    end else if (cont_hit) begin
      cont_ptr_q <= cont_resolved;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_any) begin
      cont_src_q <= picked_info[0 +: 3];
      cont_replaced_q <= picked_info[LINK_REPLACED_BIT-LINK_SOURCE_LSB];
      cont_replaced_data_q <= picked_info[LINK_REPLACED_DATA_BIT-LINK_SOURCE_LSB];
      cont_credits_q <= picked_credits;
      cont_cells_q <= picked_cells;
    end
  end

  // HEAD REFILL
  // A class asks for its next first cell from the stored pointer, or chases the next field of a
  // cell that ends a TLP and arrives now, so that short TLPs of one class can leave back to back.
  logic [NUM_CLASSES-1:0] static_request;
  logic [NUM_CLASSES-1:0] chase_request;
  logic                   chase_go;
  logic                   chase_win;
  logic [2:0]             refill_win;

  logic [NUM_CLASSES-1:0] static_win;
  logic [NUM_CLASSES-1:0] chase_first;
  logic [NUM_CLASSES-1:0] ahead [NUM_CLASSES];   // classes served before c in this round

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      ahead[c] = '0;
      for (int d = 0; d < NUM_CLASSES; d++) begin
        int from_last_d;
        int from_last_c;
        from_last_d = (d - int'(refill_last_q) + 2 * NUM_CLASSES - 1) % NUM_CLASSES;
        from_last_c = (c - int'(refill_last_q) + 2 * NUM_CLASSES - 1) % NUM_CLASSES;
        ahead[c][d] = from_last_d < from_last_c;
      end
    end
  end

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_refill
    logic chase_head;
    logic chase_cont;

    assign static_request[c] = chain_valid_q[c] && !chain_await_q[c] && !chain_held_q[c] &&
                               waiting_any_q[c] && !flight_here_q[c] && (!head_valid_q[c] || head_hot_q[c]);
    assign chase_head = flight_here_q[c] && rd_valid && flight_match_q && waiting_many_q[c] && single_guess_q[c];
    assign chase_cont = arrive_cont && flight_keep_q && cont_last_q && (cont_class_q == 2'(c)) &&
                        !head_valid_q[c] && waiting_any_q[c];
    assign chase_request[c] = chase_head || chase_cont;
    assign chase_first[c] = (static_request & ahead[c]) == '0;
  end

  // The chase wins the address before the cell is seen, so the read data only gates the request. A
  // head is chased past only when its class's last head fitted in one cell, which keeps the header
  // decode off this path. A wrong guess reads the head's second cell, which is then dropped.
  assign chase_go = rd_written && rd_next_valid;
  assign static_win = round_robin(static_request, refill_last_q);
  assign chase_win = (chase_request & chase_first) != '0;
  assign refill_win = chase_win ? chase_request : static_win;

  logic [ADDR_W-1:0] refill_addr;

  always_comb begin
    refill_addr = '0;
    for (int c = 0; c < NUM_CLASSES; c++)
      refill_addr = refill_addr | (chain_ptr_q[c] & {ADDR_W{static_win[c]}});
  end

  assign rd_req[1] = chase_win ? chase_go : (static_win != '0);
  assign rd_addr[2*ADDR_W-1:ADDR_W] = chase_win ? link_next : refill_addr;

  logic [NUM_CLASSES-1:0] take_head;
  logic [NUM_CLASSES-1:0] cont_end;

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_chain
    logic [WAITING_W-1:0] waiting_next;

    assign take_head[c] = accept_head && flight_class_q[c];
    assign cont_end[c] = accept_cont && cont_last_q && (cont_class_q == 2'(c));
    assign waiting_next = waiting_q[c] - WAITING_W'(took_q[c]) + WAITING_W'(tlp_new[c]);

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        head_valid_q[c] <= 1'b0;
        head_hot_q[c] <= 1'b1;
        single_guess_q[c] <= 1'b1;
        chain_valid_q[c] <= 1'b0;
        chain_await_q[c] <= 1'b0;
        chain_held_q[c] <= 1'b0;
        waiting_q[c] <= '0;
        took_q[c] <= 1'b0;
        waiting_any_q[c] <= 1'b0;
        waiting_many_q[c] <= 1'b0;
      end else begin
        head_valid_q[c] <= take_head[c] || (head_valid_q[c] && !pick[c]);
        head_hot_q[c] <= !head_valid_q[c] || pick[c] || (credit_ok[c] && head_order_ok[c]);
        if (take_head[c])
          single_guess_q[c] <= arrive_single;
        if (!chain_valid_q[c]) begin
          chain_valid_q[c] <= tlp_new[c];
        end else if (take_head[c] || cont_end[c]) begin
          chain_await_q[c] <= !rd_next_valid;
          chain_held_q[c] <= take_head[c] && !arrive_single;
        end else if (pick[c] && chain_held_q[c]) begin
          chain_await_q[c] <= 1'b0;
        end else if (chain_hit[c]) begin
          chain_await_q[c] <= 1'b0;
        end
        waiting_q[c] <= waiting_next;
        took_q[c] <= take_head[c];
        waiting_any_q[c] <= take_head[c] ? (waiting_next >= WAITING_W'(2)) : (waiting_next != '0);
        waiting_many_q[c] <= take_head[c] ? (waiting_next >= WAITING_W'(3)) : (waiting_next >= WAITING_W'(2));
      end
    end

    // The pointer passes to the continuation at the pick of a TLP of several cells, and comes back
    // with the next field of its last cell.
    always_ff @(posedge clk) begin
      if (!chain_valid_q[c])
        chain_ptr_q[c] <= tlp_new_addr[c*ADDR_W +: ADDR_W];
      else if (take_head[c] || cont_end[c])
        chain_ptr_q[c] <= follow_ptr;
      else if (chain_hit[c])
        chain_ptr_q[c] <= chain_resolved[c];
    end

    logic              head_clk;
    logic [CELL_W-1:0] cell_n;                   // inverted
    logic [INFO_W-1:0] info_q;

    swc_clock_gate u_head_gate (
      .clk         (clk_root),
      .enable      (take_head[c] && cells_enable),
      .test_enable (test_mode && cells_enable),
      .gated_clk   (head_clk)
    );

    // The head cell and the tx beat are held inverted. The scan flop has only an inverted output,
    // and in this polarity synthesis needs no inverter behind the 768 head bits and the 128 tx bits.
    always_ff @(posedge head_clk) begin
      cell_n <= ~rd_data;
      info_q <= rd_link[LINK_W-1:LINK_SOURCE_LSB];
    end

    assign head_cell[c] = ~cell_n;
    assign head_info[c] = info_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_q)
      refill_last_q <= 2'd2;
    else if (rd_gnt[1])
      refill_last_q <= index_of(refill_win);
  end

  // GRANTED READ
  // Whether a read will still be wanted on arrival is settled at the grant. A static refill and a
  // chase from a finished continuation always name the next first cell. A chase from a head cell
  // does so only if that cell was taken. A continuation read belongs to the committed TLP, and an
  // early read only if its head was picked at the grant edge.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      flight_q <= 1'b0;
      flight_head_q <= 1'b0;
      flight_match_q <= 1'b0;
      flight_keep_q <= 1'b0;
      flight_here_q <= '0;
    end else begin
      flight_here_q <= refill_win & {NUM_CLASSES{rd_gnt[1]}};
      flight_q <= rd_gnt[0] || rd_gnt[1];
      flight_head_q <= rd_gnt[1];
      flight_match_q <= !(chase_win && arrive_head) || (accept_head && arrive_single);
      flight_keep_q <= cont_active_q || ((pick & early_class) != '0);
    end
    flight_class_q <= refill_win;
    flight_addr_q <= rd_gnt[1] ? rd_addr[2*ADDR_W-1:ADDR_W] : rd_addr[ADDR_W-1:0];
  end

  // STAGING CELLS
  logic                   stage_push;
  logic                   stage_pop;
  logic [CELL_W-1:0]      stage_in;
  logic [CELL_W-1:0]      head_pick_cell;
  logic                   push_first;
  logic                   push_last;
  logic                   push_two;

  always_comb begin
    head_pick_cell = '0;
    for (int c = 0; c < NUM_CLASSES; c++)
      head_pick_cell = head_pick_cell | (head_cell[c] & {CELL_W{pick[c]}});
  end

  // A pick and a continuation cell never meet: a pick waits until the committed TLP is fully read.
  // Every cell holds two beats except a last cell of a TLP with an even number of data credits.
  assign stage_push = pick_any || accept_cont;
  assign stage_in = cont_active_q ? rd_data : head_pick_cell;
  assign push_first = !cont_active_q;
  assign push_last = cont_active_q ? cont_last_q : (picked_cells == CELLS_W'(1));
  assign push_two = cont_active_q ? (!cont_last_q || cont_odd_q) : ((picked_cells != CELLS_W'(1)) || picked_credits[0]);

  for (genvar k = 0; k < STAGE_CELLS; k++) begin : g_stage
    logic              stage_clk;
    logic              load;
    logic [CELL_W-1:0] cell_q;

    assign load = stage_push && stage_write_q[k];

    swc_clock_gate u_stage_gate (
      .clk         (clk_root),
      .enable      (load && cells_enable),
      .test_enable (test_mode && cells_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk)
      cell_q <= stage_in;

    assign stage_cell[k] = cell_q;

    always_ff @(posedge clk) begin
      if (load) begin
        stage_first_q[k] <= push_first;
        stage_last_q[k] <= push_last;
        stage_two_q[k] <= push_two;
      end
    end
  end

  // TX OUTPUT
  logic                   front_first;
  logic                   front_last;
  logic                   front_two;
  logic                   hold_start;
  logic                   tx_advance;
  logic                   tx_load;
  logic                   front_done;
  logic [BEAT_W-1:0]      front_beat;
  logic                   tx_clk;

  assign front_first = (stage_first_q & stage_read_q) != '0;
  assign front_last = (stage_last_q & stage_read_q) != '0;
  assign front_two = (stage_two_q & stage_read_q) != '0;

  // One select among the twelve staged beats, decoded from registers.
  always_comb begin
    front_beat = '0;
    for (int k = 0; k < STAGE_CELLS; k++) begin
      front_beat = front_beat | (stage_cell[k][BEAT_W-1:0] & {BEAT_W{stage_read_q[k] && !stage_beat_q}});
      front_beat = front_beat | (stage_cell[k][CELL_W-1:BEAT_W] & {BEAT_W{stage_read_q[k] && stage_beat_q}});
    end
  end

  // The first beat of a TLP of several cells waits until its second cell is staged or arriving, so
  // that a lost continuation read idles the link between TLPs rather than inside one.
  assign hold_start = front_first && !front_last && !stage_beat_q &&
                      (stage_count_q == STAGE_COUNT_W'(1)) && !accept_cont;
  assign tx_advance = !tx_valid_q || tx_ready;
  assign tx_load = tx_advance && (stage_count_q != '0) && !hold_start;
  assign front_done = stage_beat_q || !front_two;
  assign stage_pop = tx_load && front_done;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      stage_write_q <= STAGE_CELLS'(1);
      stage_read_q <= STAGE_CELLS'(1);
      stage_count_q <= '0;
      stage_beat_q <= 1'b0;
    end else begin
      if (stage_push)
        stage_write_q <= {stage_write_q[STAGE_CELLS-2:0], stage_write_q[STAGE_CELLS-1]};
      if (stage_pop)
        stage_read_q <= {stage_read_q[STAGE_CELLS-2:0], stage_read_q[STAGE_CELLS-1]};
      stage_count_q <= stage_count_q + STAGE_COUNT_W'(stage_push) - STAGE_COUNT_W'(stage_pop);
      if (tx_load)
        stage_beat_q <= !front_done;
    end
  end

  swc_clock_gate u_tx_gate (
    .clk         (clk_root),
    .enable      (tx_load && cells_enable),
    .test_enable (test_mode && cells_enable),
    .gated_clk   (tx_clk)
  );

  always_ff @(posedge tx_clk)
    tx_data_n <= ~front_beat;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      tx_valid_q <= 1'b0;
      tx_sop_q <= 1'b0;
      tx_eop_q <= 1'b0;
    end else if (tx_advance) begin
      tx_valid_q <= tx_load;
      tx_sop_q <= tx_load && front_first && !stage_beat_q;
      tx_eop_q <= tx_load && front_last && front_done;
    end
  end

  assign tx_valid = tx_valid_q;
  assign tx_sop = tx_sop_q;
  assign tx_eop = tx_eop_q;
  assign tx_data = ~tx_data_n;

  // FREE QUEUE
  // A cell is freed once its data and its next field are both held, so that no late next write can
  // land in a cell that has been given out again. Frees come from an arrival, registered first to
  // keep the pick off this logic, and from up to four pointers resolved by the broadcast in one
  // cycle. They leave one per cycle. Every held cell waits on at most one pointer, so the queue
  // never holds more than six.
  logic                    arrival_free_q;
  logic [ADDR_W-1:0]       arrival_free_addr_q;
  logic [FREE_SOURCES-1:0] free_push;
  logic [ADDR_W-1:0]       free_push_addr [FREE_SOURCES];
  logic [ADDR_W-1:0]       free_queue_q [FREE_DEPTH];
  logic [ADDR_W-1:0]       free_queue_next [FREE_DEPTH];
  logic [FREE_COUNT_W-1:0] free_count_q;
  logic [FREE_COUNT_W-1:0] free_count_next;
  logic                    free_pop;

  always_ff @(posedge clk) begin
    if (!rst_q)
      arrival_free_q <= 1'b0;
    else
      arrival_free_q <= (accept_head || accept_cont) && rd_next_valid;
    arrival_free_addr_q <= flight_addr_q;
  end

  assign free_push[0] = arrival_free_q;
  assign free_push_addr[0] = arrival_free_addr_q;
  assign free_push[1] = cont_hit;
  assign free_push_addr[1] = cont_ptr_q;

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_free_source
    assign free_push[2+c] = chain_hit[c];
    assign free_push_addr[2+c] = chain_ptr_q[c];
  end

  assign free_pop = free_count_q != '0;

  // Source j goes to the first free entry plus the number of earlier sources pushing. The entry
  // offsets come from registers, so only the push bits arrive late.
  logic [FREE_COUNT_W-1:0] free_base;
  logic [2:0]              push_rank [FREE_SOURCES+1];

  assign free_base = free_count_q - FREE_COUNT_W'(free_pop);

  always_comb begin
    push_rank[0] = '0;
    for (int j = 0; j < FREE_SOURCES; j++)
      push_rank[j+1] = push_rank[j] + 3'(free_push[j]);
  end

  always_comb begin
    for (int k = 0; k < FREE_DEPTH; k++) begin
      logic [FREE_COUNT_W-1:0] offset;
      offset = FREE_COUNT_W'(k) - free_base;
      free_queue_next[k] = (free_pop && (k < FREE_DEPTH - 1)) ? free_queue_q[k+1] : free_queue_q[k];
      for (int j = 0; j < FREE_SOURCES; j++)
        if (free_push[j] && (FREE_COUNT_W'(k) >= free_base) && (offset == FREE_COUNT_W'(push_rank[j])))
          free_queue_next[k] = free_push_addr[j];
    end
  end

  assign free_count_next = free_base + FREE_COUNT_W'(push_rank[FREE_SOURCES]);

  always_ff @(posedge clk) begin
    if (!rst_q)
      free_count_q <= '0;
    else
      free_count_q <= free_count_next;
    free_queue_q <= free_queue_next;
  end

  // The queue entries have no reset, so the address is forced to zero between frees.
  assign free_valid = free_pop;
  assign free_addr = free_queue_q[0] & {ADDR_W{free_pop}};

  // DONE AND RELEASE
  // Accounting and the credit release follow the data of the last cell, not its free, because the
  // free of a last cell waits for the next TLP of the queue. The done event of a one-cell TLP is
  // built from its head register in the cycle after the load, which keeps the header decode off
  // the read data path.
  logic       done_head_q;
  logic       done_cont_q;
  logic [2:0] done_class_q;
  logic [2:0] done_src_d;
  logic       done_replaced_d;
  logic       done_replaced_data_d;
  logic [5:0] done_credits_d;
  logic [4:0] done_cells_d;
  logic [1:0] done_class_d;
  logic [1:0] release_class_d;
  logic [5:0] release_data_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      done_head_q <= 1'b0;
      done_cont_q <= 1'b0;
      done_class_q <= '0;
    end else begin
      done_head_q <= accept_head && arrive_single;
      done_cont_q <= accept_cont && cont_last_q;
      done_class_q <= flight_class_q;
    end
  end

  logic [INFO_W-1:0]  done_head_info;
  logic [5:0]         done_head_credits;
  logic [CELLS_W-1:0] done_head_cells;

  always_comb begin
    done_head_info = '0;
    done_head_credits = '0;
    done_head_cells = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      done_head_info = done_head_info | (head_info[c] & {INFO_W{done_class_q[c]}});
      done_head_credits = done_head_credits | (head_credits[c][5:0] & {6{done_class_q[c]}});
      done_head_cells = done_head_cells | (head_cells[c] & {CELLS_W{done_class_q[c]}});
    end
  end

  always_comb begin
    if (done_head_q) begin
      done_src_d = done_head_info[0 +: 3];
      done_replaced_d = done_head_info[LINK_REPLACED_BIT-LINK_SOURCE_LSB];
      done_replaced_data_d = done_head_info[LINK_REPLACED_DATA_BIT-LINK_SOURCE_LSB];
      done_credits_d = done_head_credits;
      done_cells_d = done_head_cells;
      done_class_d = index_of(done_class_q);
    end else begin
      done_src_d = cont_src_q;
      done_replaced_d = cont_replaced_q;
      done_replaced_data_d = cont_replaced_data_q;
      done_credits_d = cont_credits_q;
      done_cells_d = cont_cells_q;
      done_class_d = cont_class_q;
    end
  end

  assign release_class_d = done_replaced_d ? CLASS_NP : done_class_d;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      done_valid <= 1'b0;
      done_src <= '0;
      done_pool <= '0;
      done_cells <= '0;
      done_queue_class <= '0;
      release_data_q <= '0;
    end else begin
      done_valid <= done_head_q || done_cont_q;
      if (done_head_q || done_cont_q) begin
        done_src <= done_src_d;
        done_pool <= release_class_d;
        done_cells <= done_cells_d;
        done_queue_class <= done_class_d;
        release_data_q <= done_replaced_d ? {5'b00000, done_replaced_data_d} : done_credits_d;
      end
    end
  end

  // The release goes to every ingress, which registers only whether it matches. Its amounts are
  // registered once more here, so that they arrive with that match.
  assign rel_valid = done_valid;
  assign rel_src = done_src;

  always_ff @(posedge clk) begin
    rel_class <= done_pool;
    rel_data <= release_data_q;
  end

  // ASSERTIONS
  logic [ADDR_W-1:0] flight_chain_addr;
  logic              flight_chain_ready;

  always_comb begin
    flight_chain_addr = '0;
    flight_chain_ready = 1'b0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      flight_chain_addr = flight_chain_addr | (chain_ptr_q[c] & {ADDR_W{flight_class_q[c]}});
      flight_chain_ready = flight_chain_ready ||
                           (chain_valid_q[c] && !chain_await_q[c] && !chain_held_q[c] && flight_class_q[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      assert (!(rd_gnt[0] && rd_gnt[1]));
      assert (!(rd_gnt[0] && !rd_req[0]) && !(rd_gnt[1] && !rd_req[1]));
      assert (rd_valid == flight_q);
      assert (flight_here_q == (flight_class_q & {NUM_CLASSES{flight_q && flight_head_q}}));
      assert (!(pick_any && accept_cont));
      assert (!(accept_cont && cont_await_q));
      assert (!accept_head || (flight_chain_ready && (flight_addr_q == flight_chain_addr)));
      assert (!accept_cont || (cont_active_q && (flight_addr_q == cont_ptr_q)));
      assert (free_count_next <= FREE_COUNT_W'(FREE_DEPTH));
      assert (!(stage_push && (stage_count_q == STAGE_COUNT_W'(STAGE_CELLS)) && !stage_pop));
    end
  end

endmodule
