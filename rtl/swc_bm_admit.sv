// TLP admission by dynamic thresholds for posted traffic and per-port pools for the other classes.
module swc_bm_admit
  import swc_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                                clk,
  input  logic                                rst_q,             // registered reset of the buffer manager, active low
  input  logic [NUM_PORTS-1:0]                adm_valid,
  input  logic [NUM_PORTS-1:0][2:0]           adm_egress,
  input  logic [NUM_PORTS-1:0][1:0]           adm_class,
  input  logic [NUM_PORTS-1:0][CELLS_W-1:0]   adm_cells,
  input  logic [NUM_PORTS-1:0]                adm_replaced,
  input  logic [NUM_PORTS-1:0]                first_written,
  input  logic [2:0]                          alpha,
  input  logic [NUM_PORTS-1:0][7:0]           np_pool,
  input  logic [NUM_PORTS-1:0][7:0]           cpl_pool,
  input  logic [NUM_PORTS-1:0]                done_valid,
  input  logic [NUM_PORTS-1:0][2:0]           done_src,
  input  logic [NUM_PORTS-1:0][1:0]           done_pool,
  input  logic [NUM_PORTS-1:0][CELLS_W-1:0]   done_cells,
  input  logic [NUM_PORTS-1:0][1:0]           done_queue_class,
  input  logic [4:0]                          tails_second,     // queues that hold a second tail cell
  output logic [NUM_PORTS-1:0]                admitted          // the oldest first cell in the FIFO may be written
);

  // The last two cells of a queue stay allocated until the next two cells of the queue name them,
  // and are no longer counted once their TLPs are read. One cell per queue is set aside for them,
  // and one more for every queue whose egress holds two such cells.
  localparam int CAPACITY = NUM_BANKS * ROWS - NUM_QUEUES;
  localparam int DEPTH = 6;           // requests per ingress, one per FIFO cell
  localparam int USED_W = 10;
  localparam int POOL_W = 9;
  localparam int ROOM_W = 14;
  localparam int SCALED_MAX = 4095;   // above any room << 2

  typedef logic signed [ROOM_W-1:0] room_t;

  logic rst;
  assign rst = !rst_q;

  // REQUEST QUEUES
  // Each ingress keeps its undecided requests in arrival order, the oldest in entry 0. A decided
  // request leaves the queue and is counted in admitted_count_q until its first cell is written.
  logic [NUM_PORTS-1:0][DEPTH-1:0]              entry_valid_q;
  logic [NUM_PORTS-1:0][DEPTH-1:0][2:0]         entry_egress_q;
  logic [NUM_PORTS-1:0][DEPTH-1:0][1:0]         entry_class_q;
  logic [NUM_PORTS-1:0][DEPTH-1:0][CELLS_W-1:0] entry_cells_q;
  logic [NUM_PORTS-1:0][DEPTH-1:0]              entry_replaced_q;
  logic [NUM_PORTS-1:0][2:0]                    admitted_count_q;

  // STATE
  logic [NUM_PORTS-1:0]               pending_q;          // admitted at the last edge, not yet counted
  logic [NUM_PORTS-1:0]               pending_posted_q;
  logic [NUM_PORTS-1:0][1:0]          pending_pool_q;
  logic [NUM_PORTS-1:0][4:0]          pending_queue_q;
  logic [NUM_PORTS-1:0][CELLS_W-1:0]  pending_cells_q;
  logic [2:0]                         pointer_q;
  logic [USED_W-1:0]                  posted_used_q;
  logic [NUM_PORTS-1:0][POOL_W-1:0]   np_used_q;
  logic [NUM_PORTS-1:0][POOL_W-1:0]   cpl_used_q;
  logic [NUM_PORTS-1:0][USED_W-1:0]   posted_length_q;    // cells of the posted queue of each egress
  logic [NUM_PORTS-1:0][ROOM_W-1:0]   scaled_length_q;    // posted_length shifted by need_shift
  logic [NUM_PORTS-1:0]               posted_empty_q;
  logic [2:0]                         need_shift_q;       // 2 - log2(alpha), plus 2
  room_t                              shared_base_q;      // CAPACITY - pool cells - posted_used
  logic [NUM_PORTS-1:0]               done_q;
  logic [NUM_PORTS-1:0][2:0]          done_src_q;
  logic [NUM_PORTS-1:0][1:0]          done_pool_q;
  logic [NUM_PORTS-1:0][CELLS_W-1:0]  done_cells_q;
  logic [NUM_PORTS-1:0][1:0]          done_queue_class_q;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++)
      admitted[port] = admitted_count_q[port] != '0;
  end

  // REQUESTS
  logic [NUM_PORTS-1:0]              request;
  logic [NUM_PORTS-1:0]              posted;
  logic [NUM_PORTS-1:0][1:0]         pool_class;
  logic [NUM_PORTS-1:0][2:0]         request_egress;
  logic [NUM_PORTS-1:0][4:0]         queue;
  logic [NUM_PORTS-1:0][CELLS_W-1:0] request_cells;
  logic [NUM_PORTS-1:0][CELLS_W-1:0] weight;
  room_t                             weight_total;
  room_t                             pending_total;

  always_comb begin
    weight_total = '0;
    pending_total = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      request[port] = entry_valid_q[port][0];
      request_egress[port] = entry_egress_q[port][0];
      request_cells[port] = entry_cells_q[port][0];
      pool_class[port] = entry_replaced_q[port][0] ? CLASS_NP : entry_class_q[port][0];
      posted[port] = (pool_class[port] == CLASS_P);
      queue[port] = {entry_egress_q[port][0], entry_class_q[port][0]};
      weight[port] = (request[port] && posted[port]) ? request_cells[port] : '0;
      weight_total = weight_total + room_t'(weight[port]);
      if (pending_q[port] && pending_posted_q[port])
        pending_total = pending_total + room_t'(pending_cells_q[port]);
    end
  end

  // CELLS ADMITTED LAST CYCLE
  // A queue may admit a TLP in every cycle, so its length is taken with the cells that it admitted
  // at the last edge, which the registered length does not count yet.
  logic [NUM_PORTS-1:0][ROOM_W-1:0] length_now;
  logic [NUM_PORTS-1:0]             empty_now;
  logic [NUM_PORTS-1:0][POOL_W:0]   np_pending;
  logic [NUM_PORTS-1:0][POOL_W:0]   cpl_pending;

  always_comb begin
    for (int egress = 0; egress < NUM_PORTS; egress++) begin
      logic [ROOM_W-1:0] added;
      logic              any;
      added = '0;
      any = 1'b0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (pending_q[port] && pending_queue_q[port] == {3'(egress), CLASS_P}) begin
          added = added | (ROOM_W'(pending_cells_q[port]) << need_shift_q);
          any = 1'b1;
        end
      end
      length_now[egress] = scaled_length_q[egress] + added;
      empty_now[egress] = posted_empty_q[egress] && !any;
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      np_pending[port] = (pending_q[port] && pending_pool_q[port] == CLASS_NP) ? (POOL_W+1)'(pending_cells_q[port]) : '0;
      cpl_pending[port] = (pending_q[port] && pending_pool_q[port] == CLASS_CPL) ? (POOL_W+1)'(pending_cells_q[port]) : '0;
    end
  end

  // ROUND-ROBIN ORDER
  function automatic logic [2:0] distance(input logic [2:0] port, input logic [2:0] origin);
    return (port >= origin) ? port - origin : port + 3'(NUM_PORTS) - origin;
  endfunction

  logic [NUM_PORTS-1:0] favored;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      favored[port] = request[port] && posted[port];
      for (int other = 0; other < NUM_PORTS; other++) begin
        if (other != port && request[other] && posted[other]
            && distance(3'(other), pointer_q) < distance(3'(port), pointer_q))
          favored[port] = 1'b0;
      end
    end
  end

  // DECISIONS
  // The threshold test len + n <= alpha * room is scaled by four, (len + n) << shift <= room << 2 with
  // shift = 2 - log2(alpha), so that 1/4 and 1/2 stay exact. The queue lengths are kept pre-shifted.
  // For a posted request that is not favored, room = base - pending - total + n, with the cells
  // admitted at the last edge in pending and every posted request of the cycle in total, its own
  // included. An ingress admitted at the last edge is in both. The tests are rearranged so that the
  // only wide operand shared by all ports is base - pending - total. A posted TLP must also fit in
  // the room itself, because alpha above 1 would otherwise admit more cells than are free.
  logic [NUM_PORTS-1:0] fits;
  logic [NUM_PORTS-1:0] blocked;
  logic [NUM_PORTS-1:0] admit;
  room_t                room_others;
  room_t                room_favored;

  assign room_others = shared_base_q - pending_total - weight_total;
  assign room_favored = shared_base_q - pending_total;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      room_t scaled_length;
      room_t scaled_cells;
      room_t cells;
      logic empty;
      logic posted_fits;
      logic signed [POOL_W+2:0] np_left;
      logic signed [POOL_W+2:0] cpl_left;

      scaled_length = '0;
      empty = 1'b0;
      for (int egress = 0; egress < NUM_PORTS; egress++) begin
        if (request_egress[port] == 3'(egress)) begin
          scaled_length = length_now[egress];
          empty = empty_now[egress];
        end
      end
      cells = room_t'(request_cells[port]);
      scaled_cells = cells <<< need_shift_q;

      if (favored[port])
        posted_fits = cells <= room_favored
                      && (empty || scaled_length + scaled_cells <= (room_favored <<< 2));
      else
        posted_fits = room_others >= 0
                      && (empty || scaled_length + scaled_cells - (cells <<< 2) <= (room_others <<< 2));

      np_left = $signed({3'b000, np_pool[port]}) - $signed({2'b00, np_used_q[port]}) - $signed({2'b00, np_pending[port]});
      cpl_left = $signed({3'b000, cpl_pool[port]}) - $signed({2'b00, cpl_used_q[port]}) - $signed({2'b00, cpl_pending[port]});

      case (pool_class[port])
        CLASS_P:
          fits[port] = posted_fits;
        CLASS_NP:
          fits[port] = np_left >= $signed({7'b0, request_cells[port]});
        default:
          fits[port] = cpl_left >= $signed({7'b0, request_cells[port]});
      endcase

      // One admission per queue per cycle.
      blocked[port] = 1'b0;
      for (int other = 0; other < NUM_PORTS; other++) begin
        if (other != port && queue[other] == queue[port] && request[other]
            && distance(3'(other), pointer_q) < distance(3'(port), pointer_q))
          blocked[port] = 1'b1;
      end

      admit[port] = request[port] && fits[port] && !blocked[port];
    end
  end

  // QUEUE UPDATES
  // An admitted request shifts its queue down by one, and a new request goes behind the last valid
  // entry that remains.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_q <= '0;
      admitted_count_q <= '0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        logic [DEPTH-1:0] kept;
        kept = admit[port] ? (entry_valid_q[port] >> 1) : entry_valid_q[port];
        for (int k = 0; k < DEPTH; k++) begin
          logic fill;
          fill = adm_valid[port] && !kept[k] && (k == 0 || kept[k-1]);
          entry_valid_q[port][k] <= kept[k] || fill;
        end
        admitted_count_q[port] <= admitted_count_q[port] + 3'(admit[port]) - 3'(first_written[port]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      logic [DEPTH-1:0] kept;
      kept = admit[port] ? (entry_valid_q[port] >> 1) : entry_valid_q[port];
      for (int k = 0; k < DEPTH; k++) begin
        if (adm_valid[port] && !kept[k] && (k == 0 || kept[k-1])) begin
          entry_egress_q[port][k] <= adm_egress[port];
          entry_class_q[port][k] <= adm_class[port];
          entry_cells_q[port][k] <= adm_cells[port];
          entry_replaced_q[port][k] <= adm_replaced[port];
        end else if (admit[port] && k < DEPTH - 1) begin
          entry_egress_q[port][k] <= entry_egress_q[port][k+1];
          entry_class_q[port][k] <= entry_class_q[port][k+1];
          entry_cells_q[port][k] <= entry_cells_q[port][k+1];
          entry_replaced_q[port][k] <= entry_replaced_q[port][k+1];
        end
      end
    end
  end

  // COUNTERS
  logic [USED_W-1:0]                posted_used_next;
  logic [NUM_PORTS-1:0][POOL_W-1:0] np_used_next;
  logic [NUM_PORTS-1:0][POOL_W-1:0] cpl_used_next;
  logic [NUM_PORTS-1:0][USED_W-1:0] posted_length_next;
  logic [12:0]                      pool_total;
  logic [12:0]                      pool_total_q;
  logic [2:0]                       need_shift_next;

  always_comb begin
    posted_used_next = posted_used_q;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (pending_q[port] && pending_posted_q[port])
        posted_used_next = posted_used_next + USED_W'(pending_cells_q[port]);
      if (done_q[port] && done_pool_q[port] == CLASS_P)
        posted_used_next = posted_used_next - USED_W'(done_cells_q[port]);
    end

    for (int port = 0; port < NUM_PORTS; port++) begin
      np_used_next[port] = np_used_q[port];
      cpl_used_next[port] = cpl_used_q[port];
      if (pending_q[port] && pending_pool_q[port] == CLASS_NP)
        np_used_next[port] = np_used_next[port] + POOL_W'(pending_cells_q[port]);
      if (pending_q[port] && pending_pool_q[port] == CLASS_CPL)
        cpl_used_next[port] = cpl_used_next[port] + POOL_W'(pending_cells_q[port]);
      for (int egress = 0; egress < NUM_PORTS; egress++) begin
        if (done_q[egress] && done_src_q[egress] == 3'(port) && done_pool_q[egress] == CLASS_NP)
          np_used_next[port] = np_used_next[port] - POOL_W'(done_cells_q[egress]);
        if (done_q[egress] && done_src_q[egress] == 3'(port) && done_pool_q[egress] == CLASS_CPL)
          cpl_used_next[port] = cpl_used_next[port] - POOL_W'(done_cells_q[egress]);
      end
    end

    for (int egress = 0; egress < NUM_PORTS; egress++) begin
      posted_length_next[egress] = posted_length_q[egress];
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (pending_q[port] && pending_queue_q[port] == {3'(egress), CLASS_P})
          posted_length_next[egress] = posted_length_next[egress] + USED_W'(pending_cells_q[port]);
      end
      if (done_q[egress] && done_queue_class_q[egress] == CLASS_P)
        posted_length_next[egress] = posted_length_next[egress] - USED_W'(done_cells_q[egress]);
    end

    need_shift_next = (alpha > 3'd4) ? 3'd0 : 3'd4 - alpha;

    // A pool lowered below its use keeps the use counted until it drains. The total is registered
    // before it enters the shared room, so a pool change counts one cycle late.
    pool_total = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      pool_total = pool_total + 13'((np_used_q[port] > POOL_W'(np_pool[port])) ? np_used_q[port] : POOL_W'(np_pool[port]));
      pool_total = pool_total + 13'((cpl_used_q[port] > POOL_W'(cpl_pool[port])) ? cpl_used_q[port] : POOL_W'(cpl_pool[port]));
    end
  end

  // Negative room admits nothing, and lengths past SCALED_MAX never fit, so both are clamped
  // to keep the adders of the decision short.
  function automatic room_t base_clamp(input room_t value);
    return (value < 0) ? '0 : value;
  endfunction

  function automatic logic [ROOM_W-1:0] scale_length(input logic [USED_W-1:0] length, input logic [2:0] shift);
    logic [USED_W+4:0] scaled;
    scaled = (USED_W+5)'(length) << shift;
    return (scaled > (USED_W+5)'(SCALED_MAX)) ? ROOM_W'(SCALED_MAX) : ROOM_W'(scaled);
  endfunction

  // REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
      pointer_q <= '0;
      posted_used_q <= '0;
      np_used_q <= '0;
      cpl_used_q <= '0;
      posted_length_q <= '0;
      scaled_length_q <= '0;
      posted_empty_q <= '1;
      need_shift_q <= need_shift_next;
      pool_total_q <= pool_total;
      shared_base_q <= base_clamp(room_t'(CAPACITY) - room_t'(pool_total_q));
      done_q <= '0;
    end else begin
      pending_q <= admit;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (favored[port])
          pointer_q <= admit[port] ? 3'((port + 1) % NUM_PORTS) : 3'(port);
      end
      posted_used_q <= posted_used_next;
      np_used_q <= np_used_next;
      cpl_used_q <= cpl_used_next;
      posted_length_q <= posted_length_next;
      for (int egress = 0; egress < NUM_PORTS; egress++) begin
        scaled_length_q[egress] <= scale_length(posted_length_next[egress], need_shift_next);
        posted_empty_q[egress] <= (posted_length_next[egress] == '0);
      end
      need_shift_q <= need_shift_next;
      pool_total_q <= pool_total;
      shared_base_q <= base_clamp(room_t'(CAPACITY) - room_t'(pool_total_q) - room_t'(posted_used_next)
                                  - room_t'(tails_second));
      done_q <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      pending_posted_q[port] <= posted[port];
      pending_pool_q[port] <= pool_class[port];
      pending_queue_q[port] <= queue[port];
      pending_cells_q[port] <= request_cells[port];
    end
    done_src_q <= done_src;
    done_pool_q <= done_pool;
    done_cells_q <= done_cells;
    done_queue_class_q <= done_queue_class;
  end

endmodule
