// Scan capture test of the stitched netlist against the chain report.
`timescale 1ns/1ps
module scan_capture_tb;

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam real HALF_PERIOD = 1.25;          // test_clk at 2.5 ns in shift
  localparam real CAPTURE_HALF_PERIOD = 5.0;   // test_clk at 10 ns in capture
  localparam real ENABLE_SETTLE = 10.0;        // one group period

  logic test_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // FUNCTIONAL INPUTS
  // Random and held through each pattern, so that no D is unknown for want of an input.
  logic [5:0] rx_valid;
  logic [5:0] rx_sop;
  logic [5:0] rx_eop;
  logic [127:0] rx_data [6];
  logic [5:0] tx_ready;
  logic [5:0] cr_valid;
  logic [1:0] cr_class [6];
  logic [3:0] cr_hdr [6];
  logic [7:0] cr_data [6];
  logic [255:0] pt_w_in;
  logic [255:0] pt_e_in;

  `define SWITCH_PORT_INPUTS(n) \
    .p``n``_rx_valid (rx_valid[n]), \
    .p``n``_rx_sop   (rx_sop[n]), \
    .p``n``_rx_eop   (rx_eop[n]), \
    .p``n``_rx_data  (rx_data[n]), \
    .p``n``_tx_ready (tx_ready[n]), \
    .p``n``_cr_valid (cr_valid[n]), \
    .p``n``_cr_class (cr_class[n]), \
    .p``n``_cr_hdr   (cr_hdr[n]), \
    .p``n``_cr_data  (cr_data[n])

  swc_core dut (
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .test_clk   (test_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    `SWITCH_PORT_INPUTS(0),
    `SWITCH_PORT_INPUTS(1),
    `SWITCH_PORT_INPUTS(2),
    `SWITCH_PORT_INPUTS(3),
    `SWITCH_PORT_INPUTS(4),
    `SWITCH_PORT_INPUTS(5),
    .pt_w_in    (pt_w_in),
    .pt_e_in    (pt_e_in)
  );

  `undef SWITCH_PORT_INPUTS

  `include "chain_taps.svh"
  `include "macro_taps.svh"
  `include "scan_protocol.svh"
  `include "sram_select.svh"

  logic [MAX_LENGTH-1:0] pattern [CHAINS];
  logic [MAX_LENGTH-1:0] loaded [CHAINS];
  logic [MAX_LENGTH-1:0] data [CHAINS];
  int load_errors [CHAINS];
  int capture_errors [CHAINS];
  int unload_errors [CHAINS];
  int unknown_data [CHAINS];
  int group_moves [GROUPS];
  int group_changes [GROUPS];
  int pattern_index;
  localparam int MAX_PATTERNS = 16;
  int moves_log [MAX_PATTERNS][GROUPS];
  int changes_log [MAX_PATTERNS][GROUPS];

  // Four test-clock edges, group g shifting on edge g.
  task automatic shift_cycle();
    for (int edge_index = 0; edge_index < GROUPS; edge_index++)
      clock_pulse();
  endtask

  // LOAD
  // Register p of a chain holds the bit that entered at shift MAX_LENGTH - 1 - p, with the
  // polarity of the report.
  task automatic load();
    for (int shift = 0; shift < MAX_LENGTH; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][MAX_LENGTH - 1 - shift];
      shift_cycle();
    end
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
        if (chain_state[chain][position] !== (pattern[chain][position] ^ CHAIN_POLARITY[chain][position])) begin
          load_errors[chain]++;
          error($sformatf("chain %0d register %0d holds %b after the load, expected %b", chain, position,
                          chain_state[chain][position], pattern[chain][position] ^ CHAIN_POLARITY[chain][position]));
        end
  endtask

  // CAPTURE
  // One 10 ns test-clock period with scan_en low. The D pins are sampled in the time step of the
  // rising edge, before it. A scan flop with SE low stores D and shows it inverted on QN. The
  // registers behind the SRAM outputs, which are unknown in the test modes, capture X, and an X
  // must stay X through the unload.
  task automatic capture();
    #(CAPTURE_HALF_PERIOD);
    loaded = chain_state;
    data = chain_data;
    test_clk = 1'b1;
    #(CAPTURE_HALF_PERIOD) test_clk = 1'b0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int group = CHAIN_GROUP[chain];
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if ($isunknown(data[chain][position]))
          unknown_data[chain]++;
        if (loaded[chain][position] !== ~data[chain][position])
          group_changes[group]++;
        if (chain_state[chain][position] !== loaded[chain][position])
          group_moves[group]++;
      end
    end
    for (int group = 0; group < GROUPS; group++)
      if (group_moves[group] != group_changes[group])
        error($sformatf("pattern %0d: group %0d missed the capture edge: %0d registers changed, %0d had a new D",
                        pattern_index, group, group_moves[group], group_changes[group]));

    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
        if (chain_state[chain][position] !== ~data[chain][position]) begin
          capture_errors[chain]++;
          error($sformatf("pattern %0d: chain %0d register %0d has QN %b after the capture edge, expected %b from its D of %b",
                          pattern_index, chain, position, chain_state[chain][position], ~data[chain][position],
                          data[chain][position]));
        end
  endtask

  // UNLOAD
  // Before unload shift k, scan_out shows register length - 1 - k: its QN with the register's
  // polarity and the output polarity of the chain.
  task automatic unload();
    for (int shift = 0; shift < MAX_LENGTH; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position = CHAIN_LENGTH[chain] - 1 - shift;
        logic expected;
        if (position < 0)
          continue;
        expected = ~data[chain][position] ^ CHAIN_POLARITY[chain][position] ^ CHAIN_INVERTED[chain];
        if (scan_out[chain] !== expected) begin
          unload_errors[chain]++;
          error($sformatf("pattern %0d: chain %0d register %0d unloads %b, expected %b from its D of %b",
                          pattern_index, chain, position, scan_out[chain], expected, data[chain][position]));
        end
      end
      scan_in = '0;
      shift_cycle();
    end
  endtask

  // PATTERNS
  // Each pattern draws its own load and port inputs. A register that captures the wrong input,
  // such as one left in shift, is seen only where that input differs from its D, which a single
  // random pattern misses for about half of such registers; several patterns shrink that share.
  task automatic draw_pattern();
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < MAX_LENGTH; position++)
        pattern[chain][position] = 1'($urandom);
    for (int port = 0; port < 6; port++) begin
      rx_valid[port] = 1'($urandom);
      rx_sop[port] = 1'($urandom);
      rx_eop[port] = 1'($urandom);
      rx_data[port] = {$urandom, $urandom, $urandom, $urandom};
      tx_ready[port] = 1'($urandom);
      cr_valid[port] = 1'($urandom);
      cr_class[port] = 2'($urandom);
      cr_hdr[port] = 4'($urandom);
      cr_data[port] = 8'($urandom);
    end
    for (int word = 0; word < 8; word++) begin
      pt_w_in[32 * word +: 32] = $urandom;
      pt_e_in[32 * word +: 32] = $urandom;
    end
  endtask

  initial begin
    int seed;
    int patterns;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("patterns=%d", patterns))
      patterns = 4;
    if (patterns < 1 || patterns > MAX_PATTERNS)
      $fatal(1, "patterns must be 1 to %0d, got %0d", MAX_PATTERNS, patterns);
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      load_errors[chain] = 0;
      capture_errors[chain] = 0;
      unload_errors[chain] = 0;
      unknown_data[chain] = 0;
    end

    // One edge with scan_en low clears the phase counter.
    draw_pattern();
    #(ENABLE_SETTLE);
    clock_pulse();

    for (pattern_index = 0; pattern_index < patterns; pattern_index++) begin
      if (pattern_index > 0)
        draw_pattern();
      for (int group = 0; group < GROUPS; group++) begin
        group_moves[group] = 0;
        group_changes[group] = 0;
      end
      change_enable(1'b1);
      load();
      change_enable(1'b0);
      capture();
      change_enable(1'b1);
      unload();
      change_enable(1'b0);
      for (int group = 0; group < GROUPS; group++) begin
        moves_log[pattern_index][group] = group_moves[group];
        changes_log[pattern_index][group] = group_changes[group];
      end
    end

    // SUMMARY
    $display("seed %0d, %0d patterns, each a load and unload of %0d shifts and one capture period of %0.1f ns",
             seed, patterns, MAX_LENGTH, 2.0 * CAPTURE_HALF_PERIOD);
    $display("chain  group  length  unknown D (all patterns)  load errors  capture errors  unload errors");
    for (int chain = 0; chain < CHAINS; chain++)
      $display("%5d  %5d  %6d  %24d  %11d  %14d  %13d", chain, CHAIN_GROUP[chain], CHAIN_LENGTH[chain],
               unknown_data[chain], load_errors[chain], capture_errors[chain], unload_errors[chain]);
    for (int index = 0; index < patterns; index++)
      for (int group = 0; group < GROUPS; group++)
        $display("pattern %0d group %0d: %0d registers changed at the capture edge, %0d had a D unlike their loaded value",
                 index, group, moves_log[index][group], changes_log[index][group]);
    report_srams();
    if (errors == 0)
      $display("SCAN CAPTURE PASS");
    else
      $display("SCAN CAPTURE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
