// Egress port: link credits, class chains, ordering scheduler, staging cells and the tx beat stream.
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
  input  logic [2:0]                           chain_new,
  input  logic [3*ADDR_W-1:0]                  chain_new_addr,
  input  logic [3*INFO_W-1:0]                  chain_new_info,
  output logic [2:0]                           rd_req,
  output logic [3*ADDR_W-1:0]                  rd_addr,
  output logic [2:0]                           rd_link_need,
  output logic [5:0]                           rd_same,
  output logic                                 rd_urgent,
  output logic                                 rd_dry,
  output logic [1:0]                           tail_pairs,    // classes whose two pointers both await their entries
  input  logic                                 rd_refill_gnt,  // late: the head refill is granted in this cycle
  input  logic                                 rd_valid,
  input  logic [1:0]                           rd_which,
  input  logic                                 rd_next_valid,
  input  logic [CELL_W-1:0]                    rd_data,
  input  logic [LINK_W-1:0]                    rd_link,

  input  logic [(NUM_BANKS+1)/2-1:0]           lw_valid,
  input  logic [(NUM_BANKS+1)/2*ADDR_W-1:0]    lw_cell,
  input  logic [(NUM_BANKS+1)/2*ADDR_W-1:0]    lw_next,
  input  logic [(NUM_BANKS+1)/2*INFO_W-1:0]    lw_info,
  input  logic [(NUM_BANKS+1)/2-1:0]           lw_named_written,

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
  localparam int FREE_DEPTH = 8;
  localparam int FREE_COUNT_W = 4;
  localparam int POINTERS = NUM_CLASSES * NUM_CHAINS;
  localparam int FREE_SOURCES = POINTERS + 1;
  localparam int POS_W = 6;
  localparam int DRY_BEATS = 6;     // staged beats at which a refill ranks high

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] KNOWN = 2'd1;
  localparam logic [1:0] AWAIT = 2'd2;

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

  // Staging slot of the cell offset cells after the one in slot base. Offsets past a TLP of 17
  // cells give no slot that is used.
  function automatic logic [2:0] slot_after(input logic [2:0] base, input logic [4:0] offset);
    logic [4:0] sum;
    sum = 5'(base) + offset;
    if (sum >= 5'd18)
      sum = sum - 5'd18;
    else if (sum >= 5'd12)
      sum = sum - 5'd12;
    else if (sum >= 5'd6)
      sum = sum - 5'd6;
    return sum[2:0];
  endfunction

  // Pointer a names a cell earlier in its queue than pointer b.
  function automatic logic earlier(input logic [POS_W-1:0] a, input logic [POS_W-1:0] b);
    logic [POS_W-1:0] difference;
    difference = b - a;
    return difference != '0 && !difference[POS_W-1];
  endfunction

  // Sign bit of x + y, its carry found by a parallel prefix.
  function automatic logic sum_sign(input logic [DATA_CREDIT_W+2:0] x, input logic [DATA_CREDIT_W+2:0] y);
    localparam int W = DATA_CREDIT_W + 3;
    logic [W-2:0] generate_bits;
    logic [W-2:0] propagate_bits;
    generate_bits = x[W-2:0] & y[W-2:0];
    propagate_bits = x[W-2:0] ^ y[W-2:0];
    for (int span = 1; span < W - 1; span = span * 2) begin
      for (int bit_index = W - 2; bit_index >= span; bit_index--) begin
        generate_bits[bit_index] = generate_bits[bit_index] | (propagate_bits[bit_index] & generate_bits[bit_index - span]);
        propagate_bits[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index - span];
      end
    end
    return x[W-1] ^ y[W-1] ^ generate_bits[W-2];
  endfunction

  // Selects by pointer or class number. Numbers past the last pointer or class give zero, so that
  // no select reads past the end of its array.
  function automatic logic bit6(input logic [POINTERS-1:0] v, input logic [2:0] k);
    logic result;
    result = 1'b0;
    for (int n = 0; n < POINTERS; n++) begin
      if (k == 3'(n))
        result = v[n];
    end
    return result;
  endfunction

  function automatic logic bit3(input logic [NUM_CLASSES-1:0] v, input logic [1:0] c);
    logic result;
    result = 1'b0;
    for (int n = 0; n < NUM_CLASSES; n++) begin
      if (c == 2'(n))
        result = v[n];
    end
    return result;
  endfunction

  function automatic logic [POS_W-1:0] pos6(input logic [POS_W-1:0] a [POINTERS], input logic [2:0] k);
    logic [POS_W-1:0] result;
    result = '0;
    for (int n = 0; n < POINTERS; n++) begin
      if (k == 3'(n))
        result = a[n];
    end
    return result;
  endfunction

  function automatic logic [ADDR_W-1:0] addr6(input logic [ADDR_W-1:0] a [POINTERS], input logic [2:0] k);
    logic [ADDR_W-1:0] result;
    result = '0;
    for (int n = 0; n < POINTERS; n++) begin
      if (k == 3'(n))
        result = a[n];
    end
    return result;
  endfunction

  function automatic logic [POS_W-1:0] pos3(input logic [POS_W-1:0] a [NUM_CLASSES], input logic [1:0] c);
    logic [POS_W-1:0] result;
    result = '0;
    for (int n = 0; n < NUM_CLASSES; n++) begin
      if (c == 2'(n))
        result = a[n];
    end
    return result;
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
  logic [NUM_CLASSES-1:0] cr_now;

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_credit_edge
    assign cr_now[c] = cr_valid && (cr_class == 2'(c));

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        cr_hdr_q[c] <= '0;
        cr_data_q[c] <= '0;
      end else begin
        cr_hdr_q[c] <= cr_now[c] ? cr_hdr : 4'd0;
        cr_data_q[c] <= cr_now[c] ? cr_data : 8'd0;
      end
    end
  end

  // BROADCAST LANES
  logic [ADDR_W-1:0] lane_cell [PAIRS];
  logic [ADDR_W-1:0] lane_next [PAIRS];
  logic [INFO_W-1:0] lane_info [PAIRS];

  for (genvar p = 0; p < PAIRS; p++) begin : g_lane
    assign lane_cell[p] = lw_cell[p*ADDR_W +: ADDR_W];
    assign lane_next[p] = lw_next[p*ADDR_W +: ADDR_W];
    assign lane_info[p] = lw_info[p*INFO_W +: INFO_W];
  end

  // STATE DECLARATIONS
  // Pointer k is chain k%2 of class k/2.
  logic [1:0]               ptr_state_q [POINTERS];
  logic [ADDR_W-1:0]        ptr_addr_q [POINTERS];     // KNOWN: next cell to read, AWAIT: last cell read
  logic [INFO_W-1:0]        ptr_info_q [POINTERS];
  logic [POINTERS-1:0]      ptr_need_q;                // a read of the cell must read its entry
  logic [POINTERS-1:0]      ptr_held_q;                // the entry of the cell was caught on the broadcast
  logic [ADDR_W-1:0]        ptr_held_next_q [POINTERS];
  logic [INFO_W-1:0]        ptr_held_info_q [POINTERS];
  logic [POINTERS-1:0]      ptr_held_written_q;
  logic [POS_W-1:0]         ptr_pos_q [POINTERS];      // place of the cell in its queue
  logic [NUM_CLASSES-1:0]   chain_second_q;            // the next chain_new goes to chain 1

  logic [CELL_W-1:0]        head_cell [NUM_CLASSES];
  logic [INFO_W-1:0]        head_info_q [NUM_CLASSES];
  logic [POS_W-1:0]         head_pos_q [NUM_CLASSES];
  logic [NUM_CLASSES-1:0]   head_valid_q;

  logic [HDR_CREDIT_W-1:0]  hdr_credit_q [NUM_CLASSES];
  logic [DATA_CREDIT_W-1:0] data_credit_q [NUM_CLASSES];
  logic [ORDER_W-1:0]       posted_announced_q;  // posted TLPs announced since reset
  logic [WAITING_W-1:0]     posted_pending_q;    // announced and not yet picked
  logic [1:0]               pick_last_q;
  logic [NUM_CLASSES-1:0]   pick_q;              // pick of the previous cycle
  logic [1:0]               refill_last_q;

  logic [CELL_W-1:0]        stage_cell [STAGE_CELLS];
  logic [STAGE_CELLS-1:0]   stage_valid_q;
  logic [STAGE_CELLS-1:0]   stage_first_q;
  logic [STAGE_CELLS-1:0]   stage_last_q;
  logic [STAGE_CELLS-1:0]   stage_two_q;
  logic [STAGE_CELLS-1:0]   stage_read_q;        // one-hot
  logic                     stage_beat_q;        // next beat of the front cell
  logic [2:0]               next_base_q;         // slot of the next picked TLP's first cell

  logic                     cont_active_q;       // cells of the committed TLP still to be read
  logic [1:0]               cont_class_q;
  logic [POS_W-1:0]         cont_pos_q;          // place of its first cell
  logic [CELLS_W-1:0]       cont_cells_q;
  logic [CELLS_W-1:0]       cont_left_q;         // cells still to arrive
  logic [2:0]               cont_base_q;
  logic                     cont_odd_q;          // the last cell holds two beats
  logic [2:0]               cont_src_q;
  logic                     cont_replaced_q;
  logic                     cont_replaced_data_q;
  logic [5:0]               cont_credits_q;

  logic [2:0]               req_valid_q;
  logic [ADDR_W-1:0]        req_addr_q [3];
  logic [2:0]               req_need_q;
  logic [1:0]               req_same_q [3];
  logic [2:0]               req_ptr_q [3];       // pointer of each request bit
  logic                     req_early_q;         // bits 0 and 1 read the head about to be picked
  logic [POS_W-1:0]         req_base_q;          // place of the first cell of the TLP that bits 0 and 1 read
  logic [2:0]               req_slot_q [2];
  logic                     urgent_q;
  logic                     dry_q;
  logic [2:0]               prev_ptr_q [3];      // requests of the previous cycle, for the arrival
  logic                     prev_early_q;
  logic [POS_W-1:0]         prev_base_q;
  logic [2:0]               prev_slot_q [2];

  logic                     tx_valid_q;
  logic                     tx_sop_q;
  logic                     tx_eop_q;
  logic [BEAT_W-1:0]        tx_data_n;           // inverted

  logic [INFO_W-1:0]        picked_info;
  logic [5:0]               picked_credits;
  logic [CELLS_W-1:0]       picked_cells;
  logic [POS_W-1:0]         picked_pos;
  logic [ORDER_W-1:0]       posted_announced_n;
  logic [WAITING_W-1:0]     posted_pending_n;

  // HEAD DECODE
  logic [NUM_CLASSES-1:0]   head_has_data;
  logic [10:0]              head_dwords [NUM_CLASSES];
  logic [8:0]               head_credits [NUM_CLASSES];
  logic [CELLS_W-1:0]       head_cells [NUM_CLASSES];
  logic [NUM_CLASSES-1:0]   head_order_ok;

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_decode
    logic [127:0]       header;

    assign header = head_cell[c][127:0];
    assign head_has_data[c] = hdr_has_data(header);
    assign head_dwords[c] = (hdr_length(header) == 10'd0) ? 11'd1024 : {1'b0, hdr_length(header)};
    assign head_credits[c] = hdr_data_credits(header);
    assign head_cells[c] = CELLS_W'((head_credits[c] + 9'd2) >> 1);
  end

  // CREDIT CHECK
  // Counter sums are kept whole, so that the pick only selects between finished values instead of
  // being folded into their carry chains by synthesis.
  logic [NUM_CLASSES-1:0]   credit_ok;
  (* keep *) logic [HDR_CREDIT_W-1:0]  hdr_sum [NUM_CLASSES];
  (* keep *) logic [HDR_CREDIT_W-1:0]  hdr_left [NUM_CLASSES];
  (* keep *) logic [DATA_CREDIT_W-1:0] data_sum [NUM_CLASSES];
  (* keep *) logic [DATA_CREDIT_W-1:0] data_left [NUM_CLASSES];
  logic [NUM_CLASSES-1:0]   hdr_left_some;
  logic [NUM_CLASSES-1:0]   hdr_sum_some;

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_credit

    assign hdr_sum[c] = hdr_credit_q[c] + HDR_CREDIT_W'(cr_hdr_q[c]);
    assign hdr_left[c] = hdr_credit_q[c] + HDR_CREDIT_W'(cr_hdr_q[c]) - 1'b1;
    assign hdr_sum_some[c] = hdr_sum[c] != '0;
    assign hdr_left_some[c] = hdr_left[c] != '0;
    assign data_sum[c] = data_credit_q[c] + DATA_CREDIT_W'(cr_data_q[c]);
    assign data_left[c] = data_credit_q[c] + DATA_CREDIT_W'(cr_data_q[c]) - DATA_CREDIT_W'(head_credits[c]);

    // Four DWs per data credit, so the payload fits when it is at most four times the credits.
    // Only the sign of the margin is needed. The three terms are reduced to two and the sign is
    // taken from a prefix carry, which keeps the credit sum off a ripple carry chain.
    logic [DATA_CREDIT_W+2:0] term_a;
    logic [DATA_CREDIT_W+2:0] term_b;
    logic [DATA_CREDIT_W+2:0] term_c;
    logic [DATA_CREDIT_W+2:0] partial_sum;
    logic [DATA_CREDIT_W+2:0] partial_carry;

    assign term_a = {1'b0, data_credit_q[c], 2'b00};
    assign term_b = {5'd0, cr_data_q[c], 2'b00};
    assign term_c = ~{4'd0, head_dwords[c]};
    assign partial_sum = term_a ^ term_b ^ term_c;
    assign partial_carry = {(term_a[DATA_CREDIT_W+1:0] & term_b[DATA_CREDIT_W+1:0])
                            | (term_a[DATA_CREDIT_W+1:0] & term_c[DATA_CREDIT_W+1:0])
                            | (term_b[DATA_CREDIT_W+1:0] & term_c[DATA_CREDIT_W+1:0]), 1'b1};
    assign credit_ok[c] = ((hdr_credit_q[c] != '0) || (cr_hdr_q[c] != '0)) &&
                          (!head_has_data[c] || !sum_sign(partial_sum, partial_carry));
  end

  // ARRIVAL
  // The read granted in the previous cycle arrives now. rd_which names the request bit, whose
  // pointer and slot were registered with it. A continuation is always kept, an early read only
  // if its head was picked in the grant cycle, and a head refill only if the head register is
  // free now and the cell is the class's next first cell.
  logic [2:0]              arrive_ptr;
  logic [1:0]              arrive_class;
  logic                    arrive_refill;
  logic                    arrive_early;
  logic [2:0]              arrive_slot;
  logic [ADDR_W-1:0]       arrive_addr;
  logic [POS_W-1:0]        arrive_pos;
  logic                    arrive_in_order;
  logic                    keep_cont;
  logic                    keep_head;
  logic                    keep;
  logic [POINTERS-1:0]     moving;

  logic                    can_pick;
  logic [NUM_CLASSES-1:0]  eligible;
  logic [NUM_CLASSES-1:0]  pick;
  logic                    pick_any;
  logic [1:0]              pick_class;
  logic                    cont_final;

  logic [POINTERS-1:0]     in_order;           // a refill read from the pointer may be kept
  logic [INFO_W-1:0]       arrive_info;

  assign arrive_ptr = (rd_which == 2'd2) ? prev_ptr_q[2] : (rd_which == 2'd1) ? prev_ptr_q[1] : prev_ptr_q[0];
  assign arrive_class = arrive_ptr[2:1];
  assign arrive_refill = rd_which == 2'd2;
  assign arrive_early = !arrive_refill && prev_early_q;
  assign arrive_slot = rd_which[0] ? prev_slot_q[1] : prev_slot_q[0];
  assign arrive_addr = addr6(ptr_addr_q, arrive_ptr);
  assign arrive_pos = pos6(ptr_pos_q, arrive_ptr);
  always_comb begin
    arrive_info = '0;
    for (int k = 0; k < POINTERS; k++) begin
      if (arrive_ptr == 3'(k))
        arrive_info = ptr_info_q[k];
    end
  end

  // A refill that passes its mate is kept only when every cell of the mate's chain before it is
  // known to be no first cell. The mate's cell and held entry show this for two cells at most, and
  // the committed TLP's length for the cells up to its end.
  always_comb begin
    for (int k = 0; k < POINTERS; k++) begin
      logic [2:0]       mate;
      logic [POS_W-1:0] lead;
      logic [POS_W-1:0] own_offset;       // places after the committed TLP's first cell
      logic [POS_W-1:0] mate_offset;
      logic             mate_clear;
      logic             held_clear;
      logic             ends_committed;
      mate = 3'(k) ^ 3'd1;
      lead = ptr_pos_q[k] - ptr_pos_q[mate];
      own_offset = ptr_pos_q[k] - cont_pos_q;
      mate_offset = ptr_pos_q[mate] - cont_pos_q;
      mate_clear = ptr_state_q[mate] == KNOWN && !ptr_info_q[mate][INFO_FIRST_BIT];
      held_clear = ptr_held_q[mate] && !ptr_held_info_q[mate][INFO_FIRST_BIT];
      ends_committed = cont_class_q == 2'(k / NUM_CHAINS) && own_offset == POS_W'(cont_cells_q)
                       && mate_offset != '0 && mate_offset < POS_W'(cont_cells_q);
      in_order[k] = !earlier(ptr_pos_q[mate], ptr_pos_q[k]) || (mate_clear && lead == POS_W'(1))
                    || (mate_clear && held_clear && lead == POS_W'(3)) || ends_committed;
    end
  end

  assign arrive_in_order = bit6(in_order, arrive_ptr);
  // A read for the committed TLP is kept when it was asked for that TLP, which covers an early
  // read whose head was picked in the grant cycle. An early read whose head is picked now, with no
  // pick in the grant cycle, is kept when it was asked for that head. The place of the TLP's first
  // cell registered with the request tells them apart.
  logic [POS_W-1:0] arrive_base;
  logic [POS_W-1:0] arrive_index;
  logic             kept_committed;
  logic             kept_now;

  assign arrive_base = prev_base_q;
  assign arrive_index = arrive_pos - arrive_base;
  assign kept_committed = rd_valid && !arrive_refill && cont_active_q && arrive_class == cont_class_q
                          && arrive_base == cont_pos_q;
  assign kept_now = rd_valid && arrive_early && !cont_active_q && bit3(pick, arrive_class) && pick_q == '0
                    && arrive_base == pos3(head_pos_q, arrive_class);
  assign keep_cont = kept_committed || kept_now;
  assign keep_head = rd_valid && arrive_refill && arrive_in_order
                     && (!bit3(head_valid_q, arrive_class) || bit3(pick, arrive_class));
  assign keep = keep_cont || keep_head;
  assign cont_final = kept_committed && cont_left_q == CELLS_W'(1);

  always_comb begin
    for (int k = 0; k < POINTERS; k++)
      moving[k] = keep && arrive_ptr == 3'(k);
  end

  // PICK
  assign can_pick = (!cont_active_q || cont_final) && !(|(stage_valid_q & (STAGE_CELLS'(1) << next_base_q)));
  assign eligible = head_valid_q & credit_ok & head_order_ok & {NUM_CLASSES{can_pick}};
  assign pick = round_robin(eligible, pick_last_q);
  assign pick_any = |pick;
  assign pick_class = index_of(pick);

  always_comb begin
    picked_info = '0;
    picked_credits = '0;
    picked_cells = '0;
    picked_pos = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      picked_info = picked_info | (head_info_q[c] & {INFO_W{pick[c]}});
      picked_credits = picked_credits | (head_credits[c][5:0] & {6{pick[c]}});
      picked_cells = picked_cells | (head_cells[c] & {CELLS_W{pick[c]}});
      picked_pos = picked_pos | (head_pos_q[c] & {POS_W{pick[c]}});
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
      pick_q <= '0;
      posted_announced_q <= '0;
      posted_pending_q <= '0;
    end else begin
      if (pick_any)
        pick_last_q <= pick_class;
      pick_q <= pick;
      posted_announced_q <= posted_announced_n;
      posted_pending_q <= posted_pending_n;
    end
  end

  // POINTERS
  // A pointer moves one cycle after the grant of its cell, when the read arrives and is kept: to
  // the entry read with the cell, to the entry held off the broadcast, or to the broadcast of this
  // cycle. Without any of them it waits in AWAIT on the cell read. Every pointer watches the
  // broadcast for its own cell and, once it holds that entry, for the cell the entry names.
  logic [POINTERS-1:0]      lane_hit;
  logic [ADDR_W-1:0]        lane_hit_next [POINTERS];
  logic [INFO_W-1:0]        lane_hit_info [POINTERS];
  logic [POINTERS-1:0]      lane_hit_written;
  logic [POINTERS-1:0]      lane_held_hit;
  logic [POINTERS-1:0]      resolved;            // an AWAIT pointer takes its entry now
  logic [POINTERS-1:0]      entry_known;         // the arriving cell's entry is held now

  logic [1:0]               ptr_state_n [POINTERS];
  logic [ADDR_W-1:0]        ptr_addr_n [POINTERS];
  logic [INFO_W-1:0]        ptr_info_n [POINTERS];
  logic [POINTERS-1:0]      ptr_need_n;
  logic [POINTERS-1:0]      ptr_held_n;
  logic [ADDR_W-1:0]        ptr_held_next_n [POINTERS];
  logic [INFO_W-1:0]        ptr_held_info_n [POINTERS];
  logic [POINTERS-1:0]      ptr_held_written_n;
  logic [POS_W-1:0]         ptr_pos_n [POINTERS];

  // A cell announced with its own entry by hand-off has that entry on a lane in the cycle of
  // chain_new, before the loaded pointer can watch for it, so the load sets need from this compare.
  logic [NUM_CLASSES-1:0]   chain_new_written;

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_chain_new
    logic [PAIRS-1:0] hit;

    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      assign hit[p] = lw_valid[p] && (lane_cell[p] == chain_new_addr[c*ADDR_W +: ADDR_W]);
    end

    assign chain_new_written[c] = hit != '0;
  end

  for (genvar k = 0; k < POINTERS; k++) begin : g_pointer
    localparam int CLASS = k / NUM_CHAINS;
    localparam int CHAIN = k % NUM_CHAINS;

    logic [PAIRS-1:0] hit;
    logic [PAIRS-1:0] held_hit;

    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      assign hit[p] = lw_valid[p] && (lane_cell[p] == ptr_addr_q[k]);
      assign held_hit[p] = lw_valid[p] && (lane_cell[p] == ptr_held_next_q[k]);
    end

    always_comb begin
      lane_hit_next[k] = '0;
      lane_hit_info[k] = '0;
      lane_hit_written[k] = 1'b0;
      for (int p = 0; p < PAIRS; p++) begin
        lane_hit_next[k] = lane_hit_next[k] | (lane_next[p] & {ADDR_W{hit[p]}});
        lane_hit_info[k] = lane_hit_info[k] | (lane_info[p] & {INFO_W{hit[p]}});
        lane_hit_written[k] = lane_hit_written[k] | (lw_named_written[p] && hit[p]);
      end
    end

    assign lane_hit[k] = hit != '0;
    assign lane_held_hit[k] = held_hit != '0;
    assign resolved[k] = ptr_state_q[k] == AWAIT && lane_hit[k];
    assign entry_known[k] = rd_next_valid || ptr_held_q[k] || lane_hit[k];

    always_comb begin
      ptr_state_n[k] = ptr_state_q[k];
      ptr_addr_n[k] = ptr_addr_q[k];
      ptr_info_n[k] = ptr_info_q[k];
      ptr_need_n[k] = ptr_need_q[k];
      ptr_held_n[k] = ptr_held_q[k];
      ptr_held_next_n[k] = ptr_held_next_q[k];
      ptr_held_info_n[k] = ptr_held_info_q[k];
      ptr_held_written_n[k] = ptr_held_written_q[k] || (ptr_held_q[k] && lane_held_hit[k]);
      ptr_pos_n[k] = ptr_pos_q[k];

      if (moving[k]) begin
        ptr_pos_n[k] = ptr_pos_q[k] + POS_W'(NUM_CHAINS);
        ptr_held_n[k] = 1'b0;
        if (rd_next_valid) begin
          ptr_state_n[k] = KNOWN;
          ptr_addr_n[k] = rd_link[LINK_NEXT_LSB +: ADDR_W];
          ptr_info_n[k] = rd_link[LINK_W-1:LINK_INFO_LSB];
          ptr_need_n[k] = 1'b1;
        end else if (ptr_held_q[k]) begin
          ptr_state_n[k] = KNOWN;
          ptr_addr_n[k] = ptr_held_next_q[k];
          ptr_info_n[k] = ptr_held_info_q[k];
          ptr_need_n[k] = ptr_held_written_q[k] || lane_held_hit[k];
        end else if (lane_hit[k]) begin
          ptr_state_n[k] = KNOWN;
          ptr_addr_n[k] = lane_hit_next[k];
          ptr_info_n[k] = lane_hit_info[k];
          ptr_need_n[k] = lane_hit_written[k];
        end else begin
          ptr_state_n[k] = AWAIT;
        end
      end else if (resolved[k]) begin
        ptr_state_n[k] = KNOWN;
        ptr_addr_n[k] = lane_hit_next[k];
        ptr_info_n[k] = lane_hit_info[k];
        ptr_need_n[k] = lane_hit_written[k];
        ptr_held_n[k] = 1'b0;
      end else if (ptr_state_q[k] == KNOWN && !ptr_held_q[k] && lane_hit[k]) begin
        ptr_held_n[k] = 1'b1;
        ptr_held_next_n[k] = lane_hit_next[k];
        ptr_held_info_n[k] = lane_hit_info[k];
        ptr_held_written_n[k] = lane_hit_written[k];
        ptr_need_n[k] = 1'b0;
      end

      if (chain_new[CLASS] && chain_second_q[CLASS] == 1'(CHAIN)) begin
        ptr_state_n[k] = KNOWN;
        ptr_addr_n[k] = chain_new_addr[CLASS*ADDR_W +: ADDR_W];
        ptr_info_n[k] = chain_new_info[CLASS*INFO_W +: INFO_W];
        ptr_need_n[k] = chain_new_written[CLASS];
        ptr_held_n[k] = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        ptr_state_q[k] <= EMPTY;
        ptr_need_q[k] <= 1'b0;
        ptr_held_q[k] <= 1'b0;
        ptr_pos_q[k] <= POS_W'(CHAIN);
      end else begin
        ptr_state_q[k] <= ptr_state_n[k];
        ptr_need_q[k] <= ptr_need_n[k];
        ptr_held_q[k] <= ptr_held_n[k];
        ptr_pos_q[k] <= ptr_pos_n[k];
      end
    end

    always_ff @(posedge clk) begin
      ptr_addr_q[k] <= ptr_addr_n[k];
      ptr_info_q[k] <= ptr_info_n[k];
      ptr_held_next_q[k] <= ptr_held_next_n[k];
      ptr_held_info_q[k] <= ptr_held_info_n[k];
      ptr_held_written_q[k] <= ptr_held_written_n[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q)
      chain_second_q <= '0;
    else
      chain_second_q <= chain_second_q | chain_new;
  end

  // HEAD REGISTERS
  // A kept refill loads the head cell, with the info and place of the pointer that named it.
  logic [NUM_CLASSES-1:0] head_load;
  logic [NUM_CLASSES-1:0] head_valid_n;
  logic [POS_W-1:0]       head_pos_n [NUM_CLASSES];

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_head
    logic              head_clk;
    logic [CELL_W-1:0] cell_n;                   // inverted

    assign head_load[c] = keep_head && arrive_class == 2'(c);
    assign head_valid_n[c] = head_load[c] || (head_valid_q[c] && !pick[c]);
    assign head_pos_n[c] = head_load[c] ? arrive_pos : head_pos_q[c];

    always_ff @(posedge clk) begin
      if (!rst_q)
        head_valid_q[c] <= 1'b0;
      else
        head_valid_q[c] <= head_valid_n[c];
    end

    always_ff @(posedge clk) begin
      head_pos_q[c] <= head_pos_n[c];
      if (head_load[c])
        head_info_q[c] <= arrive_info;
    end

    swc_clock_gate u_head_gate (
      .clk         (clk_root),
      .enable      (head_load[c] && cells_enable),
      .test_enable (test_mode && cells_enable),
      .gated_clk   (head_clk)
    );

    // The head cell and the tx beat are held inverted. The scan flop has only an inverted output,
    // and in this polarity synthesis needs no inverter behind the 768 head bits and the 128 tx bits.
    always_ff @(posedge head_clk)
      cell_n <= ~rd_data;

    assign head_cell[c] = ~cell_n;
  end

  // ORDERING
  // Reads never pass an older posted TLP. Relaxed ordering lets only completions pass. The head
  // waits while fewer posted TLPs were announced after its stamp than are still pending. Both
  // counts stay within the posted TLPs held in the buffer, so the compare never wraps, however many
  // posted TLPs have passed a blocked head. The check is registered from the counts and the head of
  // the next cycle, which keeps its subtractions off the pick.
  logic [NUM_CLASSES-1:0] order_ok_q;

  assign posted_announced_n = posted_announced_q + ORDER_W'(tlp_new[CLASS_P]);
  assign posted_pending_n = posted_pending_q + WAITING_W'(tlp_new[CLASS_P]) - WAITING_W'(pick[CLASS_P]);
  assign head_order_ok = order_ok_q;

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_order
    logic [ORDER_W-1:0] stamp_n;
    logic [ORDER_W-1:0] younger_n;
    logic               may_pass_n;

    assign stamp_n = head_load[c] ? arrive_info[INFO_ORDER_LSB +: ORDER_W]
                                  : head_info_q[c][INFO_ORDER_LSB +: ORDER_W];
    assign younger_n = posted_announced_n - stamp_n;
    // RO lets a completion pass older posted TLPs; a non-posted request needs ID-based ordering, not taken here
    assign may_pass_n = (c == int'(CLASS_CPL)) && (head_load[c] ? hdr_ro(rd_data[127:0]) : hdr_ro(head_cell[c][127:0]));

    always_ff @(posedge clk) begin
      if (!rst_q)
        order_ok_q[c] <= 1'b1;
      else
        order_ok_q[c] <= (c == int'(CLASS_P)) || may_pass_n || (younger_n >= ORDER_W'(posted_pending_n));
    end
  end

  // COMMITTED TLP
  // A pick moves the head cell into staging at next_base and commits the TLP. Cell k goes to slot
  // next_base + k, and the next TLP starts after its last cell.
  logic               arrive_last;
  logic               arrive_odd;
  logic [CELLS_W-1:0] picked_left;
  logic               pick_done;           // a TLP of two cells is read whole in its pick cycle
  logic               cont_active_n;
  logic [1:0]         cont_class_n;
  logic [POS_W-1:0]   cont_pos_n;
  logic [CELLS_W-1:0] cont_cells_n;
  logic [2:0]         cont_base_n;
  logic [2:0]         next_base_n;

  assign arrive_last = arrive_index == POS_W'(CELLS_W'(kept_now ? picked_cells : cont_cells_q) - CELLS_W'(1));
  assign arrive_odd = kept_now ? picked_credits[0] : cont_odd_q;
  assign picked_left = picked_cells - CELLS_W'(1) - CELLS_W'(kept_now);
  assign pick_done = kept_now && picked_left == '0;
  assign cont_class_n = pick_any ? pick_class : cont_class_q;
  assign cont_pos_n = pick_any ? picked_pos : cont_pos_q;
  assign cont_cells_n = pick_any ? picked_cells : cont_cells_q;
  assign cont_base_n = pick_any ? next_base_q : cont_base_q;

  // Per class, from registers, so that the pick only selects
  logic [NUM_CLASSES-1:0] kept_if_picked;   // an early read of the class's head arrives and is kept
  logic [NUM_CLASSES-1:0] left_if_picked;   // cells stay to be read after the pick
  logic [2:0]             base_after [NUM_CLASSES];
  logic [2:0]             behind_after [NUM_CLASSES];
  logic [2:0]             second_after [NUM_CLASSES];
  logic [2:0]             next_base_plus1;  // slots of cells 1 and 2 of the head of the next cycle
  logic [2:0]             next_base_plus2;
  logic                   committed_left;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      kept_if_picked[c] = rd_valid && arrive_early && !cont_active_q && arrive_class == 2'(c) && pick_q == '0
                          && arrive_base == head_pos_q[c];
      left_if_picked[c] = head_cells[c] != (kept_if_picked[c] ? CELLS_W'(2) : CELLS_W'(1));
      base_after[c] = slot_after(next_base_q, 5'(head_cells[c]));
      behind_after[c] = slot_after(base_after[c], 5'd1);
      second_after[c] = slot_after(base_after[c], 5'd2);
    end
    next_base_plus1 = pick_any ? '0 : slot_after(next_base_q, 5'd1);
    next_base_plus2 = pick_any ? '0 : slot_after(next_base_q, 5'd2);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      next_base_plus1 = next_base_plus1 | (behind_after[c] & {3{pick[c]}});
      next_base_plus2 = next_base_plus2 | (second_after[c] & {3{pick[c]}});
    end
    committed_left = 1'b0;
    next_base_n = pick_any ? '0 : next_base_q;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      committed_left = committed_left | (pick[c] && left_if_picked[c]);
      next_base_n = next_base_n | (base_after[c] & {3{pick[c]}});
    end
  end

  assign cont_active_n = pick_any ? committed_left : (cont_active_q && !cont_final);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cont_active_q <= 1'b0;
      cont_class_q <= CLASS_P;
      next_base_q <= '0;
    end else begin
      cont_active_q <= cont_active_n;
      cont_class_q <= cont_class_n;
      next_base_q <= next_base_n;
    end
  end

  always_ff @(posedge clk) begin
    cont_pos_q <= cont_pos_n;
    cont_cells_q <= cont_cells_n;
    cont_base_q <= cont_base_n;
    if (pick_any) begin
      cont_left_q <= picked_left;
      cont_odd_q <= picked_credits[0];
      cont_src_q <= picked_info[INFO_SOURCE_LSB +: 3];
      cont_replaced_q <= picked_info[INFO_REPLACED_BIT];
      cont_replaced_data_q <= picked_info[INFO_REPLACED_DATA_BIT];
      cont_credits_q <= picked_credits;
    end else if (keep_cont) begin
      cont_left_q <= cont_left_q - CELLS_W'(1);
    end
  end

  // STAGING CELLS
  logic [CELL_W-1:0]      head_pick_cell;
  logic [STAGE_CELLS-1:0] stage_valid_n;
  logic [STAGE_CELLS-1:0] stage_stay;          // staged in the next cycle whatever the port does
  logic [STAGE_CELLS-1:0] stage_front;         // the front cell, gone in the next cycle if it leaves now
  logic                   front_leaves;        // late: the last beat of the front cell goes out now

  always_comb begin
    head_pick_cell = '0;
    for (int c = 0; c < NUM_CLASSES; c++)
      head_pick_cell = head_pick_cell | (head_cell[c] & {CELL_W{pick[c]}});
  end

  for (genvar s = 0; s < STAGE_CELLS; s++) begin : g_stage
    logic              stage_clk;
    logic              load_head;
    logic              load_read;
    logic [CELL_W-1:0] cell_q;

    assign load_head = pick_any && next_base_q == 3'(s);
    assign load_read = keep_cont && arrive_slot == 3'(s);
    assign stage_stay[s] = load_head || load_read || (stage_valid_q[s] && !stage_read_q[s]);
    assign stage_front[s] = stage_valid_q[s] && stage_read_q[s] && !(load_head || load_read);
    assign stage_valid_n[s] = stage_stay[s] || (stage_front[s] && !front_leaves);

    swc_clock_gate u_stage_gate (
      .clk         (clk_root),
      .enable      ((load_head || load_read) && cells_enable),
      .test_enable (test_mode && cells_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk)
      cell_q <= load_head ? head_pick_cell : rd_data;

    assign stage_cell[s] = cell_q;

    always_ff @(posedge clk) begin
      if (!rst_q)
        stage_valid_q[s] <= 1'b0;
      else
        stage_valid_q[s] <= stage_valid_n[s];
    end

    // Every cell holds two beats except a last cell of a TLP with an even number of data credits.
    always_ff @(posedge clk) begin
      if (load_head) begin
        stage_first_q[s] <= 1'b1;
        stage_last_q[s] <= picked_cells == CELLS_W'(1);
        stage_two_q[s] <= (picked_cells != CELLS_W'(1)) || picked_credits[0];
      end else if (load_read) begin
        stage_first_q[s] <= 1'b0;
        stage_last_q[s] <= arrive_last;
        stage_two_q[s] <= !arrive_last || arrive_odd;
      end
    end
  end

  // TX OUTPUT
  logic                   front_valid;
  logic                   front_first;
  logic                   front_last;
  logic                   front_two;
  logic                   second_ready;
  logic                   hold_start;
  logic                   tx_advance;
  logic                   tx_load;
  logic                   front_done;
  logic [BEAT_W-1:0]      front_beat;
  logic                   tx_clk;
  logic [STAGE_CELLS-1:0] second_slot;
  logic [STAGE_CELLS-1:0] arrive_hot;

  assign second_slot = {stage_read_q[STAGE_CELLS-2:0], stage_read_q[STAGE_CELLS-1]};
  assign arrive_hot = {STAGE_CELLS{keep_cont}} & (STAGE_CELLS'(1) << arrive_slot);
  assign front_valid = (stage_valid_q & stage_read_q) != '0;
  assign front_first = (stage_first_q & stage_read_q) != '0;
  assign front_last = (stage_last_q & stage_read_q) != '0;
  assign front_two = (stage_two_q & stage_read_q) != '0;
  assign second_ready = ((stage_valid_q | arrive_hot) & second_slot) != '0;

  // One select among the twelve staged beats, decoded from registers.
  always_comb begin
    front_beat = '0;
    for (int s = 0; s < STAGE_CELLS; s++) begin
      front_beat = front_beat | (stage_cell[s][BEAT_W-1:0] & {BEAT_W{stage_read_q[s] && !stage_beat_q}});
      front_beat = front_beat | (stage_cell[s][CELL_W-1:BEAT_W] & {BEAT_W{stage_read_q[s] && stage_beat_q}});
    end
  end

  // The first beat of a TLP of several cells waits until its second cell is staged or arriving, so
  // that a lost read idles the link between TLPs rather than inside one.
  assign hold_start = front_first && !front_last && !stage_beat_q && !second_ready;
  assign tx_advance = !tx_valid_q || tx_ready;
  assign tx_load = tx_advance && front_valid && !hold_start;
  assign front_done = stage_beat_q || !front_two;
  assign front_leaves = tx_load && front_done;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      stage_read_q <= STAGE_CELLS'(1);
      stage_beat_q <= 1'b0;
    end else begin
      if (tx_load && front_done)
        stage_read_q <= second_slot;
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

  // REQUESTS
  // The requests of the next cycle are registered from the state after this cycle's moves and
  // picks. A request whose cell was granted in this cycle is held back by the buffer manager
  // through rd_same, since the grant is not known here before the edge.
  logic [POINTERS-1:0] view_first;
  logic [POINTERS-1:0] view_known;

  always_comb begin
    for (int k = 0; k < POINTERS; k++) begin
      view_known[k] = ptr_state_n[k] == KNOWN;
      view_first[k] = ptr_info_n[k][INFO_FIRST_BIT];
    end
  end

  // CELLS OF THE COMMITTED TLP OR OF THE HEAD ABOUT TO BE PICKED
  // Each pointer's place is compared with the bases that the next cycle may use, from registers
  // and with and without its move, and the moves, the pick and the arrival only select among the
  // results. Both requests are formed for every class, once for the committed TLP and once for an
  // early read of its head, and the class and kind select among them at the end.
  logic [NUM_CLASSES-1:0] hot;              // the head may be picked in the next cycle
  logic [NUM_CLASSES-1:0] early_candidate;
  logic [2:0]             early_class;
  logic                   read_early;
  logic [POS_W-1:0]       read_base_pos;
  logic [1:0]             bit_valid;
  logic [1:0]             bit_settled;      // not a head read early whose slots a pick of another class moves
  logic [2:0]             bit_ptr [2];
  logic [2:0]             bit_slot [2];

  logic [POINTERS-1:0]    after_mate;       // the pointer names the cell after its mate's in the next cycle
  logic [POINTERS-1:0]    early_one;        // the pointer names cell 1 or 2 of its class's head
  logic [POINTERS-1:0]    early_two;
  logic [POINTERS-1:0]    cont_in;          // the pointer names a cell of the committed TLP after its first
  logic [POINTERS-1:0]    cont_end;         // the pointer names the cell right after the committed TLP's last
  logic [2:0]             cont_slot [POINTERS];
  logic [NUM_CLASSES-1:0] high_older;       // the class's pointer of chain 1 is the older one

  always_comb begin
    for (int k = 0; k < POINTERS; k++) begin
      logic [2:0]       mate;
      logic [POS_W-1:0] to_mate;
      logic [POS_W-1:0] to_head;
      logic [POS_W-1:0] to_cont;
      logic [POS_W-1:0] step;
      logic [POS_W-1:0] mate_n;
      logic [POS_W-1:0] head_n;
      logic [POS_W-1:0] cont_n;
      logic [POS_W-1:0] pick_n;
      mate = 3'(k) ^ 3'd1;
      to_mate = ptr_pos_q[k] - ptr_pos_q[mate];
      to_head = ptr_pos_q[k] - head_pos_q[k / NUM_CHAINS];
      to_cont = ptr_pos_q[k] - cont_pos_q;
      step = moving[k] ? POS_W'(NUM_CHAINS) : '0;
      mate_n = moving[k] ? to_mate + POS_W'(NUM_CHAINS) : moving[mate] ? to_mate - POS_W'(NUM_CHAINS) : to_mate;
      // the head loaded now was named by this pointer or by its mate, which moves
      head_n = head_load[k / NUM_CHAINS] ? (moving[k] ? POS_W'(NUM_CHAINS) : to_mate) : to_head + step;
      cont_n = to_cont + step;
      pick_n = to_head + step;
      after_mate[k] = mate_n == POS_W'(1);
      if (k % NUM_CHAINS == 0)
        high_older[k / NUM_CHAINS] = mate_n != '0 && !mate_n[POS_W-1];
      early_one[k] = head_n == POS_W'(1);
      early_two[k] = head_n == POS_W'(2);
      if (pick_any) begin
        cont_in[k] = pick_n != '0 && pick_n < POS_W'(head_cells[k / NUM_CHAINS]);
        cont_end[k] = pick_n == POS_W'(head_cells[k / NUM_CHAINS]);
        cont_slot[k] = slot_after(next_base_q, pick_n[4:0]);
      end else begin
        cont_in[k] = cont_n != '0 && cont_n < POS_W'(cont_cells_q);
        cont_end[k] = cont_n == POS_W'(cont_cells_q);
        cont_slot[k] = slot_after(cont_base_q, cont_n[4:0]);
      end
    end

    for (int c = 0; c < NUM_CLASSES; c++) begin
      logic [2:0] older;
      older = high_older[c] ? 3'(2 * c + 1) : 3'(2 * c);
      hot[c] = head_load[c] || (head_valid_q[c] && !pick[c] && ((credit_ok[c] && head_order_ok[c]) || cr_now[c]));
      early_candidate[c] = head_valid_n[c] && hot[c] && !cont_active_n && view_known[older] && !view_first[older]
                           && early_one[older];
    end
    early_class = round_robin(early_candidate, pick_last_q);

    read_early = !cont_active_n;
    read_base_pos = cont_active_n ? cont_pos_n : head_pos_n[index_of(early_class)];
    for (int b = 0; b < 2; b++) begin
      bit_valid[b] = 1'b0;
      bit_ptr[b] = '0;
      bit_slot[b] = '0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        logic       high;                   // the bit reads the class's pointer of chain 1
        logic       known;
        logic       first_cell;
        logic       mate_known;
        logic       mate_first;
        logic       one;
        logic       two;
        logic [2:0] early_slot;
        logic [2:0] slot_cont;
        logic       early_valid;
        logic       cont_valid;
        high = high_older[c] == (b == 0);
        known = high ? view_known[2*c+1] : view_known[2*c];
        first_cell = high ? view_first[2*c+1] : view_first[2*c];
        mate_known = high ? view_known[2*c] : view_known[2*c+1];
        mate_first = high ? view_first[2*c] : view_first[2*c+1];
        one = high ? early_one[2*c+1] : early_one[2*c];
        two = high ? early_two[2*c+1] : early_two[2*c];
        slot_cont = high ? cont_slot[2*c+1] : cont_slot[2*c];
        early_slot = two ? next_base_plus2 : next_base_plus1;
        early_valid = known && !first_cell && (b == 0 || (high ? after_mate[2*c+1] : after_mate[2*c]))
                      && (one || (two && mate_known && !mate_first)) && !(bit6(stage_stay, early_slot) || (bit6(stage_front, early_slot) && !front_leaves));
        cont_valid = known && (b == 0 || (high ? after_mate[2*c+1] : after_mate[2*c]))
                     && (high ? cont_in[2*c+1] : cont_in[2*c]) && !(bit6(stage_stay, slot_cont) || (bit6(stage_front, slot_cont) && !front_leaves));
        if (cont_active_n ? cont_class_n == 2'(c) : early_class[c]) begin
          bit_valid[b] = cont_active_n ? cont_valid : early_valid;
          bit_ptr[b] = high ? 3'(2 * c + 1) : 3'(2 * c);
          bit_slot[b] = cont_active_n ? slot_cont : early_slot;
        end
      end
      bit_settled[b] = 1'b1;
    end
  end

  // BEATS STAGED
  // The front cell is counted apart, since whether it leaves is known late from the port.
  logic [POS_W:0] beats_stay;
  logic [1:0]     front_beats;
  logic [POS_W:0] beats_now;
  logic           urgent_stay;
  logic           urgent_keep;
  logic           staged_none;          // late: nothing staged in the next cycle

  always_comb begin
    beats_stay = '0;
    front_beats = '0;
    for (int s = 0; s < STAGE_CELLS; s++) begin
      if (stage_stay[s])
        beats_stay = beats_stay + ((stage_two_q[s] || !stage_valid_q[s]) ? (POS_W+1)'(2) : (POS_W+1)'(1));
      if (stage_front[s])
        front_beats = front_beats | (stage_two_q[s] ? 2'd2 : 2'd1);
    end
    urgent_stay = beats_stay <= (POS_W+1)'(4);
    urgent_keep = beats_stay + (POS_W+1)'(front_beats) <= (POS_W+1)'(4);
    staged_none = beats_stay == '0 && (front_beats == '0 || front_leaves);
    beats_now = '0;
    for (int s = 0; s < STAGE_CELLS; s++) begin
      if (stage_valid_q[s])
        beats_now = beats_now + (stage_two_q[s] ? (POS_W+1)'(2) : (POS_W+1)'(1));
    end
  end

  // NEXT POINTER ORDER
  // The two pointers of a class are compared after this cycle's move from their registered
  // distance, once for each move, and the move only selects.
  logic [NUM_CLASSES-1:0] next_high_older;  // pointer 2c+1 names the earlier cell after the move
  logic [NUM_CLASSES-1:0] next_high_after;  // pointer 2c+1 names the cell right after pointer 2c's
  logic [NUM_CLASSES-1:0] next_low_after;
  logic [NUM_CLASSES-1:0] next_high_third;  // pointer 2c+1 names the third cell after pointer 2c's
  logic [NUM_CLASSES-1:0] next_low_third;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      logic [POS_W-1:0] distance [3];       // place of pointer 2c less that of 2c+1: no move, 2c moves, 2c+1 moves
      logic [4:0]       order [3];
      distance[0] = ptr_pos_q[2*c] - ptr_pos_q[2*c+1];
      distance[1] = distance[0] + POS_W'(NUM_CHAINS);
      distance[2] = distance[0] - POS_W'(NUM_CHAINS);
      for (int m = 0; m < 3; m++) begin
        order[m][0] = earlier('0, distance[m]);
        order[m][1] = distance[m] == '1;
        order[m][2] = distance[m] == POS_W'(1);
        order[m][3] = distance[m] == POS_W'(-3);
        order[m][4] = distance[m] == POS_W'(3);
      end
      {next_low_third[c], next_high_third[c], next_low_after[c], next_high_after[c], next_high_older[c]}
        = moving[2*c] ? order[1] : moving[2*c+1] ? order[2] : order[0];
    end
  end

  // POINTER PAST ITS MATE
  // Set when the cells of the mate's chain between the mate's cell and the pointer's own are known
  // to be no first cells: the pointer is one place past its mate, or three with the mate's held
  // entry naming no first cell. The mate's own cell is left to the user, since a following refill
  // may pass the first cell whose refill is in flight there.
  logic [POINTERS-1:0] past_mate;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      past_mate[2*c] = next_low_after[c]
                       || (next_low_third[c] && ptr_held_n[2*c+1] && !ptr_held_info_n[2*c+1][INFO_FIRST_BIT]);
      past_mate[2*c+1] = next_high_after[c]
                         || (next_high_third[c] && ptr_held_n[2*c] && !ptr_held_info_n[2*c][INFO_FIRST_BIT]);
    end
  end

  // EARLY READ BEHIND A REFILL
  // When the refill of an empty head is granted now, the next cycle reads the head's second cell
  // early, so that it arrives in the cycle the head is picked.
  logic [2:0] behind_ptr;
  logic       behind_valid;
  logic [2:0] behind_slot;

  always_comb begin
    logic [2:0] refilled;
    refilled = req_ptr_q[2];
    behind_ptr = refilled ^ 3'd1;
    behind_slot = next_base_plus1;
    behind_valid = req_valid_q[2] && !bit3(head_valid_n, refilled[2:1]) && !cont_active_n
                   && bit6(view_known, behind_ptr) && !bit6(view_first, behind_ptr)
                   && (refilled[0] ? bit3(next_low_after, refilled[2:1]) : bit3(next_high_after, refilled[2:1]))
                   && !(bit6(stage_stay, behind_slot) || (bit6(stage_front, behind_slot) && !front_leaves));
  end

  // HEAD REFILL REQUEST
  // A class refills from the earlier of its pointers when it names a first cell. The later pointer
  // is taken only while the earlier one is KNOWN on a cell that is no first cell and every cell
  // between them is known to be none: it is past its mate, or it names the cell right after the
  // committed TLP that the earlier pointer is in. When the refill of this cycle is granted, the next
  // cycle asks for the class's following first cell instead, so that TLPs of one cell can leave
  // one a cycle.
  // The choice is made for both outcomes of the staging count (index 1: nothing staged), which
  // the port's ready settles late, and for both outcomes of the refill grant. Pointers are
  // selected one-hot, so that the late terms only pick among addresses that are already formed.
  logic [NUM_CLASSES-1:0] refill_base;      // the class may refill, the idle-head case aside
  logic [NUM_CLASSES-1:0] waiting;          // the head waits for credits alone, staging aside
  logic [NUM_CLASSES-1:0] refill_candidate [2];
  logic [2:0]             refill_ptr [NUM_CLASSES];
  logic [2:0]             refill_win [2];
  logic [2:0]             refill_choice [2];
  logic                   refill_valid [2];
  logic                   refill_spare [2]; // the refill is read ahead of a waiting head
  logic [POINTERS-1:0]    refill_hot [2];
  logic [2:0]             follow_ptr;
  logic                   follow_valid;
  logic [2:0]             other_win [2];
  logic [2:0]             other_choice [2];
  logic [POINTERS-1:0]    other_hot [2];
  logic [1:0]             granted_class;
  logic                   granted_kept;     // the refill granted now may be kept on arrival

  function automatic logic [POINTERS-1:0] pointer_hot(input logic [2:0] win, input logic [2:0] ptr [NUM_CLASSES]);
    logic [POINTERS-1:0] result;
    logic [2:0]          class_hot;         // no winner reads as class 0, as index_of does
    class_hot = (win == '0) ? 3'b001 : win;
    for (int k = 0; k < POINTERS; k++)
      result[k] = class_hot[k / NUM_CHAINS] && ptr[k / NUM_CHAINS] == 3'(k);
    return result;
  endfunction

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      logic high;                           // the pointer of chain 1 is the earlier one
      logic first_known;
      logic first_first;
      logic second_known;
      logic second_first;
      logic passed_known;                   // the later pointer may be taken
      high = next_high_older[c];
      first_known = high ? view_known[2*c+1] : view_known[2*c];
      first_first = high ? view_first[2*c+1] : view_first[2*c];
      second_known = high ? view_known[2*c] : view_known[2*c+1];
      second_first = high ? view_first[2*c] : view_first[2*c+1];
      passed_known = first_known && ((high ? past_mate[2*c] : past_mate[2*c+1])
                     || (cont_class_n == 2'(c) && (high ? cont_in[2*c+1] && cont_end[2*c] : cont_in[2*c] && cont_end[2*c+1])));
      refill_ptr[c] = high ? 3'(2 * c + 1) : 3'(2 * c);
      refill_base[c] = 1'b0;
      if (first_known && first_first) begin
        refill_base[c] = 1'b1;
      end else if (second_known && second_first && passed_known) begin
        refill_ptr[c] = high ? 3'(2 * c) : 3'(2 * c + 1);
        refill_base[c] = 1'b1;
      end
      waiting[c] = head_valid_q[c] && !pick[c] && head_order_ok[c] && !credit_ok[c] && !cont_active_n;
    end

    granted_class = req_ptr_q[2][2:1];
    for (int none = 0; none < 2; none++) begin
      for (int c = 0; c < NUM_CLASSES; c++)
        refill_candidate[none][c] = refill_base[c]
                                    && (!head_valid_n[c] || (hot[c] && !cont_active_n) || (waiting[c] && none == 1));
      refill_win[none] = round_robin(refill_candidate[none], refill_last_q);
      refill_valid[none] = refill_win[none] != '0;
      refill_choice[none] = refill_ptr[index_of(refill_win[none])];
      refill_spare[none] = (refill_win[none] & head_valid_n & ~hot) != '0;
      refill_hot[none] = pointer_hot(refill_win[none], refill_ptr);
      other_win[none] = round_robin(refill_candidate[none] & ~(3'd1 << granted_class), refill_last_q);
      other_choice[none] = refill_ptr[index_of(other_win[none])];
      other_hot[none] = pointer_hot(other_win[none], refill_ptr);
    end

    // the class's next first cell after a granted refill
    follow_ptr = req_ptr_q[2] ^ 3'd1;
    follow_valid = req_valid_q[2] && bit6(view_known, follow_ptr) && bit6(view_first, follow_ptr)
                   && bit6(past_mate, follow_ptr);
    granted_kept = !bit3(head_valid_n, granted_class) || bit3(cr_now, granted_class)
                   || (bit3(pick, granted_class) ? bit3(hdr_left_some, granted_class) : bit3(hdr_sum_some, granted_class));
  end

  // REGISTERED REQUESTS
  // Each register takes its value for every outcome of the late terms, which then select.
  logic                   refill_taken;     // late: the refill granted now is kept
  logic [2:0]             bit2_ptr [2][2];  // [taken][none]
  logic                   bit2_valid [2][2];
  logic [POINTERS-1:0]    bit2_hot [2][2];
  logic [ADDR_W-1:0]      bit2_addr [2][2];
  logic                   bit2_need [2][2];
  logic [1:0]             bit2_same [2];    // [none], for a refill not granted
  logic [POINTERS-1:0]    follow_hot;
  logic [2:0]             bit2_ptr_n;
  logic                   bit2_valid_n;
  logic [ADDR_W-1:0]      bit2_addr_n;
  logic                   bit2_need_n;
  logic [1:0]             bit2_same_n;
  logic                   dry_n;

  assign refill_taken = rd_refill_gnt && granted_kept;

  always_comb begin
    for (int k = 0; k < POINTERS; k++)
      follow_hot[k] = follow_ptr == 3'(k);
    for (int none = 0; none < 2; none++) begin
      bit2_ptr[1][none] = follow_valid ? follow_ptr : other_choice[none];
      bit2_valid[1][none] = follow_valid || other_win[none] != '0;
      bit2_hot[1][none] = follow_valid ? follow_hot : other_hot[none];
      bit2_ptr[0][none] = refill_choice[none];
      bit2_valid[0][none] = refill_valid[none];
      bit2_hot[0][none] = refill_hot[none];
      bit2_same[none] = (req_valid_q[2] && req_ptr_q[2] == refill_choice[none]) ? 2'd3 : 2'd0;
      for (int taken = 0; taken < 2; taken++) begin
        bit2_addr[taken][none] = '0;
        bit2_need[taken][none] = 1'b0;
        for (int k = 0; k < POINTERS; k++) begin
          bit2_addr[taken][none] = bit2_addr[taken][none] | (ptr_addr_n[k] & {ADDR_W{bit2_hot[taken][none][k]}});
          bit2_need[taken][none] = bit2_need[taken][none] | (ptr_need_n[k] && bit2_hot[taken][none][k]);
        end
      end
    end

    bit2_ptr_n = bit2_ptr[refill_taken][staged_none];
    bit2_valid_n = bit2_valid[refill_taken][staged_none];
    bit2_addr_n = bit2_addr[refill_taken][staged_none];
    bit2_need_n = bit2_need[refill_taken][staged_none];
    bit2_same_n = rd_refill_gnt ? 2'd0 : bit2_same[staged_none];
    // A refill ranks high once the committed TLP is read whole and DRY_BEATS or fewer beats are
    // staged. Its grant takes four cycles to reach tx, so waiting for an empty staging idles the link.
    dry_n = (beats_now == '0 || (beats_now <= (POS_W+1)'(DRY_BEATS) && !cont_active_q))
            && !(refill_spare[staged_none] && !refill_taken);
  end

  // Bits 0 and 1 take the pointer behind a granted refill or their own, both formed ahead.
  logic                   behind_taken;     // late: bit 0 reads behind the refill granted now
  logic [ADDR_W-1:0]      bit_addr [2];
  logic                   bit_need [2];
  logic [1:0]             bit_same [2];
  logic [ADDR_W-1:0]      behind_addr;
  logic                   behind_need;
  logic [1:0]             behind_same;

  assign behind_taken = rd_refill_gnt && behind_valid;

  function automatic logic [1:0] same_bit(input logic [1:0] valid, input logic [2:0] prev [3], input logic [2:0] ptr);
    return (valid[0] && prev[0] == ptr) ? 2'd1 : (valid[1] && prev[1] == ptr) ? 2'd2 : 2'd0;
  endfunction

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bit_addr[b] = addr6(ptr_addr_n, bit_ptr[b]);
      bit_need[b] = bit6(ptr_need_n, bit_ptr[b]);
      bit_same[b] = same_bit(req_valid_q[1:0], req_ptr_q, bit_ptr[b]);
    end
    behind_addr = addr6(ptr_addr_n, behind_ptr);
    behind_need = bit6(ptr_need_n, behind_ptr);
    behind_same = same_bit(req_valid_q[1:0], req_ptr_q, behind_ptr);
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      req_valid_q <= '0;
      urgent_q <= 1'b1;
      dry_q <= 1'b1;
      refill_last_q <= 2'd2;
    end else begin
      if (behind_taken) begin
        req_valid_q[0] <= 1'b1;
        req_valid_q[1] <= 1'b0;
      end else begin
        req_valid_q[0] <= bit_valid[0] && bit_settled[0];
        req_valid_q[1] <= bit_valid[1] && bit_settled[1];
      end
      req_valid_q[2] <= bit2_valid_n;
      urgent_q <= front_leaves ? urgent_stay : urgent_keep;
      dry_q <= dry_n;
      if (keep_head)
        refill_last_q <= arrive_class;
    end
  end

  always_ff @(posedge clk) begin
    req_ptr_q[0] <= behind_taken ? behind_ptr : bit_ptr[0];
    req_addr_q[0] <= behind_taken ? behind_addr : bit_addr[0];
    req_need_q[0] <= behind_taken ? behind_need : bit_need[0];
    req_slot_q[0] <= behind_taken ? behind_slot : bit_slot[0];
    req_same_q[0] <= behind_taken ? behind_same : bit_same[0];
    req_ptr_q[1] <= bit_ptr[1];
    req_addr_q[1] <= bit_addr[1];
    req_need_q[1] <= bit_need[1];
    req_slot_q[1] <= bit_slot[1];
    req_same_q[1] <= bit_same[1];
    req_ptr_q[2] <= bit2_ptr_n;
    req_addr_q[2] <= bit2_addr_n;
    req_need_q[2] <= bit2_need_n;
    req_same_q[2] <= bit2_same_n;
    req_early_q <= read_early || behind_taken;
    req_base_q <= behind_taken ? pos6(ptr_pos_n, req_ptr_q[2]) : read_base_pos;
    prev_ptr_q <= req_ptr_q;
    prev_early_q <= req_early_q;
    prev_base_q <= req_base_q;
    prev_slot_q <= req_slot_q;
  end

  assign rd_req = req_valid_q;
  assign rd_link_need = req_need_q;
  assign rd_urgent = urgent_q;
  assign rd_dry = dry_q;

  for (genvar b = 0; b < 3; b++) begin : g_request
    assign rd_addr[b*ADDR_W +: ADDR_W] = req_addr_q[b];
    assign rd_same[b*2 +: 2] = req_same_q[b];
  end

  // FREE QUEUE
  // A cell is freed once its data and its own entry are both held, so that no link write can land
  // in a cell that has been given out again. Frees come from an arrival, registered first, and
  // from the pointers that the broadcast resolves in this cycle, and leave one per cycle.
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
      arrival_free_q <= keep && bit6(entry_known, arrive_ptr);
    arrival_free_addr_q <= arrive_addr;
  end

  assign free_push[0] = arrival_free_q;
  assign free_push_addr[0] = arrival_free_addr_q;

  for (genvar k = 0; k < POINTERS; k++) begin : g_free_source
    assign free_push[1+k] = resolved[k] && !moving[k];
    assign free_push_addr[1+k] = ptr_addr_q[k];
  end

  assign free_pop = free_count_q != '0;

  // Source j goes to the first free entry plus the number of earlier sources pushing. The entry
  // offsets come from registers, so only the push bits arrive late.
  logic [FREE_COUNT_W-1:0] free_base;
  logic [3:0]              push_rank [FREE_SOURCES+1];

  assign free_base = free_count_q - FREE_COUNT_W'(free_pop);

  always_comb begin
    push_rank[0] = '0;
    for (int j = 0; j < FREE_SOURCES; j++)
      push_rank[j+1] = push_rank[j] + 4'(free_push[j]);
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

  // HELD TAILS
  // A pointer in AWAIT holds the cell that it read until the entry of that cell is written. The
  // buffer manager sets one such cell per queue aside, and a second one for each class counted here.
  logic [1:0] tail_pairs_q;

  always_ff @(posedge clk) begin
    if (!rst_q)
      tail_pairs_q <= '0;
    else
      tail_pairs_q <= 2'(ptr_state_q[0] == AWAIT && ptr_state_q[1] == AWAIT)
                      + 2'(ptr_state_q[2] == AWAIT && ptr_state_q[3] == AWAIT)
                      + 2'(ptr_state_q[4] == AWAIT && ptr_state_q[5] == AWAIT);
  end

  assign tail_pairs = tail_pairs_q;

  // DONE AND RELEASE
  // Accounting and the credit release follow the read of a TLP's last cell, not its free, because
  // the free of the last cells waits for the next TLPs of the queue. The done event of a one-cell
  // TLP is built from its head register in the cycle after the load, which keeps the header decode
  // off the read data path.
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
  logic [2:0] done_cont_src_q;
  logic       done_cont_replaced_q;
  logic       done_cont_replaced_data_q;
  logic [5:0] done_cont_credits_q;
  logic [4:0] done_cont_cells_q;
  logic [1:0] done_cont_class_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      done_head_q <= 1'b0;
      done_cont_q <= 1'b0;
      done_class_q <= '0;
    end else begin
      done_head_q <= keep_head;
      done_cont_q <= cont_final || pick_done;
      done_class_q <= 3'd1 << arrive_class;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_done) begin
      done_cont_src_q <= picked_info[INFO_SOURCE_LSB +: 3];
      done_cont_replaced_q <= picked_info[INFO_REPLACED_BIT];
      done_cont_replaced_data_q <= picked_info[INFO_REPLACED_DATA_BIT];
      done_cont_credits_q <= picked_credits;
      done_cont_cells_q <= picked_cells;
      done_cont_class_q <= pick_class;
    end else begin
      done_cont_src_q <= cont_src_q;
      done_cont_replaced_q <= cont_replaced_q;
      done_cont_replaced_data_q <= cont_replaced_data_q;
      done_cont_credits_q <= cont_credits_q;
      done_cont_cells_q <= cont_cells_q;
      done_cont_class_q <= cont_class_q;
    end
  end

  logic [INFO_W-1:0]  done_head_info;
  logic [5:0]         done_head_credits;
  logic [CELLS_W-1:0] done_head_cells;
  logic               done_head_single;

  always_comb begin
    done_head_info = '0;
    done_head_credits = '0;
    done_head_cells = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      done_head_info = done_head_info | (head_info_q[c] & {INFO_W{done_class_q[c]}});
      done_head_credits = done_head_credits | (head_credits[c][5:0] & {6{done_class_q[c]}});
      done_head_cells = done_head_cells | (head_cells[c] & {CELLS_W{done_class_q[c]}});
    end
    done_head_single = done_head_q && done_head_cells == CELLS_W'(1);
  end

  always_comb begin
    if (done_head_single) begin
      done_src_d = done_head_info[INFO_SOURCE_LSB +: 3];
      done_replaced_d = done_head_info[INFO_REPLACED_BIT];
      done_replaced_data_d = done_head_info[INFO_REPLACED_DATA_BIT];
      done_credits_d = done_head_credits;
      done_cells_d = done_head_cells;
      done_class_d = index_of(done_class_q);
    end else begin
      done_src_d = done_cont_src_q;
      done_replaced_d = done_cont_replaced_q;
      done_replaced_data_d = done_cont_replaced_data_q;
      done_credits_d = done_cont_credits_q;
      done_cells_d = done_cont_cells_q;
      done_class_d = done_cont_class_q;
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
      done_valid <= done_head_single || done_cont_q;
      if (done_head_single || done_cont_q) begin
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
  always_ff @(posedge clk) begin
    if (rst_q) begin
      assert (!(done_head_single && done_cont_q));
      assert (free_count_next <= FREE_COUNT_W'(FREE_DEPTH));
      assert (!(keep_cont && stage_valid_q[arrive_slot]));
      assert (!(rd_valid && ptr_state_q[arrive_ptr] != KNOWN));
      assert (!(pick_any && keep_cont && arrive_slot == next_base_q));
    end
  end

endmodule
