// Ingress credit release: per-class accumulators of freed and dropped credits, one release beat a cycle.
module swc_ig_release
  import swc_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_q,              // reset already registered by the ingress

  input  logic        own_valid,
  input  logic [1:0]  own_class,
  input  logic        own_hdr,
  input  logic [8:0]  own_data,

  input  logic [5:0]  free_valid,
  input  logic [17:0] free_src,
  input  logic [11:0] free_class,         // one cycle after free_valid
  input  logic [35:0] free_data,

  output logic        rel_valid,
  output logic [1:0]  rel_class,
  output logic [3:0]  rel_hdr,
  output logic [7:0]  rel_data
);

  // EVENT REGISTERS
  // Freed and own events are registered before they are summed, since the free buses come from
  // egresses across the core. Each egress registers the amounts of its release a second time, so
  // that they line up with the match registered here.
  logic [NUM_PORTS-1:0] match_q;
  logic [1:0]           match_class [NUM_PORTS];
  logic [5:0]           match_data [NUM_PORTS];
  logic                 own_valid_q;
  logic [1:0]           own_class_q;
  logic                 own_hdr_q;
  logic [8:0]           own_data_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      match_q <= '0;
      own_valid_q <= 1'b0;
    end else begin
      for (int e = 0; e < NUM_PORTS; e++)
        match_q[e] <= free_valid[e] && free_src[3*e +: 3] == 3'(PORT);
      own_valid_q <= own_valid;
    end
  end

  for (genvar e = 0; e < NUM_PORTS; e++) begin : g_event
    assign match_class[e] = free_class[2*e +: 2];
    assign match_data[e] = free_data[6*e +: 6];
  end

  always_ff @(posedge clk) begin
    own_class_q <= own_class;
    own_hdr_q <= own_hdr;
    own_data_q <= own_data;
  end

  // EVENT SUMS
  logic [2:0] sum_hdr [NUM_CLASSES];
  logic [9:0] sum_data [NUM_CLASSES];
  logic [2:0] sum_hdr_q [NUM_CLASSES];
  logic [9:0] sum_data_q [NUM_CLASSES];

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      logic [5:0] data [NUM_PORTS];
      logic [NUM_PORTS-1:0] hit;
      logic own_here;
      for (int e = 0; e < NUM_PORTS; e++) begin
        hit[e] = match_q[e] && match_class[e] == 2'(c);
        data[e] = hit[e] ? match_data[e] : 6'd0;
      end
      own_here = own_valid_q && own_class_q == 2'(c);
      sum_hdr[c] = 3'($countones(hit)) + 3'(own_here && own_hdr_q);
      sum_data[c] = ((10'(data[0]) + 10'(data[1])) + (10'(data[2]) + 10'(data[3])))
                  + ((10'(data[4]) + 10'(data[5])) + (own_here ? 10'(own_data_q) : 10'd0));
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (!rst_q) begin
        sum_hdr_q[c] <= 3'd0;
        sum_data_q[c] <= 10'd0;
      end else begin
        sum_hdr_q[c] <= sum_hdr[c];
        sum_data_q[c] <= sum_data[c];
      end
    end
  end

  // ACCUMULATORS
  // A release is subtracted one cycle after it is sent, so the class just released sits out one
  // pick. The capped amounts and non-zero flags are registered from the new totals.
  logic [7:0]  acc_hdr [NUM_CLASSES];
  logic [11:0] acc_data [NUM_CLASSES];
  logic [7:0]  acc_hdr_next [NUM_CLASSES];
  logic [11:0] acc_data_next [NUM_CLASSES];
  logic [3:0]  cap_hdr [NUM_CLASSES];
  logic [7:0]  cap_data [NUM_CLASSES];
  logic [3:0]  sent_hdr [NUM_CLASSES];
  logic [7:0]  sent_data [NUM_CLASSES];
  logic [2:0]  nonzero;
  logic [2:0]  last_pick;
  logic [2:0]  eligible;
  logic [1:0]  pointer;
  logic [2:0]  pick;
  logic        any;

  assign eligible = nonzero & ~last_pick;
  assign any = |eligible;

  // Round robin from the pointer over classes 0 to 2.
  always_comb begin
    case (pointer)
      2'd1: pick = eligible[1] ? 3'b010 : (eligible[2] ? 3'b100 : 3'b001);
      2'd2: pick = eligible[2] ? 3'b100 : (eligible[0] ? 3'b001 : 3'b010);
      default: pick = eligible[0] ? 3'b001 : (eligible[1] ? 3'b010 : 3'b100);
    endcase
  end

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      acc_hdr_next[c] = acc_hdr[c] + 8'(sum_hdr_q[c]) - 8'(sent_hdr[c]);
      acc_data_next[c] = acc_data[c] + 12'(sum_data_q[c]) - 12'(sent_data[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (!rst_q) begin
        acc_hdr[c] <= 8'd0;
        acc_data[c] <= 12'd0;
        cap_hdr[c] <= 4'd0;
        cap_data[c] <= 8'd0;
        sent_hdr[c] <= 4'd0;
        sent_data[c] <= 8'd0;
        nonzero[c] <= 1'b0;
      end else begin
        acc_hdr[c] <= acc_hdr_next[c];
        acc_data[c] <= acc_data_next[c];
        cap_hdr[c] <= (|acc_hdr_next[c][7:4]) ? 4'd15 : acc_hdr_next[c][3:0];
        cap_data[c] <= (|acc_data_next[c][11:8]) ? 8'd255 : acc_data_next[c][7:0];
        sent_hdr[c] <= (any && pick[c]) ? cap_hdr[c] : 4'd0;
        sent_data[c] <= (any && pick[c]) ? cap_data[c] : 8'd0;
        nonzero[c] <= |{acc_hdr_next[c], acc_data_next[c]};
      end
    end
  end

  // RELEASE BEAT
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      pointer <= 2'd0;
      last_pick <= 3'b000;
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= any;
      last_pick <= any ? pick : 3'b000;
      if (any)
        pointer <= pick[0] ? 2'd1 : (pick[1] ? 2'd2 : 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    rel_class <= {pick[2], pick[1]};
    rel_hdr <= ({4{pick[0]}} & cap_hdr[0]) | ({4{pick[1]}} & cap_hdr[1]) | ({4{pick[2]}} & cap_hdr[2]);
    rel_data <= ({8{pick[0]}} & cap_data[0]) | ({8{pick[1]}} & cap_data[1]) | ({8{pick[2]}} & cap_data[2]);
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_q) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        assert (acc_hdr[c] <= 8'd240);
        assert (acc_data[c] <= 12'd3400);
      end
    end
  end

endmodule
