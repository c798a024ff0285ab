// Read arbitration: egress requests matched to banks and link read ports in two grant-accept iterations.
module swc_bm_read_arb
  import swc_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int NUM_PAIRS = (NUM_BANKS + 1) / 2
) (
  input  logic                                  clk,
  input  logic                                  rst_q,          // registered reset of the buffer manager, active low
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]   ahead,          // [a][b]: egress a comes before egress b this cycle
  input  logic [NUM_PORTS-1:0][2:0]             rd_req,
  input  logic [NUM_PORTS-1:0][2:0][ADDR_W-1:0] rd_addr,
  input  logic [NUM_PORTS-1:0][2:0]             rd_link_need,
  input  logic [NUM_PORTS-1:0][2:0][1:0]        rd_same,        // previous request bit, plus one, that named the same cell
  input  logic [NUM_PORTS-1:0]                  rd_urgent,
  input  logic [NUM_PORTS-1:0]                  rd_dry,
  input  logic [NUM_PAIRS-1:0]                  link_block,     // an aged link slot holds the pair's link port
  input  logic [NUM_BANKS-1:0]                  bank_hold,      // a deferred cell write holds the bank
  input  logic [NUM_PAIRS-1:0]                  link_hold,      // a late own entry is written into the row
  input  logic [NUM_PAIRS-1:0][ROW_W-1:0]       link_hold_row,
  output logic [NUM_PORTS-1:0][2:0]             grant,
  output logic [NUM_BANKS-1:0]                  bank_rd_en,
  output logic [NUM_BANKS-1:0][ROW_W-1:0]       bank_rd_row,
  output logic [NUM_PAIRS-1:0]                  link_rd_en,
  output logic [NUM_PAIRS-1:0]                  link_rd_half,
  output logic [NUM_PAIRS-1:0][ROW_W-1:0]       link_rd_row,
  output logic [NUM_PORTS-1:0]                  rd_valid,
  output logic [NUM_PORTS-1:0][1:0]             rd_which,
  output logic [NUM_PORTS-1:0]                  rd_link_read,   // registered: the grant read the link memory
  output logic [NUM_PORTS-1:0][BANK_W-1:0]      rxbar_sel
);

  localparam int REQS = NUM_PORTS * 3;

  logic rst;
  assign rst = !rst_q;

  // REQUEST FIELDS
  // Request i is bit i%3 of egress i/3. A request that names the cell of a grant of the previous
  // cycle is held back, since that read is still in flight. The grants are kept one-hot for this,
  // beside their encoded form for the egress.
  logic [NUM_PORTS-1:0][2:0] granted_q;
  logic [REQS-1:0]             valid;
  logic [REQS-1:0]             need;
  logic [REQS-1:0][BANK_W-1:0] bank;
  logic [REQS-1:0][ROW_W-1:0]  row;
  logic [REQS-1:0][1:0]        rank;

  always_comb begin
    for (int i = 0; i < REQS; i++) begin
      int egress;
      int index;
      egress = i / 3;
      index = i % 3;
      valid[i] = rd_req[egress][index]
                 && !((rd_same[egress][index] == 2'd1 && granted_q[egress][0])
                      || (rd_same[egress][index] == 2'd2 && granted_q[egress][1])
                      || (rd_same[egress][index] == 2'd3 && granted_q[egress][2]));
      need[i] = rd_link_need[egress][index];
      bank[i] = rd_addr[egress][index][ADDR_W-1:ROW_W];
      row[i] = rd_addr[egress][index][ROW_W-1:0];
      if (index == 2)
        rank[i] = rd_dry[egress] ? 2'd1 : 2'd3;
      else
        rank[i] = rd_urgent[egress] ? 2'd0 : 2'd2;
    end
  end

  // ORDER
  // precedes[j][i]: request j is walked ahead of request i. It depends only on registers, so it is
  // ready before the bank compares.
  logic [REQS-1:0][REQS-1:0]           precedes;
  logic [REQS-1:0][REQS-1:0]           same_pair;
  logic [REQS-1:0][REQS-1:0]           same_bank;
  logic [NUM_BANKS-1:0][REQS-1:0]      in_bank;          // [b][i]: request i reads bank b
  logic [REQS-1:0][NUM_BANKS-1:0]      bank_hot;
  logic [NUM_PAIRS-1:0][REQS-1:0]      in_pair;

  always_comb begin
    for (int j = 0; j < REQS; j++) begin
      for (int i = 0; i < REQS; i++) begin
        if (i / 3 == j / 3)
          precedes[j][i] = j < i;
        else
          precedes[j][i] = rank[j] < rank[i] || (rank[j] == rank[i] && ahead[j/3][i/3]);
        same_pair[j][i] = bank[j][BANK_W-1:1] == bank[i][BANK_W-1:1];
        same_bank[j][i] = bank[j] == bank[i];
      end
    end
    for (int i = 0; i < REQS; i++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        in_bank[b][i] = bank[i] == BANK_W'(b);
        bank_hot[i][b] = in_bank[b][i];
      end
      for (int p = 0; p < NUM_PAIRS; p++)
        in_pair[p][i] = bank[i][BANK_W-1:1] == 3'(p);
    end
  end

  // MATCHING
  // In each iteration every pair offers the best request to either of its banks, then the best
  // request to its other bank from another egress that does not need the link port taken by the
  // first. Every egress accepts its offer of the lowest bit, which is also the lowest rank. The
  // second offer is found for every request as if it were the first, in parallel with the first.
  // The terms are plain AND and OR reductions over the request vector.
  logic [REQS-1:0][REQS-1:0] beaten;        // [i][j]: j comes before i in i's pair
  logic [REQS-1:0][REQS-1:0] beside;        // [j][i]: i may be offered beside j in j's pair

  always_comb begin
    for (int i = 0; i < REQS; i++) begin
      for (int j = 0; j < REQS; j++) begin
        beaten[i][j] = j != i && same_pair[j][i] && precedes[j][i];
      end
    end
    for (int j = 0; j < REQS; j++) begin
      for (int i = 0; i < REQS; i++) begin
        beside[j][i] = i != j && same_pair[j][i] && !same_bank[j][i] && i / 3 != j / 3 && !(need[j] && need[i]);
      end
    end
  end

  function automatic logic [REQS-1:0] offers(input logic [REQS-1:0] candidate);
    logic [REQS-1:0] first;
    logic [REQS-1:0] second;
    for (int i = 0; i < REQS; i++)
      first[i] = candidate[i] && !(|(candidate & beaten[i]));
    for (int i = 0; i < REQS; i++) begin
      logic [REQS-1:0] after;
      for (int j = 0; j < REQS; j++)
        after[j] = first[j] && beside[j][i] && !(|(candidate & beside[j] & beaten[i]));
      second[i] = candidate[i] && |after;
    end
    return first | second;
  endfunction

  // The first iteration offers only the best request of each pair, which keeps the matching
  // short enough for the bank ports. The second offer of a pair waits for the second iteration.
  function automatic logic [REQS-1:0] best_offers(input logic [REQS-1:0] candidate);
    logic [REQS-1:0] first;
    for (int i = 0; i < REQS; i++)
      first[i] = candidate[i] && !(|(candidate & beaten[i]));
    return first;
  endfunction

  function automatic logic [REQS-1:0] accept(input logic [REQS-1:0] offered);
    logic [REQS-1:0] result;
    for (int i = 0; i < REQS; i++) begin
      logic [REQS-1:0] lower;
      for (int j = 0; j < REQS; j++)
        lower[j] = j / 3 == i / 3 && j < i;
      result[i] = offered[i] && !(|(offered & lower));
    end
    return result;
  endfunction

  logic [REQS-1:0]           candidate_first;
  logic [REQS-1:0]           first;
  logic [REQS-1:0]           candidate_second;
  logic [REQS-1:0]           second;
  logic [REQS-1:0]           granted;
  logic [REQS-1:0]           offered_second;
  logic [REQS-1:0]           engaged;        // granted, or offered in the second iteration
  logic [REQS-1:0][REQS-1:0] excludes;       // [i][j]: a grant to j takes what i needs

  always_comb begin
    for (int i = 0; i < REQS; i++) begin
      logic link_held;
      link_held = 1'b0;
      for (int p = 0; p < NUM_PAIRS; p++)
        link_held = link_held | (in_pair[p][i] && (link_block[p] || (link_hold[p] && row[i] == link_hold_row[p])));
      candidate_first[i] = valid[i] && !(need[i] && link_held) && !(|(bank_hold & bank_hot[i]));
      for (int j = 0; j < REQS; j++)
        excludes[i][j] = j / 3 == i / 3 || same_bank[j][i] || (need[j] && need[i] && same_pair[j][i]);
    end
    first = accept(best_offers(candidate_first));

    for (int i = 0; i < REQS; i++)
      candidate_second[i] = candidate_first[i] && !(|(first & excludes[i]));
    offered_second = offers(candidate_second);
    second = accept(offered_second);

    granted = first | second;
    engaged = first | offered_second;
    for (int i = 0; i < REQS; i++) begin
      grant[i / 3][i % 3] = granted[i];
    end
  end

  // BANK AND LINK PORTS
  // A bank offered in the second iteration is read and kept from the cell writes whether or not
  // its offer is accepted, so that the bank ports do not wait for the last accept. An offer that
  // is not accepted reads the bank to no use.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_rd_en[b] = |(engaged & in_bank[b]);
      bank_rd_row[b] = '0;
      for (int i = 0; i < REQS; i++)
        bank_rd_row[b] = bank_rd_row[b] | (row[i] & {ROW_W{engaged[i] && in_bank[b][i]}});
    end
    for (int p = 0; p < NUM_PAIRS; p++) begin
      link_rd_en[p] = |(granted & need & in_pair[p]);
      link_rd_half[p] = 1'b0;
      link_rd_row[p] = '0;
      for (int i = 0; i < REQS; i++) begin
        link_rd_half[p] = link_rd_half[p] | (bank[i][0] && granted[i] && need[i] && in_pair[p][i]);
        link_rd_row[p] = link_rd_row[p] | (row[i] & {ROW_W{granted[i] && need[i] && in_pair[p][i]}});
      end
    end
  end

  // REGISTERED RESULTS
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= '0;
      granted_q <= '0;
    end else begin
      for (int egress = 0; egress < NUM_PORTS; egress++) begin
        rd_valid[egress] <= |granted[egress*3 +: 3];
        granted_q[egress] <= granted[egress*3 +: 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int egress = 0; egress < NUM_PORTS; egress++) begin
      rd_which[egress] <= granted[egress*3 + 1] ? 2'd1 : granted[egress*3 + 2] ? 2'd2 : 2'd0;
      rd_link_read[egress] <= |(granted[egress*3 +: 3] & need[egress*3 +: 3]);
      rxbar_sel[egress] <= granted[egress*3 + 1] ? bank[egress*3 + 1] : granted[egress*3 + 2] ? bank[egress*3 + 2] : bank[egress*3];
    end
  end

endmodule
