`timescale 1ns/1ps

module swc_reset_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 50;
  localparam int ANSWER_CYCLES = 60;

  // A configuration read of the host bridge's class code register (Type 0, tag 01, offset 0x08)
  localparam logic [127:0] CONFIG_READ = {32'h0, 32'h0000_0008, 32'h0000_010F, 32'h0400_0001};

  // CLOCK
  real period_ns;
  logic core_clk;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // PINS
  logic core_rst_n;
  logic test_clk;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic rx_valid[6];
  logic rx_ready[6];
  logic rx_sop[6];
  logic rx_eop[6];
  logic [127:0] rx_data[6];
  logic tx_valid[6];
  logic tx_ready[6];
  logic tx_sop[6];
  logic tx_eop[6];
  logic [127:0] tx_data[6];
  logic cr_valid[6];
  logic [1:0] cr_class[6];
  logic [3:0] cr_hdr[6];
  logic [7:0] cr_data[6];
  logic rel_valid[6];
  logic [1:0] rel_class[6];
  logic [3:0] rel_hdr[6];
  logic [7:0] rel_data[6];
  logic [255:0] pt_w_in;
  logic [255:0] pt_e_in;
  logic [255:0] pt_e_out;
  logic [255:0] pt_w_out;

  swc_core dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .p0_rx_valid  (rx_valid[0]),
    .p0_rx_ready  (rx_ready[0]),
    .p0_rx_sop    (rx_sop[0]),
    .p0_rx_eop    (rx_eop[0]),
    .p0_rx_data   (rx_data[0]),
    .p0_tx_valid  (tx_valid[0]),
    .p0_tx_ready  (tx_ready[0]),
    .p0_tx_sop    (tx_sop[0]),
    .p0_tx_eop    (tx_eop[0]),
    .p0_tx_data   (tx_data[0]),
    .p0_cr_valid  (cr_valid[0]),
    .p0_cr_class  (cr_class[0]),
    .p0_cr_hdr    (cr_hdr[0]),
    .p0_cr_data   (cr_data[0]),
    .p0_rel_valid (rel_valid[0]),
    .p0_rel_class (rel_class[0]),
    .p0_rel_hdr   (rel_hdr[0]),
    .p0_rel_data  (rel_data[0]),
    .p1_rx_valid  (rx_valid[1]),
    .p1_rx_ready  (rx_ready[1]),
    .p1_rx_sop    (rx_sop[1]),
    .p1_rx_eop    (rx_eop[1]),
    .p1_rx_data   (rx_data[1]),
    .p1_tx_valid  (tx_valid[1]),
    .p1_tx_ready  (tx_ready[1]),
    .p1_tx_sop    (tx_sop[1]),
    .p1_tx_eop    (tx_eop[1]),
    .p1_tx_data   (tx_data[1]),
    .p1_cr_valid  (cr_valid[1]),
    .p1_cr_class  (cr_class[1]),
    .p1_cr_hdr    (cr_hdr[1]),
    .p1_cr_data   (cr_data[1]),
    .p1_rel_valid (rel_valid[1]),
    .p1_rel_class (rel_class[1]),
    .p1_rel_hdr   (rel_hdr[1]),
    .p1_rel_data  (rel_data[1]),
    .p2_rx_valid  (rx_valid[2]),
    .p2_rx_ready  (rx_ready[2]),
    .p2_rx_sop    (rx_sop[2]),
    .p2_rx_eop    (rx_eop[2]),
    .p2_rx_data   (rx_data[2]),
    .p2_tx_valid  (tx_valid[2]),
    .p2_tx_ready  (tx_ready[2]),
    .p2_tx_sop    (tx_sop[2]),
    .p2_tx_eop    (tx_eop[2]),
    .p2_tx_data   (tx_data[2]),
    .p2_cr_valid  (cr_valid[2]),
    .p2_cr_class  (cr_class[2]),
    .p2_cr_hdr    (cr_hdr[2]),
    .p2_cr_data   (cr_data[2]),
    .p2_rel_valid (rel_valid[2]),
    .p2_rel_class (rel_class[2]),
    .p2_rel_hdr   (rel_hdr[2]),
    .p2_rel_data  (rel_data[2]),
    .p3_rx_valid  (rx_valid[3]),
    .p3_rx_ready  (rx_ready[3]),
    .p3_rx_sop    (rx_sop[3]),
    .p3_rx_eop    (rx_eop[3]),
    .p3_rx_data   (rx_data[3]),
    .p3_tx_valid  (tx_valid[3]),
    .p3_tx_ready  (tx_ready[3]),
    .p3_tx_sop    (tx_sop[3]),
    .p3_tx_eop    (tx_eop[3]),
    .p3_tx_data   (tx_data[3]),
    .p3_cr_valid  (cr_valid[3]),
    .p3_cr_class  (cr_class[3]),
    .p3_cr_hdr    (cr_hdr[3]),
    .p3_cr_data   (cr_data[3]),
    .p3_rel_valid (rel_valid[3]),
    .p3_rel_class (rel_class[3]),
    .p3_rel_hdr   (rel_hdr[3]),
    .p3_rel_data  (rel_data[3]),
    .p4_rx_valid  (rx_valid[4]),
    .p4_rx_ready  (rx_ready[4]),
    .p4_rx_sop    (rx_sop[4]),
    .p4_rx_eop    (rx_eop[4]),
    .p4_rx_data   (rx_data[4]),
    .p4_tx_valid  (tx_valid[4]),
    .p4_tx_ready  (tx_ready[4]),
    .p4_tx_sop    (tx_sop[4]),
    .p4_tx_eop    (tx_eop[4]),
    .p4_tx_data   (tx_data[4]),
    .p4_cr_valid  (cr_valid[4]),
    .p4_cr_class  (cr_class[4]),
    .p4_cr_hdr    (cr_hdr[4]),
    .p4_cr_data   (cr_data[4]),
    .p4_rel_valid (rel_valid[4]),
    .p4_rel_class (rel_class[4]),
    .p4_rel_hdr   (rel_hdr[4]),
    .p4_rel_data  (rel_data[4]),
    .p5_rx_valid  (rx_valid[5]),
    .p5_rx_ready  (rx_ready[5]),
    .p5_rx_sop    (rx_sop[5]),
    .p5_rx_eop    (rx_eop[5]),
    .p5_rx_data   (rx_data[5]),
    .p5_tx_valid  (tx_valid[5]),
    .p5_tx_ready  (tx_ready[5]),
    .p5_tx_sop    (tx_sop[5]),
    .p5_tx_eop    (tx_eop[5]),
    .p5_tx_data   (tx_data[5]),
    .p5_cr_valid  (cr_valid[5]),
    .p5_cr_class  (cr_class[5]),
    .p5_cr_hdr    (cr_hdr[5]),
    .p5_cr_data   (cr_data[5]),
    .p5_rel_valid (rel_valid[5]),
    .p5_rel_class (rel_class[5]),
    .p5_rel_hdr   (rel_hdr[5]),
    .p5_rel_data  (rel_data[5]),
    .pt_w_in      (pt_w_in),
    .pt_e_out     (pt_e_out),
    .pt_e_in      (pt_e_in),
    .pt_w_out     (pt_w_out)
  );

  // CHECKS
  // Control outputs must be known from edge A2 on, in reset and after it. The framing and data
  // outputs of tx and rel are judged only while their valid is high, since the bank and link
  // memories start unknown and these registers have no reset. The pass-through has no reset
  // either and must be known two edges after its inputs are.
  int edge_count;
  int errors;
  bit control_on;
  int tx_unknown_idle;
  int rel_unknown_idle;
  bit answered;
  bit released;

  always @(posedge core_clk)
    edge_count++;

  function automatic void report(string message);
    errors++;
    if (errors <= 20)
      $error("cycle %0d: %s", edge_count, message);
  endfunction

  always @(negedge core_clk) begin
    if (edge_count >= 2) begin
      if ($isunknown(pt_e_out) || $isunknown(pt_w_out))
        report("pass-through output unknown");
    end
    if (control_on) begin
      if ($isunknown(scan_out))
        report($sformatf("scan_out is %b", scan_out));
      for (int p = 0; p < 6; p++) begin
        if ($isunknown({rx_ready[p], tx_valid[p], rel_valid[p]}))
          report($sformatf("port %0d control output unknown: rx_ready %b, tx_valid %b, rel_valid %b", p, rx_ready[p],
                           tx_valid[p], rel_valid[p]));
        if (tx_valid[p] === 1'b1 && $isunknown({tx_sop[p], tx_eop[p], tx_data[p]}))
          report($sformatf("port %0d tx beat unknown while tx_valid is high", p));
        if (rel_valid[p] === 1'b1 && $isunknown({rel_class[p], rel_hdr[p], rel_data[p]}))
          report($sformatf("port %0d release unknown while rel_valid is high", p));
        if (tx_valid[p] === 1'b0 && $isunknown({tx_sop[p], tx_eop[p], tx_data[p]}))
          tx_unknown_idle++;
        if (rel_valid[p] === 1'b0 && $isunknown({rel_class[p], rel_hdr[p], rel_data[p]}))
          rel_unknown_idle++;
      end
      if (tx_valid[0] === 1'b1 && tx_eop[0] === 1'b1)
        answered = 1;
      if (rel_valid[0] === 1'b1)
        released = 1;
    end
  end

  // STIMULUS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  initial begin
    errors = 0;
    edge_count = 0;
    control_on = 0;
    tx_unknown_idle = 0;
    rel_unknown_idle = 0;
    answered = 0;
    released = 0;
    core_rst_n = 1'b0;
    test_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pt_w_in = {8{32'hA5C3_0F96}};
    pt_e_in = {8{32'h5A3C_F069}};
    for (int p = 0; p < 6; p++) begin
      rx_valid[p] = 1'b0;
      rx_sop[p] = 1'b0;
      rx_eop[p] = 1'b0;
      rx_data[p] = '0;
      tx_ready[p] = 1'b1;
      cr_valid[p] = 1'b0;
      cr_class[p] = 2'd0;
      cr_hdr[p] = 4'd0;
      cr_data[p] = 8'd0;
    end

    // Reset from power-up, edge A1 being the first clock edge.
    wait (edge_count == 2);
    control_on = 1;
    wait_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    wait_cycles(IDLE_CYCLES);

    // One request and its completion put known data through the buffer, so that the checks on
    // tx and rel data see a valid beat.
    cr_valid[0] = 1'b1;
    cr_class[0] = 2'd2;
    cr_hdr[0] = 4'd1;
    cr_data[0] = 8'd1;
    wait_cycles(1);
    cr_valid[0] = 1'b0;
    rx_valid[0] = 1'b1;
    rx_sop[0] = 1'b1;
    rx_eop[0] = 1'b1;
    rx_data[0] = CONFIG_READ;
    @(posedge core_clk iff rx_ready[0] === 1'b1);
    @(negedge core_clk);
    rx_valid[0] = 1'b0;
    rx_sop[0] = 1'b0;
    rx_eop[0] = 1'b0;
    rx_data[0] = '0;
    wait_cycles(ANSWER_CYCLES);

    if (!answered)
      report("the configuration read after reset was not answered on port 0");
    if (!released)
      report("port 0 released no credits for the configuration read");
    $display("INFO tx beat unknown while tx_valid was low: %0d port cycles", tx_unknown_idle);
    $display("INFO release unknown while rel_valid was low: %0d port cycles", rel_unknown_idle);
    if (errors == 0)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(period_ns * 1000);
    report("watchdog");
    $display("RESET CHECK FAIL: watchdog");
    $finish;
  end

endmodule
