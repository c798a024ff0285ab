// Scan shift test of the stitched netlist against the chain report.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam int MARGIN = 16;
  localparam real HALF_PERIOD = 1.25;    // test_clk at 2.5 ns
  localparam real ENABLE_SETTLE = 10.0;  // one group period
  localparam real SAMPLE_DELAY = 0.5;

  logic test_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [5:0] tx_ready;

  swc_core dut (
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .test_clk   (test_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .p0_tx_ready (tx_ready[0]),
    .p1_tx_ready (tx_ready[1]),
    .p2_tx_ready (tx_ready[2]),
    .p3_tx_ready (tx_ready[3]),
    .p4_tx_ready (tx_ready[4]),
    .p5_tx_ready (tx_ready[5])
  );

  `include "chain_taps.svh"
  `include "macro_taps.svh"
  `include "scan_protocol.svh"
  `include "sram_select.svh"
  `include "tx_gate_taps.svh"
  `include "tx_gates.svh"

  localparam int LOAD_SHIFTS = MAX_LENGTH + MARGIN;
  localparam int SHIFTS = LOAD_SHIFTS + MAX_LENGTH + MARGIN;

  int bits_checked [CHAINS];
  int bit_errors [CHAINS];
  int register_errors [CHAINS];
  int stray_edges [CHAINS];
  int idle_edges [CHAINS];
  logic [SHIFTS-1:0] stimulus [CHAINS];

  // SCAN OUT
  // Before shift n, chain c shows the bit that entered at shift n - length.
  task automatic check_outputs(int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int entered = shift - CHAIN_LENGTH[chain];
      logic expected;
      if (entered < 0)
        continue;
      expected = stimulus[chain][entered] ^ CHAIN_INVERTED[chain];
      bits_checked[chain]++;
      if (scan_out[chain] !== expected) begin
        bit_errors[chain]++;
        error($sformatf("scan_out[%0d] is %b before shift %0d, expected %b (bit %0d)", chain,
                        scan_out[chain], shift, expected, entered));
      end
    end
  endtask

  // REGISTER CONTENTS
  // After the load, register p of chain c holds the bit that entered at
  // shift LOAD_SHIFTS - 1 - p, with the polarity of the report.
  task automatic check_registers();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic expected = stimulus[chain][LOAD_SHIFTS - 1 - position] ^ CHAIN_POLARITY[chain][position];
        if (chain_state[chain][position] !== expected) begin
          register_errors[chain]++;
          error($sformatf("chain %0d register %0d holds %b after the load, expected %b", chain,
                          position, chain_state[chain][position], expected));
        end
      end
    end
  endtask

  // GROUP EDGES
  // Edge e of every four may move only the registers of group e.
  task automatic shift_cycle(int shift);
    logic [MAX_LENGTH-1:0] previous [CHAINS];
    for (int edge_index = 0; edge_index < GROUPS; edge_index++) begin
      previous = chain_state;
      #(HALF_PERIOD) test_clk = 1'b1;
      #(SAMPLE_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit moved = chain_state[chain] !== previous[chain];
        if (moved && CHAIN_GROUP[chain] != edge_index) begin
          stray_edges[chain]++;
          error($sformatf("chain %0d (group %0d) changed on edge %0d of shift %0d", chain,
                          CHAIN_GROUP[chain], edge_index, shift));
        end
        if (!moved && CHAIN_GROUP[chain] == edge_index && shift >= MAX_LENGTH) begin
          idle_edges[chain]++;
          error($sformatf("chain %0d (group %0d) did not change on its edge in shift %0d", chain,
                          CHAIN_GROUP[chain], shift));
        end
      end
      #(HALF_PERIOD - SAMPLE_DELAY) test_clk = 1'b0;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("enable_setup=%f", enable_setup))
      $display("scan_en set up %0.2f ns before the next test-clock edge", enable_setup + HALF_PERIOD);
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < SHIFTS; shift++)
        stimulus[chain][shift] = 1'($urandom);
      bits_checked[chain] = 0;
      bit_errors[chain] = 0;
      register_errors[chain] = 0;
      stray_edges[chain] = 0;
      idle_edges[chain] = 0;
    end

    // One capture edge clears the phase counter.
    #(ENABLE_SETTLE);
    clock_pulse();
    if ($isunknown({dut.\u_clock_ctrl.phase[0]$_DFF_P_ .QN, dut.\u_clock_ctrl.phase[1]$_DFF_P_ .QN }))
      error("the phase counter is unknown after the capture edge");

    // LOAD
    change_enable(1'b1);
    for (int shift = 0; shift < LOAD_SHIFTS; shift++) begin
      check_outputs(shift);
      scan_in = '0;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stimulus[chain][shift];
      shift_cycle(shift);
    end

    // PAUSE
    // scan_en drops and rises again with the clock stopped, and the next
    // shift must start again at group 0.
    change_enable(1'b0);
    check_registers();
    change_enable(1'b1);

    // UNLOAD
    for (int shift = LOAD_SHIFTS; shift < SHIFTS; shift++) begin
      check_outputs(shift);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stimulus[chain][shift];
      shift_cycle(shift);
    end
    check_outputs(SHIFTS);
    change_enable(1'b0);

    // SUMMARY
    $display("seed %0d, %0d shifts (%0d test-clock edges), load of %0d", seed, SHIFTS, SHIFTS * GROUPS,
             LOAD_SHIFTS);
    $display("chain  group  length  scan_out bits  bit errors  register errors  stray edges  idle edges");
    for (int chain = 0; chain < CHAINS; chain++)
      $display("%5d  %5d  %6d  %13d  %10d  %15d  %11d  %10d", chain, CHAIN_GROUP[chain], CHAIN_LENGTH[chain],
               bits_checked[chain], bit_errors[chain], register_errors[chain], stray_edges[chain],
               idle_edges[chain]);
    report_srams();
    report_tx_gates();
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
