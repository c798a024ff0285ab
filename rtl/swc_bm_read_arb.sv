// Read arbitration of the egress cell requests over the bank pairs, in two rounds.
module swc_bm_read_arb
  import swc_pkg::*;
#(
  parameter int NUM_PAIRS = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_q,          // registered reset of the buffer manager, active low
  input  logic [NUM_PORTS-1:0][1:0]             rd_req,
  input  logic [NUM_PORTS-1:0][1:0][ADDR_W-1:0] rd_addr,
  input  logic [NUM_PAIRS-1:0]                  block_en,       // registered: this row of the pair takes a late next
  input  logic [NUM_PAIRS-1:0][ROW_W-1:0]       block_row,
  output logic [NUM_PORTS-1:0][1:0]             rd_gnt,
  output logic [NUM_PORTS-1:0][1:0][NUM_PAIRS-1:0] read_grant,
  output logic [NUM_PAIRS-1:0]                  pair_rd_en,
  output logic [NUM_PAIRS-1:0]                  pair_rd_half,
  output logic [NUM_PAIRS-1:0][ROW_W-1:0]       pair_rd_row,
  output logic [NUM_PORTS-1:0]                  rd_valid,
  output logic [NUM_PORTS-1:0][2:0]             rxbar_sel
);

  logic rst;
  assign rst = !rst_q;

  logic [NUM_PAIRS-1:0][2:0] pointer_q;

  // PRIORITY
  // ahead[pair][a][b]: egress a comes before egress b in the pair's round-robin order.
  // It depends on registers only, which keeps it off the path from rd_addr.
  logic [NUM_PAIRS-1:0][NUM_PORTS-1:0][NUM_PORTS-1:0] ahead;

  always_comb begin
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      for (int a = 0; a < NUM_PORTS; a++) begin
        for (int b = 0; b < NUM_PORTS; b++) begin
          logic [2:0] distance_a;
          logic [2:0] distance_b;
          distance_a = (3'(a) >= pointer_q[pair]) ? 3'(a) - pointer_q[pair] : 3'(a) + 3'(NUM_PORTS) - pointer_q[pair];
          distance_b = (3'(b) >= pointer_q[pair]) ? 3'(b) - pointer_q[pair] : 3'(b) + 3'(NUM_PORTS) - pointer_q[pair];
          ahead[pair][a][b] = distance_a < distance_b;
        end
      end
    end
  end

  // REQUESTS
  // Reads go before the writes of the cycle, so a request depends on nothing but its own address.
  // A read of a blocked row still ranks but gets no grant, which keeps the row compare beside the
  // arbitration rather than ahead of it. The pair then reads nothing and the egress retries.
  logic [NUM_PORTS-1:0][1:0][NUM_PAIRS-1:0] want;
  logic [NUM_PORTS-1:0][1:0][NUM_PAIRS-1:0] blocked;

  always_comb begin
    for (int egress = 0; egress < NUM_PORTS; egress++) begin
      for (int candidate = 0; candidate < 2; candidate++) begin
        for (int pair = 0; pair < NUM_PAIRS; pair++) begin
          want[egress][candidate][pair] = rd_req[egress][candidate]
                                          && rd_addr[egress][candidate][ADDR_W-1:ROW_W+1] == 3'(pair);
          blocked[egress][candidate][pair] = block_en[pair] && rd_addr[egress][candidate][ROW_W-1:0] == block_row[pair];
        end
      end
    end
  end

  // ROUND 1, CONTINUATIONS
  logic [NUM_PORTS-1:0][NUM_PAIRS-1:0] grant_first;
  logic [NUM_PORTS-1:0]                won_first;
  logic [NUM_PAIRS-1:0]                pair_taken;

  always_comb begin
    won_first = '0;
    pair_taken = '0;
    for (int egress = 0; egress < NUM_PORTS; egress++) begin
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        logic beaten;
        beaten = 1'b0;
        for (int other = 0; other < NUM_PORTS; other++) begin
          if (other != egress && want[other][0][pair] && ahead[pair][other][egress])
            beaten = 1'b1;
        end
        grant_first[egress][pair] = want[egress][0][pair] && !beaten && !blocked[egress][0][pair];
        won_first[egress] = won_first[egress] | grant_first[egress][pair];
        pair_taken[pair] = pair_taken[pair] | grant_first[egress][pair];
      end
    end
  end

  // ROUND 2, CLASS HEADS
  logic [NUM_PORTS-1:0][NUM_PAIRS-1:0] want_second;
  logic [NUM_PORTS-1:0][NUM_PAIRS-1:0] grant_second;

  always_comb begin
    for (int egress = 0; egress < NUM_PORTS; egress++) begin
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        want_second[egress][pair] = want[egress][1][pair] && !won_first[egress] && !pair_taken[pair];
      end
    end
    for (int egress = 0; egress < NUM_PORTS; egress++) begin
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        logic beaten;
        beaten = 1'b0;
        for (int other = 0; other < NUM_PORTS; other++) begin
          if (other != egress && want_second[other][pair] && ahead[pair][other][egress])
            beaten = 1'b1;
        end
        grant_second[egress][pair] = want_second[egress][pair] && !beaten && !blocked[egress][1][pair];
      end
    end
  end

  // PAIR READ PORTS
  logic [NUM_PAIRS-1:0][2:0] winner;

  always_comb begin
    pair_rd_en = '0;
    pair_rd_half = '0;
    pair_rd_row = '0;
    winner = '0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      for (int egress = 0; egress < NUM_PORTS; egress++) begin
        if (grant_first[egress][pair]) begin
          pair_rd_en[pair] = 1'b1;
          pair_rd_half[pair] = pair_rd_half[pair] | rd_addr[egress][0][ROW_W];
          pair_rd_row[pair] = pair_rd_row[pair] | rd_addr[egress][0][ROW_W-1:0];
          winner[pair] = winner[pair] | 3'(egress);
        end
        if (grant_second[egress][pair]) begin
          pair_rd_en[pair] = 1'b1;
          pair_rd_half[pair] = pair_rd_half[pair] | rd_addr[egress][1][ROW_W];
          pair_rd_row[pair] = pair_rd_row[pair] | rd_addr[egress][1][ROW_W-1:0];
          winner[pair] = winner[pair] | 3'(egress);
        end
      end
    end
  end

  // EGRESS GRANTS
  always_comb begin
    for (int egress = 0; egress < NUM_PORTS; egress++) begin
      rd_gnt[egress][0] = won_first[egress];
      rd_gnt[egress][1] = |grant_second[egress];
      read_grant[egress][0] = grant_first[egress];
      read_grant[egress][1] = grant_second[egress];
    end
  end

  // REGISTERED RESULTS
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_q <= '0;
      rd_valid <= '0;
      rxbar_sel <= '0;
    end else begin
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        if (pair_rd_en[pair])
          pointer_q[pair] <= (winner[pair] == 3'(NUM_PORTS - 1)) ? 3'd0 : winner[pair] + 3'd1;
      end
      for (int egress = 0; egress < NUM_PORTS; egress++) begin
        rd_valid[egress] <= rd_gnt[egress][0] || rd_gnt[egress][1];
        for (int pair = 0; pair < NUM_PAIRS; pair++) begin
          if (grant_first[egress][pair] || grant_second[egress][pair])
            rxbar_sel[egress] <= 3'(pair);
        end
      end
    end
  end

endmodule
