`timescale 1ns/1ps

module swc_tb #(
  parameter int NUM_BANKS = 8                     // must equal the core's own, which the bench leaves alone
);
  import swc_tb_pkg::*;

  localparam int TX_GAP_BOUND = 8;
  localparam int STALL_BOUND = 64;
  localparam int MAX_ERRORS = 20;
  localparam int BUFFER_CELLS = 64 * NUM_BANKS;

  localparam int INGRESS_HEADER_CREDITS[3] = '{32, 6, 8};
  localparam int INGRESS_DATA_CREDITS[3] = '{256, 6, 32};

  // RATE WINDOWS
  localparam int WARMUP_CYCLES = 3000;
  localparam int RATE_WINDOW_CYCLES = 16000;
  localparam real FULL_RATE_PCT = 99.0;
  // the buffer model's workload rate at 7 banks (the plan, Bank count)
  localparam real SEVEN_BANK_FLOOR_PCT = 92.7;
  localparam int WORKLOAD_DRAW = 1;
  localparam int MIX_DRAWS[2] = '{2, 3};                  // draw 1 is the workload run's

  localparam real SHIFT_PERIOD_NS = 2.5;
  localparam string PCIE = "PCI Express Base Specification";

  typedef enum int {GEN_OFF, GEN_WORKLOAD, GEN_WRITES, GEN_PERMUTE, GEN_SINGLE, GEN_PAIRS, GEN_BACKGROUND, GEN_SMALL, GEN_SHORT} generator_t;
  typedef enum int {UNMATCHED_IO_WRITE, UNMATCHED_FETCH_ADD, UNMATCHED_CONFIG_WRITE} unmatched_t;

  // CLOCKS AND RESET
  real period_ns;
  logic core_clk;
  logic test_clk;
  logic core_rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  bit core_clock_on;
  bit test_clock_on;
  int cycle;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = core_clock_on ? ~core_clk : 1'b0;
    end
  end

  real test_period_ns;

  initial begin
    test_clk = 1'b0;
    test_period_ns = SHIFT_PERIOD_NS;
    forever begin
      #(test_period_ns / 2.0);
      test_clk = test_clock_on ? ~test_clk : 1'b0;
    end
  end

  // PORT SIGNALS
  logic rx_valid[6];
  logic rx_ready[6];
  logic rx_sop[6];
  logic rx_eop[6];
  beat_t rx_data[6];
  logic tx_valid[6];
  logic tx_ready[6];
  logic tx_sop[6];
  logic tx_eop[6];
  beat_t tx_data[6];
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
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_clk   (test_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .p0_rx_valid  (rx_valid[0]),
    .p0_rx_sop    (rx_sop[0]),
    .p0_rx_eop    (rx_eop[0]),
    .p0_rx_data   (rx_data[0]),
    .p0_tx_ready  (tx_ready[0]),
    .p0_cr_valid  (cr_valid[0]),
    .p0_cr_class  (cr_class[0]),
    .p0_cr_hdr    (cr_hdr[0]),
    .p0_cr_data   (cr_data[0]),
    .p0_rx_ready  (rx_ready[0]),
    .p0_tx_valid  (tx_valid[0]),
    .p0_tx_sop    (tx_sop[0]),
    .p0_tx_eop    (tx_eop[0]),
    .p0_tx_data   (tx_data[0]),
    .p0_rel_valid (rel_valid[0]),
    .p0_rel_class (rel_class[0]),
    .p0_rel_hdr   (rel_hdr[0]),
    .p0_rel_data  (rel_data[0]),
    .p1_rx_valid  (rx_valid[1]),
    .p1_rx_sop    (rx_sop[1]),
    .p1_rx_eop    (rx_eop[1]),
    .p1_rx_data   (rx_data[1]),
    .p1_tx_ready  (tx_ready[1]),
    .p1_cr_valid  (cr_valid[1]),
    .p1_cr_class  (cr_class[1]),
    .p1_cr_hdr    (cr_hdr[1]),
    .p1_cr_data   (cr_data[1]),
    .p1_rx_ready  (rx_ready[1]),
    .p1_tx_valid  (tx_valid[1]),
    .p1_tx_sop    (tx_sop[1]),
    .p1_tx_eop    (tx_eop[1]),
    .p1_tx_data   (tx_data[1]),
    .p1_rel_valid (rel_valid[1]),
    .p1_rel_class (rel_class[1]),
    .p1_rel_hdr   (rel_hdr[1]),
    .p1_rel_data  (rel_data[1]),
    .p2_rx_valid  (rx_valid[2]),
    .p2_rx_sop    (rx_sop[2]),
    .p2_rx_eop    (rx_eop[2]),
    .p2_rx_data   (rx_data[2]),
    .p2_tx_ready  (tx_ready[2]),
    .p2_cr_valid  (cr_valid[2]),
    .p2_cr_class  (cr_class[2]),
    .p2_cr_hdr    (cr_hdr[2]),
    .p2_cr_data   (cr_data[2]),
    .p2_rx_ready  (rx_ready[2]),
    .p2_tx_valid  (tx_valid[2]),
    .p2_tx_sop    (tx_sop[2]),
    .p2_tx_eop    (tx_eop[2]),
    .p2_tx_data   (tx_data[2]),
    .p2_rel_valid (rel_valid[2]),
    .p2_rel_class (rel_class[2]),
    .p2_rel_hdr   (rel_hdr[2]),
    .p2_rel_data  (rel_data[2]),
    .p3_rx_valid  (rx_valid[3]),
    .p3_rx_sop    (rx_sop[3]),
    .p3_rx_eop    (rx_eop[3]),
    .p3_rx_data   (rx_data[3]),
    .p3_tx_ready  (tx_ready[3]),
    .p3_cr_valid  (cr_valid[3]),
    .p3_cr_class  (cr_class[3]),
    .p3_cr_hdr    (cr_hdr[3]),
    .p3_cr_data   (cr_data[3]),
    .p3_rx_ready  (rx_ready[3]),
    .p3_tx_valid  (tx_valid[3]),
    .p3_tx_sop    (tx_sop[3]),
    .p3_tx_eop    (tx_eop[3]),
    .p3_tx_data   (tx_data[3]),
    .p3_rel_valid (rel_valid[3]),
    .p3_rel_class (rel_class[3]),
    .p3_rel_hdr   (rel_hdr[3]),
    .p3_rel_data  (rel_data[3]),
    .p4_rx_valid  (rx_valid[4]),
    .p4_rx_sop    (rx_sop[4]),
    .p4_rx_eop    (rx_eop[4]),
    .p4_rx_data   (rx_data[4]),
    .p4_tx_ready  (tx_ready[4]),
    .p4_cr_valid  (cr_valid[4]),
    .p4_cr_class  (cr_class[4]),
    .p4_cr_hdr    (cr_hdr[4]),
    .p4_cr_data   (cr_data[4]),
    .p4_rx_ready  (rx_ready[4]),
    .p4_tx_valid  (tx_valid[4]),
    .p4_tx_sop    (tx_sop[4]),
    .p4_tx_eop    (tx_eop[4]),
    .p4_tx_data   (tx_data[4]),
    .p4_rel_valid (rel_valid[4]),
    .p4_rel_class (rel_class[4]),
    .p4_rel_hdr   (rel_hdr[4]),
    .p4_rel_data  (rel_data[4]),
    .p5_rx_valid  (rx_valid[5]),
    .p5_rx_sop    (rx_sop[5]),
    .p5_rx_eop    (rx_eop[5]),
    .p5_rx_data   (rx_data[5]),
    .p5_tx_ready  (tx_ready[5]),
    .p5_cr_valid  (cr_valid[5]),
    .p5_cr_class  (cr_class[5]),
    .p5_cr_hdr    (cr_hdr[5]),
    .p5_cr_data   (cr_data[5]),
    .p5_rx_ready  (rx_ready[5]),
    .p5_tx_valid  (tx_valid[5]),
    .p5_tx_sop    (tx_sop[5]),
    .p5_tx_eop    (tx_eop[5]),
    .p5_tx_data   (tx_data[5]),
    .p5_rel_valid (rel_valid[5]),
    .p5_rel_class (rel_class[5]),
    .p5_rel_hdr   (rel_hdr[5]),
    .p5_rel_data  (rel_data[5]),
    .pt_w_in    (pt_w_in),
    .pt_e_out   (pt_e_out),
    .pt_e_in    (pt_e_in),
    .pt_w_out   (pt_w_out)
  );

  // BENCH STATE
  string test_name;
  switch_model model;
  int errors;
  int error_limit;
  string first_error;
  bit bench_live;
  bit trace_on;
  bit verbose;
  bit credits_in_reset;
  bit gap_check_on;
  bit stall_check_on;
  bit concluded;
  string case_note;                               // review row of the running case, put before errors
  string review_case;                             // the one review case to run, or all

  // link layer toward the rx pins
  tlp_queue send_q[6];
  tlp_item rx_current[6];
  int rx_beat[6];
  bit rx_presenting[6];
  int rx_header_credits[6][3];
  int rx_data_credits[6][3];
  int rx_seq[6];
  int rx_gap_pct[6];
  int rx_pause_at[6];                             // beat of the current TLP held back, -1 for none
  int rx_tlps[6];
  int rx_beats[6];
  int rx_not_ready[6];
  int rx_no_credit[6];
  int tx_waiting_idle[6];

  // link partner behind the tx pins
  tlp_queue expect_q[6][6][3];
  tlp_item tx_current[6];
  int tx_expected_beats[6];
  int tx_beats[6];
  int tx_tlps[6];
  int tx_ready_pct[6];
  bit tx_sop_seen[6];
  int tx_present_cycle[6];
  int tx_sop_cycle[6];
  bit tx_stalled[6];
  beat_t tx_held_data[6];
  logic tx_held_sop[6];
  logic tx_held_eop[6];
  int tx_gap[6];
  int tx_gap_max;
  int tx_gap_in_tlp[6];
  int tx_gap_whole_rx_max;
  int tx_gap_whole_rx_port;
  int tx_stall[6];
  int tx_idle_inside[6];
  real egress_rate[6];                            // of the last rate window, in % of port rate
  int partner_header[6][3];
  int partner_data[6][3];
  int partner_init_header[6][3];
  int partner_init_data[6][3];
  bit partner_hold[6][3];
  int held_header[6][3];
  int held_data[6][3];
  int credit_delay[6];
  int credit_start_delay;
  credit_queue credit_q[6];
  int credit_sample_cycle[6];

  // reset tracking
  bit port_up[6];
  int port_up_cycle[6];
  int reset_fall_cycle;
  int reset_release_cycle;
  bit in_reset;

  // traffic generation
  generator_t generator;
  int unsigned draw_state;
  bit short_completions;
  bit ready_by_draw;
  bit generate_on[6];
  int generate_step[6];
  int generate_size;
  unmatched_t unmatched_kind;
  bit [5:0] unmatched_ports;                      // ports that put unmatched requests into GEN_SMALL
  int unmatched_sent[6];
  int unmatched_last_slot[6];                     // requests after which rx_ready fell
  int unmatched_watch[6];                         // cycle at which rx_ready shows the FIFO full
  bit rx_stall_seen[6];
  int generated[6];
  logic [7:0] tag_next[6];
  logic [7:0] config_tag[6];

  // pass-through history, indexed by the edge that sampled the input
  logic [255:0] west_history[4];
  logic [255:0] east_history[4];
  int passthru_valid_from;

  // REPORTING
  // The run ends from one process once the error limit is reached, so that fail() stays small at
  // each of its calls.
  bit conclude_due;

  function automatic void fail(string message);
    if (case_note != "")
      message = {case_note, ": ", message};
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= error_limit)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == error_limit)
      conclude_due = 1;
  endfunction

  function automatic void figure(string name, real value);
    if (value == $floor(value))
      $display("FIGURE %s %0d", name, int'(value));
    else
      $display("FIGURE %s %0.1f", name, value);
  endfunction

  initial begin
    wait (conclude_due);
    conclude();
  end

  function automatic void conclude();
    if (concluded)
      return;
    concluded = 1;
    $display("INFO run %s ended at cycle %0d, longest tx gap inside a TLP %0d cycles", test_name, cycle, tx_gap_max);
    if (gap_check_on)
      for (int p = 0; p < 6; p++)
        if (tx_beats[p] != 0 && 100 * tx_idle_inside[p] >= tx_beats[p]) begin
          // counted here rather than through fail(), which ends the run through this function
          errors++;
          if (errors == 1)
            first_error = $sformatf("port %0d tx idle inside TLPs for %0d cycles against %0d beats, 1%% allowed",
                                    p, tx_idle_inside[p], tx_beats[p]);
          $display("ERROR cycle %0d: port %0d tx idle inside TLPs for %0d cycles against %0d beats, 1%% allowed",
                   cycle, p, tx_idle_inside[p], tx_beats[p]);
        end
    if (errors != 0)
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  // HELPERS
  function automatic logic [15:0] drive_id(int port);
    return (port == 1 || port == 4) ? 16'h0200 : 16'h0300;
  endfunction

  function automatic int peer_of(int port);
    case (port)
      1: return 2;
      2: return 1;
      4: return 5;
      default: return 4;
    endcase
  endfunction

  function automatic logic [15:0] requester_of(int port);
    return switch_model::is_drive(port) ? drive_id(port) : HOST_ID;
  endfunction

  function automatic logic [63:0] window_address(int drive, bit prefetch, int offset);
    logic [63:0] base;
    if (drive == 1 || drive == 4)
      base = prefetch ? 64'h10_0000_0000 : 64'h8000_0000;
    else
      base = prefetch ? 64'h10_1000_0000 : 64'h8100_0000;
    return base + 64'(offset % 32'h10_0000);
  endfunction

  function automatic logic [63:0] host_address(bit wide, int offset);
    return (wide ? 64'h20_0000_0000 : 64'h4000_0000) + 64'(offset % 32'h10_0000);
  endfunction

  function automatic logic [7:0] next_tag(int port);
    logic [7:0] tag;
    tag = tag_next[port];
    tag_next[port] = tag == 8'hBF ? 8'h00 : tag + 8'h01;
    return tag;
  endfunction

  function automatic logic [31:0] signature(int port);
    generated[port]++;
    return {4'(port), 28'(generated[port])};
  endfunction

  function automatic tlp_item memory_write(int port, logic [63:0] address, int length, bit ro = 0);
    return make_memory(requester_of(port), next_tag(port), 1, address, length, ro, signature(port));
  endfunction

  function automatic tlp_item memory_read(int port, logic [63:0] address, int length, bit ro = 0);
    return make_memory(requester_of(port), next_tag(port), 0, address, length, ro, signature(port));
  endfunction

  function automatic tlp_item completion(int port, logic [15:0] requester, int length, bit ro = 0);
    return make_completion(requester_of(port), requester, next_tag(port), length, ro, signature(port));
  endfunction

  function automatic tlp_item message(int port, logic [4:0] kind, logic [15:0] target, int length = 0);
    return make_message(requester_of(port), next_tag(port), kind, target, length, signature(port));
  endfunction

  // FetchAdd with a 64-bit address, or CAS when the operands exceed 2 DW
  function automatic tlp_item atomic(int port, logic [63:0] address, int length);
    tlp_item item;
    item = make_memory(requester_of(port), next_tag(port), 1, address, length, 0, signature(port));
    item.beats[0][28:24] = length > 2 ? 5'b01110 : TYPE_FETCH_ADD;
    return item;
  endfunction

  function automatic void send(int port, tlp_item item);
    send_q[port].push(item);
  endfunction

  // CREDITS AT THE LINK PARTNERS
  function automatic void grant_credits(int port, int klass, int header, int data, int due = 0);
    credit_t beat;
    int header_left;
    int data_left;
    header_left = header;
    data_left = data;
    while (header_left > 0 || data_left > 0) begin
      beat.due = due;
      beat.klass = klass;
      beat.header = header_left > 15 ? 15 : header_left;
      beat.data = data_left > 255 ? 255 : data_left;
      header_left = header_left - beat.header;
      data_left = data_left - beat.data;
      credit_q[port].push(beat);
    end
  endfunction

  function automatic void return_credits(int port, int klass, int header, int data);
    credit_t beat;
    if (partner_hold[port][klass]) begin
      held_header[port][klass] += header;
      held_data[port][klass] += data;
      return;
    end
    beat.due = cycle + credit_delay[port];
    beat.klass = klass;
    beat.header = header;
    beat.data = data;
    credit_q[port].push(beat);
  endfunction

  function automatic void hold_credits(int port, int klass);
    partner_hold[port][klass] = 1;
  endfunction

  function automatic void release_credits(int port, int klass);
    partner_hold[port][klass] = 0;
    grant_credits(port, klass, held_header[port][klass], held_data[port][klass]);
    held_header[port][klass] = 0;
    held_data[port][klass] = 0;
  endfunction

  function automatic void set_partner_credits(int port, int header_p, int data_p, int header_np,
                                              int data_np, int header_cpl, int data_cpl);
    partner_init_header[port] = '{header_p, header_np, header_cpl};
    partner_init_data[port] = '{data_p, data_np, data_cpl};
  endfunction

  // BENCH RESET
  function automatic void clear_traffic();
    for (int p = 0; p < 6; p++) begin
      send_q[p].clear();
      rx_current[p] = null;
      rx_beat[p] = 0;
      rx_presenting[p] = 0;
      tx_current[p] = null;
      tx_sop_seen[p] = 0;
      tx_stalled[p] = 0;
      tx_gap[p] = 0;
      tx_gap_in_tlp[p] = 0;
      tx_stall[p] = 0;
      credit_q[p].clear();
      port_up[p] = 0;
      generate_on[p] = 0;
      rx_pause_at[p] = -1;
      for (int c = 0; c < 3; c++) begin
        rx_header_credits[p][c] = INGRESS_HEADER_CREDITS[c];
        rx_data_credits[p][c] = INGRESS_DATA_CREDITS[c];
        partner_header[p][c] = 0;
        partner_data[p][c] = 0;
        held_header[p][c] = 0;
        held_data[p][c] = 0;
        for (int e = 0; e < 6; e++)
          expect_q[p][e][c].clear();
      end
    end
    model.reset();
  endfunction

  task automatic init_bench();
    model = new();
    for (int p = 0; p < 6; p++) begin
      send_q[p] = new();
      credit_q[p] = new();
      for (int e = 0; e < 6; e++)
        for (int c = 0; c < 3; c++)
          expect_q[p][e][c] = new();
    end
    errors = 0;
    first_error = "";
    concluded = 0;
    trace_on = 0;
    credits_in_reset = 0;
    gap_check_on = 0;
    error_limit = MAX_ERRORS;
    stall_check_on = 0;
    cycle = 0;
    tx_gap_max = 0;
    tx_gap_whole_rx_max = 0;
    credit_start_delay = 4;
    generator = GEN_OFF;
    generate_size = 17;
    short_completions = 0;
    ready_by_draw = 0;
    passthru_valid_from = 3;
    reset_fall_cycle = 0;
    reset_release_cycle = 1 << 30;
    in_reset = 1;
    core_clock_on = 1;
    test_clock_on = 0;
    core_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pt_w_in = '0;
    pt_e_in = '0;
    for (int k = 0; k < 4; k++) begin
      west_history[k] = '0;
      east_history[k] = '0;
    end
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
      rx_seq[p] = 0;
      rx_gap_pct[p] = 0;
      rx_pause_at[p] = -1;
      rx_tlps[p] = 0;
      rx_beats[p] = 0;
      rx_not_ready[p] = 0;
      rx_no_credit[p] = 0;
      tx_waiting_idle[p] = 0;
      tx_beats[p] = 0;
      tx_tlps[p] = 0;
      tx_ready_pct[p] = 100;
      tx_present_cycle[p] = 0;
      tx_sop_cycle[p] = 0;
      tx_idle_inside[p] = 0;
      credit_delay[p] = 2;
      credit_sample_cycle[p] = 0;
      port_up_cycle[p] = 0;
      generate_step[p] = 0;
      generated[p] = 0;
      unmatched_sent[p] = 0;
      unmatched_last_slot[p] = 0;
      unmatched_watch[p] = -1;
      rx_stall_seen[p] = 0;
      tag_next[p] = 8'h00;
      config_tag[p] = 8'hC0;
      set_partner_credits(p, 24, 192, 12, 24, 24, 192);
      for (int c = 0; c < 3; c++)
        partner_hold[p][c] = 0;
    end
    clear_traffic();
    bench_live = 1;
  endtask

  // Both edges of core_rst_n fall between clock edges.
  task automatic assert_reset();
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    reset_fall_cycle = cycle;
    reset_release_cycle = 1 << 30;
    in_reset = 1;
    generator = GEN_OFF;
    clear_traffic();
  endtask

  task automatic release_reset();
    #(period_ns * 0.4);
    core_rst_n = 1'b1;
    reset_release_cycle = cycle;
    wait_ports_up(64);
  endtask

  task automatic reset_core(int hold_cycles);
    assert_reset();
    repeat (hold_cycles) @(posedge core_clk);
    release_reset();
  endtask

  // rx_ready rises after edge R3, R1 being the first edge that samples core_rst_n high.
  task automatic wait_ports_up(int limit);
    bit all_up;
    for (int k = 0; k < limit; k++) begin
      @(posedge core_clk);
      all_up = 1;
      for (int p = 0; p < 6; p++)
        all_up &= port_up[p];
      if (all_up) begin
        in_reset = 0;
        for (int p = 0; p < 6; p++)
          if (port_up_cycle[p] != reset_release_cycle + 4)
            fail($sformatf("port %0d takes its first rx beat at R%0d, not R4", p,
                           port_up_cycle[p] - reset_release_cycle));
        return;
      end
    end
    fail("ports did not leave reset");
    conclude();
  endtask

  // SAMPLING AT THE CLOCK EDGE
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (bench_live && !test_mode) begin
      for (int p = 0; p < 6; p++)
        sample_port(p);
      sample_passthru();
    end
  end

  // rx_ready is low after edge A1 until R3, tx_valid and rel_valid after A2 until R4. The samples
  // here see the values left by the previous edge.
  function automatic void sample_reset(int p);
    int since_fall;
    since_fall = cycle - reset_fall_cycle;
    if (since_fall >= 2 && cycle <= reset_release_cycle + 3 && rx_ready[p] !== 1'b0)
      fail($sformatf("port %0d rx_ready is %b in reset (edge A%0d)", p, rx_ready[p], since_fall - 1));
    if (since_fall >= 3 && cycle <= reset_release_cycle + 4) begin
      if (tx_valid[p] !== 1'b0)
        fail($sformatf("port %0d tx_valid is %b in reset (edge A%0d)", p, tx_valid[p], since_fall - 1));
      if (rel_valid[p] !== 1'b0)
        fail($sformatf("port %0d rel_valid is %b in reset (edge A%0d)", p, rel_valid[p], since_fall - 1));
    end
  endfunction

  function automatic void sample_port(int p);
    if (in_reset && !port_up[p]) begin
      sample_reset(p);
      return;
    end
    if (in_reset && cycle <= reset_release_cycle + 4)
      sample_reset(p);
    if ($isunknown({rx_ready[p], tx_valid[p], rel_valid[p]}))
      fail($sformatf("port %0d control output unknown", p));
    if (rel_valid[p])
      sample_release(p);
    if (rx_valid[p] && rx_ready[p])
      sample_rx(p);
    if (rx_valid[p] && !rx_ready[p]) begin
      rx_not_ready[p]++;
      rx_stall_seen[p] = 1;
    end
    if (cycle == unmatched_watch[p] && !rx_ready[p])
      unmatched_last_slot[p]++;
    sample_tx(p);
    if (cr_valid[p]) begin
      credit_sample_cycle[p] = cycle;
      if (verbose)
        $display("DEBUG %0d cr %0d class %0d header %0d data %0d", cycle, p, cr_class[p], cr_hdr[p], cr_data[p]);
    end
  endfunction

  // The reference model takes the header beat and the first payload beat, which carries the
  // data of configuration writes and read completions. The OUT line is printed at eop.
  function automatic string trace_beats(tlp_item item);
    if (item.beats.size() > 1)
      return $sformatf("%032h %032h", item.beats[0], item.beats[1]);
    return $sformatf("%032h", item.beats[0]);
  endfunction

  function automatic void sample_release(int p);
    int klass;
    klass = int'(rel_class[p]);
    if (trace_on)
      $display("TRACE REL %0d %0d %0d %0d", p, klass, rel_hdr[p], rel_data[p]);
    if (verbose)
      $display("DEBUG %0d rel %0d class %0d header %0d data %0d", cycle, p, klass, rel_hdr[p], rel_data[p]);
    if (klass > 2) begin
      fail($sformatf("port %0d released credits of class 3", p));
      return;
    end
    rx_header_credits[p][klass] += int'(rel_hdr[p]);
    rx_data_credits[p][klass] += int'(rel_data[p]);
    if (rx_header_credits[p][klass] > INGRESS_HEADER_CREDITS[klass] ||
        rx_data_credits[p][klass] > INGRESS_DATA_CREDITS[klass])
      fail($sformatf("port %0d released more %s credits than were used (header %0d of %0d, data %0d of %0d)",
                     p, class_name(klass), rx_header_credits[p][klass], INGRESS_HEADER_CREDITS[klass],
                     rx_data_credits[p][klass], INGRESS_DATA_CREDITS[klass]));
  endfunction

  function automatic void sample_rx(int p);
    tlp_item item;
    tlp_item expected;
    item = rx_current[p];
    if (item == null || !rx_presenting[p]) begin
      fail($sformatf("port %0d took a beat that was not offered", p));
      return;
    end
    if (rx_beat[p] == 0) begin
      item.seq = rx_seq[p]++;
      item.rx_cycle = cycle;
      item.ingress = p;
      item.accepted = 1;
      rx_tlps[p]++;
      if (trace_on)
        $display("TRACE IN %0d %0d %s", p, cycle, trace_beats(item));
      expected = model.route(p, item);
      if (expected != null)
        expect_q[p][expected.egress][expected.klass()].push(expected);
    end
    if (verbose)
      $display("DEBUG %0d rx %0d sop %b eop %b %032h", cycle, p, rx_sop[p], rx_eop[p], rx_data[p]);
    item.beats_in++;
    rx_beats[p]++;
    rx_presenting[p] = 0;
    rx_beat[p]++;
    if (rx_beat[p] == item.beats.size()) begin
      if (item.note == "unmatched")
        unmatched_watch[p] = cycle + 1;
      item.rx_end_cycle = cycle;
      rx_current[p] = null;
      rx_beat[p] = 0;
    end
  endfunction

  function automatic void sample_tx(int p);
    beat_t beat;
    int klass;
    tlp_item item;
    if (tx_stalled[p]) begin
      if (tx_valid[p] !== 1'b1 || tx_data[p] !== tx_held_data[p] || tx_sop[p] !== tx_held_sop[p] ||
          tx_eop[p] !== tx_held_eop[p])
        fail($sformatf("port %0d tx beat changed while tx_ready was low", p));
    end
    tx_stalled[p] = tx_valid[p] && !tx_ready[p];
    tx_held_data[p] = tx_data[p];
    tx_held_sop[p] = tx_sop[p];
    tx_held_eop[p] = tx_eop[p];

    if (tx_valid[p] && tx_sop[p] && !tx_sop_seen[p]) begin
      tx_sop_seen[p] = 1;
      tx_present_cycle[p] = cycle - 1;
    end

    if (tx_current[p] != null && !tx_valid[p]) begin
      tx_gap[p]++;
      tx_idle_inside[p]++;
      if (tx_gap[p] > tx_gap_max)
        tx_gap_max = tx_gap[p];
      if (tx_gap[p] > tx_gap_in_tlp[p])
        tx_gap_in_tlp[p] = tx_gap[p];
      if (gap_check_on && tx_gap[p] == TX_GAP_BOUND + 1)
        fail($sformatf("port %0d tx idle for more than %0d cycles inside a TLP", p, TX_GAP_BOUND));
    end

    if (!tx_valid[p] && tx_current[p] == null && stored_waiting(p))
      tx_waiting_idle[p]++;
    if (stall_check_on && !tx_valid[p] && tx_current[p] == null && stored_waiting(p)) begin
      tx_stall[p]++;
      if (tx_stall[p] == STALL_BOUND)
        fail($sformatf("port %0d idle for %0d cycles with a stored TLP and its credits", p, STALL_BOUND));
    end else begin
      tx_stall[p] = 0;
    end
    if (!(tx_valid[p] && tx_ready[p]))
      return;
    beat = tx_data[p];
    if (verbose)
      $display("DEBUG %0d tx %0d sop %b eop %b %032h", cycle, p, tx_sop[p], tx_eop[p], beat);
    tx_beats[p]++;
    tx_gap[p] = 0;
    if (tx_current[p] == null) begin
      if (!tx_sop[p])
        fail($sformatf("port %0d tx beat without sop outside a TLP: %032h", p, beat));
      item = new();
      item.tx_cycle = tx_present_cycle[p];
      item.egress = p;
      tx_current[p] = item;
      tx_expected_beats[p] = tlp_beats(beat);
      tx_sop_seen[p] = 0;
      tx_sop_cycle[p] = cycle;
      tx_gap_in_tlp[p] = 0;
      klass = tlp_class(beat);
      partner_header[p][klass] -= 1;
      partner_data[p][klass] -= tlp_data_credits(beat);
      if (partner_header[p][klass] < 0 || partner_data[p][klass] < 0)
        fail($sformatf("port %0d sent a %s TLP without credits (header %0d, data %0d after it)", p,
                       class_name(klass), partner_header[p][klass], partner_data[p][klass]));
    end else if (tx_sop[p]) begin
      fail($sformatf("port %0d tx sop inside a TLP", p));
    end
    item = tx_current[p];
    item.beats.push_back(beat);
    if (item.beats.size() == tx_expected_beats[p] + 1)
      fail($sformatf("port %0d tx TLP runs past its %0d beats without eop", p, tx_expected_beats[p]));
    if (tx_eop[p]) begin
      if (item.beats.size() != tx_expected_beats[p])
        fail($sformatf("port %0d tx eop after %0d beats, header gives %0d: %032h", p, item.beats.size(),
                       tx_expected_beats[p], item.beats[0]));
      if (trace_on)
        $display("TRACE OUT %0d %0d %s", p, tx_sop_cycle[p], trace_beats(item));
      klass = tlp_class(item.beats[0]);
      return_credits(p, klass, 1, tlp_data_credits(item.beats[0]));
      tx_tlps[p]++;
      tx_current[p] = null;
      match_tx(p, item);
    end
  endfunction

  // A TLP that came in whole more than 20 cycles ago, has credits and still waits for this egress
  function automatic bit stored_waiting(int p);
    tlp_item item;
    for (int i = 0; i < 6; i++)
      for (int c = 0; c < 3; c++)
        if (expect_q[i][p][c].size() != 0) begin
          item = expect_q[i][p][c].at(0);
          if (item.source != null && item.source.rx_end_cycle >= 0 && cycle - item.source.rx_end_cycle > 20 &&
              partner_header[p][c] >= 1 && partner_data[p][c] >= item.data_credits())
            return 1;
        end
    return 0;
  endfunction

  // SCOREBOARD
  function automatic void describe_difference(tlp_item expected, tlp_item got);
    if (expected.beats.size() != got.beats.size()) begin
      $display("INFO   head from port %0d has %0d beats: %s", expected.ingress, expected.beats.size(),
               expected.describe());
      return;
    end
    for (int k = 0; k < got.beats.size(); k++)
      if (((got.beats[k] ^ expected.beats[k]) & expected.masks[k]) != '0) begin
        $display("INFO   head from port %0d differs in beat %0d: expected %032h, got %032h", expected.ingress, k,
                 expected.beats[k], got.beats[k]);
        return;
      end
  endfunction

  // A completion that the core generates for a request of port p leaves on p with the request's
  // requester ID and tag. When its fields differ from the expected ones, each differing field is
  // reported with its rule, and the completion counts as delivered.
  function automatic int match_generated(int p, tlp_item got);
    tlp_item expected;
    beat_t want;
    beat_t have;
    beat_t fields;
    bit rest_same;
    string answer;
    for (int n = 0; n < expect_q[p][p][COMPLETION].size(); n++) begin
      expected = expect_q[p][p][COMPLETION].at(n);
      if (expected.source == null || expected.beats[0][95:72] != got.beats[0][95:72])
        continue;
      want = expected.beats[0];
      have = got.beats[0];
      answer = $sformatf("port %0d %s completion of %s", p, want[47:45] == 3'b001 ? "UR" : "SC",
                         request_text(expected.source.beats[0]));
      if (have[31:24] != want[31:24])
        fail($sformatf("%s: fmt and type %08b, expected %08b, CplLk for MRdLk (%s, Table 2-3)", answer,
                       have[31:24], want[31:24], PCIE));
      if (have[63:48] != want[63:48])
        fail($sformatf("%s: completer ID %04h, expected %04h, from the bridge's last configuration write (%s, 2.2.9)",
                       answer, have[63:48], want[63:48], PCIE));
      if (have[47:45] != want[47:45])
        fail($sformatf("%s: status %03b, expected %03b", answer, have[47:45], want[47:45]));
      if (have[43:32] != want[43:32])
        fail($sformatf("%s: byte count %0d, expected %0d, %s", answer, have[43:32], want[43:32],
                       byte_count_rule(expected.source.beats[0])));
      if (have[70:64] != want[70:64])
        fail($sformatf("%s: lower address %02h, expected %02h, %s (%s, 2.2.9)", answer, have[70:64], want[70:64],
                       tlp_memory_read(expected.source.beats[0]) ? "the first enabled byte" : "zero", PCIE));

      // every other bit, and the data of a read completion
      fields = '1;
      fields[31:24] = '0;
      fields[63:45] = '0;
      fields[43:32] = '0;
      fields[70:64] = '0;
      rest_same = got.beats.size() == expected.beats.size() && ((have ^ want) & expected.masks[0] & fields) == '0;
      for (int k = 1; rest_same && k < got.beats.size(); k++)
        rest_same = ((got.beats[k] ^ expected.beats[k]) & expected.masks[k]) == '0;
      if (!rest_same)
        fail($sformatf("%s: %0d beats from header %032h, expected %0d beats from %032h", answer, got.beats.size(),
                       have, expected.beats.size(), want));

      expect_q[p][p][COMPLETION].remove(n);
      expected.source.delivered = 1;
      expected.source.tx_cycle = got.tx_cycle;
      expected.source.response = got;
      return p;
    end
    return -1;
  endfunction

  function automatic string byte_count_rule(beat_t request);
    if (tlp_memory_read(request))
      return $sformatf("the bytes left as for a Successful Completion (%s, 2.3.1.1)", PCIE);
    if (tlp_atomic(request))
      return $sformatf("the AtomicOp operand size (%s, 2.2.9)", PCIE);
    return $sformatf("4 for this request (%s, 2.2.9)", PCIE);
  endfunction

  // The rule that a TLP broke by leaving ahead of an older one of its ingress and class
  function automatic string order_rule(tlp_item passed, tlp_item got);
    if (got.klass() == POSTED)
      return "a posted request must not pass a posted request (PCI Express Base Specification, 2.4)";
    if (got.klass() == COMPLETION && passed.klass() == COMPLETION && got.beats[0][95:72] == passed.beats[0][95:72])
      return "completions of one transaction must not pass each other (PCI Express Base Specification, 2.4)";
    return "TLPs of one ingress and class leave in arrival order (plan, Ordering)";
  endfunction

  // the longest tx gap inside TLPs whose rx had none
  function automatic void note_gap(int p, tlp_item sent);
    if (sent == null || sent.rx_end_cycle - sent.rx_cycle != sent.beats.size() - 1)
      return;
    if (tx_gap_in_tlp[p] > tx_gap_whole_rx_max) begin
      tx_gap_whole_rx_max = tx_gap_in_tlp[p];
      tx_gap_whole_rx_port = p;
    end
  endfunction

  function automatic void match_tx(int p, tlp_item got);
    int klass;
    int hit;
    tlp_item expected;
    tlp_item older;
    klass = got.klass();
    hit = -1;
    for (int i = 0; i < 6 && hit < 0; i++)
      if (expect_q[i][p][klass].size() != 0 && expect_q[i][p][klass].at(0).same_as(got))
        hit = i;

    if (hit < 0) begin
      for (int i = 0; i < 6; i++)
        for (int n = 1; n < expect_q[i][p][klass].size(); n++)
          if (hit < 0 && expect_q[i][p][klass].at(n).same_as(got)) begin
            older = expect_q[i][p][klass].at(0);
            fail($sformatf("port %0d %s TLP %0d from port %0d left before its older TLP %0d (%0d passed), against %s: %s",
                           p, class_name(klass), expect_q[i][p][klass].at(n).seq, i, older.seq, n,
                           order_rule(older, got), got.describe()));
            note_gap(p, expect_q[i][p][klass].at(n).source);
            expect_q[i][p][klass].remove(n);
            hit = i;
          end
      if (hit < 0) begin
        for (int i = 0; i < 6; i++)
          for (int e = 0; e < 6; e++)
            for (int n = 0; n < expect_q[i][e][klass].size(); n++)
              if (hit < 0 && expect_q[i][e][klass].at(n).same_as(got)) begin
                fail($sformatf("port %0d got a TLP from port %0d that belongs on port %0d: %s", p, i, e,
                               got.describe()));
                expect_q[i][e][klass].remove(n);
                hit = i;
              end
      end
      if (hit < 0 && klass == COMPLETION)
        hit = match_generated(p, got);
      if (hit < 0) begin
        fail($sformatf("port %0d sent a TLP that was never sent in or was changed: %s", p, got.describe()));
        for (int i = 0; i < 6; i++)
          if (expect_q[i][p][klass].size() != 0)
            describe_difference(expect_q[i][p][klass].at(0), got);
      end
      return;
    end

    expected = expect_q[hit][p][klass].pop();
    if (klass != POSTED && !tlp_may_pass_posted(got.beats[0]) && expect_q[hit][p][POSTED].size() != 0 &&
        expect_q[hit][p][POSTED].at(0).seq < expected.seq)
      fail($sformatf("port %0d %s TLP %0d passed older posted TLP %0d from port %0d, against %s: %s", p,
                     class_name(klass), expected.seq, expect_q[hit][p][POSTED].at(0).seq, hit,
                     klass == COMPLETION ? "a completion without RO must not pass a posted request (PCI Express Base Specification, 2.4)"
                                         : "a request must not pass a posted request (plan, Ordering)",
                     got.describe()));
    note_gap(p, expected.source);
    if (expected.source != null) begin
      expected.source.delivered = 1;
      expected.source.tx_cycle = got.tx_cycle;
      expected.source.response = got;
    end
  endfunction

  // DRIVING BETWEEN EDGES
  // The link partner sends its initial credits once it has seen rx_ready high.
  function automatic void bring_up(int p);
    port_up[p] = 1;
    port_up_cycle[p] = cycle + 1;
    for (int klass = 0; klass < 3; klass++)
      grant_credits(p, klass, partner_init_header[p][klass], partner_init_data[p][klass],
                    cycle + 1 + credit_start_delay);
  endfunction


  always @(negedge core_clk) begin
    if (bench_live && !test_mode) begin
      for (int p = 0; p < 6; p++) begin
        if (!port_up[p] && core_rst_n && rx_ready[p] === 1'b1)
          bring_up(p);
        refill(p);
        drive_rx(p);
        drive_credit(p);
        tx_ready[p] = tx_ready_pct[p] >= 100 || (ready_by_draw ? draw(0, 99) : $urandom_range(0, 99)) < tx_ready_pct[p];
      end
      drive_passthru();
    end
  end

  // A TLP may leave the link layer ahead of older ones that lack credits, as ordering allows: posted
  // past non-posted and completions, and non-posted and completions past each other.
  function automatic int pick_next(int p);
    bit skipped[3];
    tlp_item item;
    int klass;
    skipped = '{0, 0, 0};
    for (int n = 0; n < send_q[p].size() && n < 8; n++) begin
      item = send_q[p].at(n);
      klass = item.klass();
      if (!skipped[klass] && (klass == POSTED || !skipped[POSTED]) &&
          rx_header_credits[p][klass] >= 1 && rx_data_credits[p][klass] >= item.data_credits())
        return n;
      skipped[klass] = 1;
    end
    return -1;
  endfunction

  function automatic void drive_rx(int p);
    int n;
    int klass;
    tlp_item item;
    if (!core_rst_n) begin
      rx_valid[p] = 1'b1;
      rx_sop[p] = 1'b1;
      rx_eop[p] = 1'b1;
      rx_data[p] = {64'h0, HOST_ID, 8'hEE, 8'h0F, dword0(3'b000, TYPE_MEM, 1'b0, 1)};
      rx_presenting[p] = 0;
      return;
    end
    if (rx_presenting[p])
      return;
    rx_valid[p] = 1'b0;
    rx_sop[p] = 1'b0;
    rx_eop[p] = 1'b0;
    if (!port_up[p])
      return;
    if (rx_gap_pct[p] != 0 && $urandom_range(0, 99) < rx_gap_pct[p])
      return;
    if (rx_current[p] == null) begin
      n = pick_next(p);
      if (n < 0) begin
        if (send_q[p].size() != 0)
          rx_no_credit[p]++;
        return;
      end
      item = send_q[p].at(n);
      send_q[p].remove(n);
      klass = item.klass();
      rx_header_credits[p][klass] -= 1;
      rx_data_credits[p][klass] -= item.data_credits();
      rx_current[p] = item;
      rx_beat[p] = 0;
    end
    item = rx_current[p];
    if (rx_beat[p] == rx_pause_at[p])
      return;
    rx_valid[p] = 1'b1;
    rx_sop[p] = rx_beat[p] == 0;
    rx_eop[p] = rx_beat[p] == item.beats.size() - 1;
    rx_data[p] = item.beats[rx_beat[p]];
    rx_presenting[p] = 1;
  endfunction

  // Credit beats offered while the port is in reset must be ignored, so the partner offers large
  // ones of every class in turn and never counts them.
  function automatic void drive_credit(int p);
    credit_t beat;
    cr_valid[p] = 1'b0;
    if (!port_up[p] && in_reset && credits_in_reset) begin
      cr_valid[p] = 1'b1;
      cr_class[p] = 2'(cycle % 3);
      cr_hdr[p] = 4'd15;
      cr_data[p] = 8'd255;
    end
    if (!port_up[p] || !core_rst_n)
      return;
    if (credit_q[p].first_due() > cycle + 1)
      return;
    beat = credit_q[p].pop();
    cr_valid[p] = 1'b1;
    cr_class[p] = 2'(beat.klass);
    cr_hdr[p] = 4'(beat.header);
    cr_data[p] = 8'(beat.data);
    partner_header[p][beat.klass] += beat.header;
    partner_data[p][beat.klass] += beat.data;
  endfunction

  // PASS-THROUGH
  function automatic void drive_passthru();
    for (int k = 0; k < 8; k++) begin
      pt_w_in[32 * k +: 32] = $urandom();
      pt_e_in[32 * k +: 32] = $urandom();
    end
    west_history[(cycle + 1) % 4] = pt_w_in;
    east_history[(cycle + 1) % 4] = pt_e_in;
  endfunction

  // The pass-through has no reset and keeps forwarding through a reset of the core.
  function automatic void sample_passthru();
    if (cycle < passthru_valid_from)
      return;
    if (pt_e_out !== west_history[(cycle + 2) % 4])
      fail($sformatf("pt_e_out %064h, expected %064h", pt_e_out, west_history[(cycle + 2) % 4]));
    if (pt_w_out !== east_history[(cycle + 2) % 4])
      fail($sformatf("pt_w_out %064h, expected %064h", pt_w_out, east_history[(cycle + 2) % 4]));
  endfunction

  // TRAFFIC PATTERNS
  // In GEN_SMALL a port of unmatched_ports sends its unmatched request next after rx_ready held
  // back one of its beats, so that the request's header tends to take the FIFO's last free slot.
  function automatic void refill(int p);
    if (generator == GEN_OFF || !generate_on[p])
      return;
    if (generator == GEN_SMALL && unmatched_ports[p] && rx_stall_seen[p] && rx_current[p] == null &&
        rx_header_credits[p][NONPOSTED] >= 1 && rx_data_credits[p][NONPOSTED] >= 1) begin
      send_q[p].push_front(unmatched_request(p, generate_step[p]));
      generate_step[p]++;
      rx_stall_seen[p] = 0;
    end
    while (send_q[p].size() < 3) begin
      send_q[p].push(next_generated(p, generate_step[p]));
      generate_step[p]++;
    end
  endfunction

  // Within each virtual switch: host to its first drive, first drive to second, second to host.
  function automatic int permute_target(int p);
    case (p)
      0: return 1;
      1: return 2;
      2: return 0;
      3: return 4;
      4: return 5;
      default: return 3;
    endcase
  endfunction

  function automatic tlp_item sized_tlp(int p, int target, int beats, int step);
    int length;
    if (beats == 1) begin
      if (switch_model::is_drive(target))
        return message(p, TYPE_MSG_ID, drive_id(target));
      return message(p, TYPE_MSG_RC, 16'h0000);
    end
    length = beats == 33 ? 128 : 4 * (beats - 1);
    if (switch_model::is_drive(target))
      return memory_write(p, window_address(target, step[0], step * 512), length);
    return memory_write(p, host_address(step[0], step * 512), length);
  endfunction

  // Sizes and targets come from this generator rather than $urandom, so that a seed gives the same
  // traffic in every simulator.
  function automatic int draw(int low, int high);
    draw_state = draw_state * 32'd1103515245 + 32'd12345;
    return low + int'((draw_state >> 16) % 32'(high - low + 1));
  endfunction

  // Completions from port p to target carry one requester ID and tag, as the parts of one read.
  function automatic tlp_item transaction_completion(int p, int target, int beats);
    logic [15:0] requester;
    requester = switch_model::is_drive(target) ? drive_id(target) : HOST_ID;
    return make_completion(requester_of(p), requester, 8'h40 + 8'(p), beats == 1 ? 0 : 4 * (beats - 1), 0,
                           signature(p));
  endfunction

  // A 256-byte access drawn inside one 4 KB page of a drive's memory or prefetchable window, or of
  // the host's space above or below 4 GB
  function automatic logic [63:0] drawn_window(int drive);
    bit prefetch;
    prefetch = draw(0, 1) != 0;
    return window_address(drive, prefetch, 4096 * draw(0, 255) + 4 * draw(0, 960));
  endfunction

  function automatic logic [63:0] drawn_host();
    bit wide;
    wide = draw(0, 1) != 0;
    return host_address(wide, 4096 * draw(0, 255) + 4 * draw(0, 960));
  endfunction

  function automatic bit drawn_ro();
    return draw(0, 1) != 0;
  endfunction

  function automatic tlp_item next_generated(int p, int step);
    int host;
    int first;
    int target;
    int beats;
    host = switch_model::is_drive(p) ? model.host_of(p) : p;
    first = host + 1;
    case (generator)
      GEN_WORKLOAD: begin
        if (!switch_model::is_drive(p)) begin
          target = step % 4 < 2 ? first : first + 1;
          if (step % 2 == 0)
            return memory_write(p, drawn_window(target), 64, drawn_ro());
          return memory_read(p, drawn_window(target), 64, drawn_ro());
        end
        case (step % 4)
          0: return completion(p, HOST_ID, 64, drawn_ro());
          2: return memory_write(p, drawn_host(), 64, drawn_ro());
          default: return memory_write(p, drawn_window(peer_of(p)), 64, drawn_ro());
        endcase
      end
      // A host sends a 1-beat read in every four TLPs and a drive alternates completions and
      // writes. Every class of an ingress is split evenly between the two other ports of its switch.
      GEN_WRITES: begin
        if (!switch_model::is_drive(p)) begin
          target = (step + step / 4) % 2 == 0 ? first : first + 1;
          if (step % 4 == 3)
            return memory_read(p, drawn_window(target), 64, drawn_ro());
          return memory_write(p, drawn_window(target), 64, drawn_ro());
        end
        case (step % 4)
          0: return completion(p, HOST_ID, 64, drawn_ro());
          1: return memory_write(p, drawn_window(peer_of(p)), 64, drawn_ro());
          2: return completion(p, drive_id(peer_of(p)), 64, drawn_ro());
          default: return memory_write(p, drawn_host(), 64, drawn_ro());
        endcase
      end
      GEN_PERMUTE:
        return sized_tlp(p, permute_target(p), generate_size, step);
      GEN_SINGLE:
        return sized_tlp(p, 1, generate_size, step);
      GEN_PAIRS: begin
        if (!switch_model::is_drive(p))
          return sized_tlp(p, step[0] ? first + 1 : first, generate_size, step);
        return sized_tlp(p, step[0] ? host : peer_of(p), generate_size, step);
      end
      GEN_SMALL: begin
        if (!switch_model::is_drive(p))
          return sized_tlp(p, step[0] ? first + 1 : first, $urandom_range(1, 3), step);
        return sized_tlp(p, step[0] ? host : peer_of(p), $urandom_range(1, 3), step);
      end
      GEN_SHORT: begin
        if (!switch_model::is_drive(p))
          target = draw(0, 1) != 0 ? first + 1 : first;
        else
          target = draw(0, 1) != 0 ? host : peer_of(p);
        beats = draw(1, 5);
        if (short_completions && draw(0, 2) == 0)
          return transaction_completion(p, target, beats);
        return sized_tlp(p, target, beats, step);
      end
      default: begin
        if (!switch_model::is_drive(p)) begin
          if (step % 3 == 2)
            return memory_read(p, window_address(step[0] ? first : first + 1, 0, step * 64), 16);
          return memory_write(p, window_address(step[0] ? first : first + 1, step[1], step * 64), 16);
        end
        if (step % 3 == 2)
          return completion(p, HOST_ID, 8);
        return memory_write(p, host_address(step[1], step * 64), 16);
      end
    endcase
  endfunction

  // A non-posted request with one payload beat that no window or bus range claims
  function automatic tlp_item unmatched_request(int p, int step);
    tlp_item item;
    unmatched_sent[p]++;
    case (unmatched_kind)
      UNMATCHED_IO_WRITE:
        item = make_io(requester_of(p), next_tag(p), 1, 32'h0000_2000 + 32'(4 * step), signature(p));
      UNMATCHED_FETCH_ADD: begin
        item = make_memory(requester_of(p), next_tag(p), 1, host_address(step[1], 8 * step), 1, 0,
                           signature(p));
        item.beats[0][28:24] = TYPE_FETCH_ADD;
      end
      default:
        item = make_config(requester_of(p), next_tag(p), step[1], 1, 8'd1, 5'(p), 3'd0, 12'h004, signature(p));
    endcase
    item.note = "unmatched";
    return item;
  endfunction

  function automatic void start_generator(generator_t kind, int beats, bit [5:0] ports);
    generator = kind;
    generate_size = beats;
    for (int p = 0; p < 6; p++)
      generate_on[p] = ports[p];
  endfunction

  function automatic void stop_generator();
    for (int p = 0; p < 6; p++)
      generate_on[p] = 0;
  endfunction

  // WAITING
  function automatic bit traffic_idle();
    for (int p = 0; p < 6; p++) begin
      if (send_q[p].size() != 0 || rx_current[p] != null || tx_current[p] != null)
        return 0;
      for (int e = 0; e < 6; e++)
        for (int c = 0; c < 3; c++)
          if (expect_q[p][e][c].size() != 0)
            return 0;
    end
    return 1;
  endfunction

  function automatic void report_outstanding();
    for (int p = 0; p < 6; p++) begin
      if (send_q[p].size() != 0 || rx_current[p] != null)
        $display("INFO port %0d still has %0d TLPs to send in", p, send_q[p].size() + (rx_current[p] != null));
      for (int e = 0; e < 6; e++)
        for (int c = 0; c < 3; c++)
          if (expect_q[p][e][c].size() != 0)
            $display("INFO %0d %s TLPs from port %0d never left port %0d, first %s", expect_q[p][e][c].size(),
                     class_name(c), p, e, expect_q[p][e][c].at(0).describe());
    end
  endfunction

  task automatic wait_idle(int limit, string what);
    for (int k = 0; k < limit; k++) begin
      if (traffic_idle())
        return;
      @(posedge core_clk);
    end
    fail($sformatf("traffic did not drain within %0d cycles (%s)", limit, what));
    report_outstanding();
  endtask

  task automatic wait_delivered(tlp_item item, int limit, string what);
    for (int k = 0; k < limit; k++) begin
      if (item.delivered)
        return;
      @(posedge core_clk);
    end
    fail($sformatf("%s not delivered within %0d cycles: %s", what, limit, item.describe()));
  endtask

  task automatic expect_held(tlp_item item, string what);
    if (item.delivered)
      fail($sformatf("%s left although it had to wait: %s", what, item.describe()));
  endtask

  // Credits come home once all TLPs are freed; the ingress may still be summing them.
  task automatic wait_credits_home(int limit);
    bit home;
    for (int k = 0; k < limit; k++) begin
      home = 1;
      for (int p = 0; p < 6; p++)
        for (int c = 0; c < 3; c++)
          home &= rx_header_credits[p][c] == INGRESS_HEADER_CREDITS[c] &&
                  rx_data_credits[p][c] == INGRESS_DATA_CREDITS[c];
      if (home)
        return;
      @(posedge core_clk);
    end
    for (int p = 0; p < 6; p++)
      for (int c = 0; c < 3; c++)
        if (rx_header_credits[p][c] != INGRESS_HEADER_CREDITS[c] || rx_data_credits[p][c] != INGRESS_DATA_CREDITS[c])
          fail($sformatf("port %0d %s credits not all released: header %0d of %0d, data %0d of %0d", p,
                         class_name(c), rx_header_credits[p][c], INGRESS_HEADER_CREDITS[c], rx_data_credits[p][c],
                         INGRESS_DATA_CREDITS[c]));
  endtask

  task automatic finish_traffic(int limit, string what);
    stop_generator();
    wait_idle(limit, what);
    wait_credits_home(200);
  endtask

  // CONFIGURATION
  // Each port has one process that makes its configuration accesses, and config_access hands the
  // request to it and waits for the answer. The access is then elaborated once a port rather than
  // at every call, which keeps the bench build small where tasks are inlined at their calls.
  typedef struct packed {
    bit type1;
    bit write;
    logic [7:0] bus;
    logic [4:0] device;
    logic [11:0] offset;
    logic [31:0] value;
  } config_request_t;

  config_request_t config_request[6];
  bit config_start[6];
  bit config_done[6];
  logic [31:0] config_data[6];

  task automatic config_access(int host, bit type1, bit write, logic [7:0] bus, logic [4:0] device,
                               logic [11:0] offset, logic [31:0] value, output logic [31:0] data);
    if (config_start[host] || config_done[host])
      fail($sformatf("two configuration accesses at once from port %0d", host));
    config_request[host] = '{type1, write, bus, device, offset, value};
    config_start[host] = 1;
    wait (config_done[host]);
    config_done[host] = 0;
    data = config_data[host];
  endtask

  for (genvar h = 0; h < 6; h++) begin : g_config
    initial forever begin : serve
      tlp_item item;
      wait (config_start[h]);
      item = make_config(HOST_ID, config_tag[h], config_request[h].type1, config_request[h].write,
                         config_request[h].bus, config_request[h].device, 3'd0, config_request[h].offset,
                         config_request[h].value);
      config_tag[h] = config_tag[h] == 8'hFF ? 8'hC0 : config_tag[h] + 8'h01;
      item.note = "configuration";
      send(h, item);
      wait_delivered(item, 400, $sformatf("configuration completion for port %0d", h));
      config_data[h] = 0;
      if (item.response != null && item.response.beats.size() > 1)
        config_data[h] = config_payload(item.response.beats[1][31:0]);
      config_start[h] = 0;
      config_done[h] = 1;
    end
  end

  task automatic config_write(int host, int bridge, logic [11:0] offset, logic [31:0] value);
    logic [31:0] unused;
    if (bridge == host)
      config_access(host, 0, 1, 8'd0, 5'd0, offset, value, unused);
    else
      config_access(host, 1, 1, 8'd1, 5'(bridge), offset, value, unused);
  endtask

  task automatic config_read(int host, int bridge, logic [11:0] offset, output logic [31:0] value);
    if (bridge == host)
      config_access(host, 0, 0, 8'd0, 5'd0, offset, 0, value);
    else
      config_access(host, 1, 0, 8'd1, 5'(bridge), offset, 0, value);
  endtask

  // Both hosts enumerate alike: upstream bus 1, first drive bus 2, second drive buses 3 to 5.
  task automatic configure_host(int host);
    int first;
    int second;
    first = host + 1;
    second = host + 2;
    config_write(host, host, 12'h018, 32'h0005_0100);
    config_write(host, host, 12'h020, 32'h81F0_8000);
    config_write(host, host, 12'h024, 32'h1FF0_0000);
    config_write(host, host, 12'h028, 32'h0000_0010);
    config_write(host, host, 12'h02C, 32'h0000_0010);
    config_write(host, host, 12'h004, 32'h0000_0006);
    config_write(host, first, 12'h018, 32'h0002_0201);
    config_write(host, first, 12'h020, 32'h80F0_8000);
    config_write(host, first, 12'h024, 32'h0FF0_0000);
    config_write(host, first, 12'h028, 32'h0000_0010);
    config_write(host, first, 12'h02C, 32'h0000_0010);
    config_write(host, first, 12'h004, 32'h0000_0006);
    config_write(host, second, 12'h018, 32'h0005_0301);
    config_write(host, second, 12'h020, 32'h81F0_8100);
    config_write(host, second, 12'h024, 32'h1FF0_1000);
    config_write(host, second, 12'h028, 32'h0000_0010);
    config_write(host, second, 12'h02C, 32'h0000_0010);
    config_write(host, second, 12'h004, 32'h0000_0006);
  endtask

  task automatic configure_switch();
    fork
      configure_host(0);
      configure_host(3);
    join
  endtask

  task automatic start_core();
    repeat (8) @(posedge core_clk);
    release_reset();
  endtask

  // RATE WINDOW
  task automatic measure_rate(int settle, int window, bit [5:0] egresses, output real lowest, output int lowest_port);
    int start[6];
    int start_rx[6];
    int start_ready[6];
    int start_credit[6];
    int start_idle[6];
    int start_inside[6];
    real rate;
    repeat (settle) @(posedge core_clk);
    for (int p = 0; p < 6; p++) begin
      start[p] = tx_beats[p];
      start_rx[p] = rx_beats[p];
      start_ready[p] = rx_not_ready[p];
      start_credit[p] = rx_no_credit[p];
      start_idle[p] = tx_waiting_idle[p];
      start_inside[p] = tx_idle_inside[p];
    end
    repeat (window) @(posedge core_clk);
    for (int p = 0; p < 6; p++)
      if (rx_beats[p] != start_rx[p] || rx_not_ready[p] != start_ready[p])
        $display("INFO port %0d ingress rate %0.1f%%, rx_ready low %0d cycles, waiting for credits %0d cycles", p,
               100.0 * real'(rx_beats[p] - start_rx[p]) / real'(window), rx_not_ready[p] - start_ready[p],
               rx_no_credit[p] - start_credit[p]);
    lowest = 1000.0;
    lowest_port = -1;
    for (int p = 0; p < 6; p++) begin
      if (!egresses[p])
        continue;
      rate = 100.0 * real'(tx_beats[p] - start[p]) / real'(window);
      egress_rate[p] = rate;
      $display("INFO port %0d egress rate %0.1f%%, idle between TLPs with a stored TLP waiting %0d cycles, idle inside TLPs %0d cycles",
               p, rate, tx_waiting_idle[p] - start_idle[p], tx_idle_inside[p] - start_inside[p]);
      if (rate < lowest) begin
        lowest = rate;
        lowest_port = p;
      end
    end
  endtask

  // TESTS
  // Seed of the drawn addresses and fields: the run's own unless +draw=N gives another
  function automatic int unsigned traffic_draw(int unsigned own);
    int unsigned seed;
    seed = own;
    void'($value$plusargs("draw=%d", seed));
    return seed;
  endfunction

  task automatic test_workload();
    real lowest;
    int port;
    bit judged;
    // The power runs replay this traffic on the netlist for its activity alone; the rate goal and
    // the gap bound are judged by the bench run itself.
    judged = !$test$plusargs("activity_only");
    gap_check_on = judged;
    start_core();
    configure_switch();
    draw_state = traffic_draw(WORKLOAD_DRAW);
    $display("INFO workload draw %0d", draw_state);
    start_generator(GEN_WORKLOAD, 17, 6'b111111);
    repeat (WARMUP_CYCLES) @(posedge core_clk);
    figure("window_start_ns", $floor($realtime));
    measure_rate(0, RATE_WINDOW_CYCLES, 6'b111111, lowest, port);
    figure("window_end_ns", $floor($realtime));
    lowest = $floor(lowest * 10.0) / 10.0;
    figure("port_rate_pct", lowest);
    figure("cycles", real'(cycle));
    for (int p = 0; p < 6; p++) begin
      if (egress_rate[p] >= FULL_RATE_PCT)
        continue;
      if (judged)
        fail($sformatf("port %0d egress rate %0.2f%% under the 99%% goal", p, egress_rate[p]));
      else
        $display("INFO port %0d egress rate %0.2f%% under the 99%% goal, not judged in this run", p, egress_rate[p]);
    end
    finish_traffic(3000, "workload");
  endtask

  task automatic test_latency();
    tlp_item cases[$];
    tlp_item item;
    int sources[$];
    int worst;
    int klass;
    // Port 1 starts without credits, for the credit-to-start cases.
    set_partner_credits(1, 0, 0, 0, 0, 0, 0);
    start_core();
    configure_switch();
    repeat (20) @(posedge core_clk);

    sources = {0, 0, 3, 1, 2, 4, 5};
    cases.push_back(memory_read(0, window_address(2, 0, 64), 1));
    cases.push_back(memory_write(0, window_address(2, 1, 128), 4));
    cases.push_back(memory_write(3, window_address(5, 0, 256), 64));
    cases.push_back(completion(1, HOST_ID, 16));
    cases.push_back(memory_write(2, host_address(1, 512), 8));
    cases.push_back(memory_write(4, host_address(0, 1024), 128));
    cases.push_back(message(5, TYPE_MSG_ID, drive_id(4)));
    worst = 0;
    foreach (cases[n]) begin
      send(sources[n], cases[n]);
      wait_delivered(cases[n], 200, "latency TLP");
      wait_idle(100, "latency");
      $display("INFO cut-through from port %0d, %0d beats: %0d cycles", sources[n], cases[n].beats.size(),
               cases[n].tx_cycle - cases[n].rx_cycle);
      if (cases[n].tx_cycle - cases[n].rx_cycle > worst)
        worst = cases[n].tx_cycle - cases[n].rx_cycle;
      if (cases[n].beats.size() > 13 && cases[n].tx_cycle >= cases[n].rx_end_cycle)
        fail("a long TLP did not start before its last beat came in");
    end
    figure("cut_through_cycles", worst);
    if (worst > 13)
      fail($sformatf("cut-through latency %0d cycles over 13", worst));

    worst = 0;
    for (klass = 0; klass < 3; klass++) begin
      case (klass)
        POSTED: item = memory_write(0, window_address(1, 0, 32), 4);
        NONPOSTED: item = memory_read(0, window_address(1, 0, 32), 1);
        default: item = completion(0, drive_id(1), 4);
      endcase
      send(0, item);
      repeat (40) @(posedge core_clk);
      expect_held(item, "TLP without credits");
      grant_credits(1, klass, 1, item.data_credits());
      wait_delivered(item, 100, "credit-start TLP");
      $display("INFO credit to start, %s: %0d cycles", class_name(klass), item.tx_cycle - credit_sample_cycle[1]);
      if (item.tx_cycle - credit_sample_cycle[1] > worst)
        worst = item.tx_cycle - credit_sample_cycle[1];
    end
    figure("credit_start_cycles", worst);
    if (worst > 2)
      fail($sformatf("credit to start %0d cycles over 2", worst));
    finish_traffic(200, "latency");
  endtask

  task automatic test_ordering();
    tlp_item write_blocked;
    tlp_item read_ro;
    tlp_item completion_plain;
    tlp_item completion_ro;
    tlp_item reads[$];
    tlp_item passing[$];
    tlp_item item;
    set_partner_credits(1, 0, 0, 12, 24, 24, 192);
    set_partner_credits(0, 0, 0, 12, 24, 24, 192);
    start_core();
    configure_switch();

    // read with RO behind a posted write that lacks credits
    completion_ro = completion(0, drive_id(1), 4, 1);
    write_blocked = memory_write(0, window_address(1, 0, 0), 8);
    read_ro = memory_read(0, window_address(1, 0, 0), 1, 1);
    completion_plain = completion(0, drive_id(1), 4, 0);
    send(0, write_blocked);
    send(0, read_ro);
    send(0, completion_ro);
    send(0, completion_plain);
    wait_delivered(completion_ro, 100, "completion with RO behind a blocked posted write");
    repeat (60) @(posedge core_clk);
    expect_held(read_ro, "read with RO behind a blocked posted write");
    expect_held(completion_plain, "completion without RO behind a blocked posted write");
    grant_credits(1, POSTED, 24, 192);
    wait_idle(200, "blocked posted write");

    // the same toward a host
    completion_ro = completion(1, HOST_ID, 8, 1);
    write_blocked = memory_write(1, host_address(0, 64), 16);
    read_ro = memory_read(1, host_address(1, 64), 4, 1);
    completion_plain = completion(1, HOST_ID, 8, 0);
    send(1, write_blocked);
    send(1, read_ro);
    send(1, completion_ro);
    send(1, completion_plain);
    wait_delivered(completion_ro, 100, "completion with RO behind a blocked posted write");
    repeat (60) @(posedge core_clk);
    expect_held(read_ro, "read with RO behind a blocked posted write");
    expect_held(completion_plain, "completion without RO behind a blocked posted write");
    grant_credits(0, POSTED, 24, 192);
    wait_idle(200, "blocked posted write toward host");

    // posted writes and completions pass blocked reads; the first 12 reads use up the drive's credits
    hold_credits(1, NONPOSTED);
    for (int n = 0; n < 20; n++) begin
      item = memory_read(0, window_address(1, 1, 64 * n), 1);
      reads.push_back(item);
      send(0, item);
    end
    repeat (80) @(posedge core_clk);
    for (int n = 0; n < 4; n++) begin
      item = memory_write(0, window_address(1, 0, 256 * n), n == 0 ? 64 : 4);
      passing.push_back(item);
      send(0, item);
      item = completion(0, drive_id(1), 4);
      passing.push_back(item);
      send(0, item);
    end
    foreach (passing[n])
      wait_delivered(passing[n], 200, "TLP passing blocked reads");
    expect_held(reads[12], "read without non-posted credits");
    release_credits(1, NONPOSTED);
    wait_idle(400, "blocked reads");

    // mixed classes with and without RO, slow credits and a slow link partner
    for (int p = 0; p < 6; p++) begin
      credit_delay[p] = 24;
      tx_ready_pct[p] = 60;
    end
    for (int n = 0; n < 60; n++) begin
      case ($urandom_range(0, 4))
        0: send(0, memory_read(0, window_address(1 + n % 2, 0, 64 * n), 1, $urandom_range(0, 1)));
        1: send(0, completion(0, drive_id(1 + n % 2), 4, $urandom_range(0, 1)));
        default: send(0, memory_write(0, window_address(1 + n % 2, 1, 64 * n), 1 + $urandom_range(0, 15),
                                      $urandom_range(0, 1)));
      endcase
      for (int d = 1; d < 3; d++)
        case ($urandom_range(0, 4))
          0: send(d, memory_read(d, host_address(0, 64 * n), 1, $urandom_range(0, 1)));
          1: send(d, completion(d, HOST_ID, 1 + $urandom_range(0, 15), $urandom_range(0, 1)));
          2: send(d, memory_write(d, window_address(peer_of(d), 0, 64 * n), 8, $urandom_range(0, 1)));
          default: send(d, memory_write(d, host_address(1, 64 * n), 1 + $urandom_range(0, 31), $urandom_range(0, 1)));
        endcase
    end
    finish_traffic(3000, "mixed classes");

    // held heads of every egress, from a fresh core whose egresses have no posted credits
    for (int p = 0; p < 6; p++) begin
      credit_delay[p] = 2;
      tx_ready_pct[p] = 100;
      set_partner_credits(p, 0, 0, 12, 24, 24, 192);
    end
    reset_core(8);
    configure_switch();
    for (int p = 0; p < 6; p++)
      hold_credits(p, POSTED);
    for (int delay = 0; delay < 2; delay++) begin
      posted_fence(0, delay);
      posted_fence(1, delay);
    end
    for (int p = 0; p < 6; p++)
      release_credits(p, POSTED);
    wait_idle(400, "posted fences");
  endtask

  // One TLP of a class from port source to the egress that the permutation gives it
  function automatic tlp_item fence_tlp(int source, int klass, int step);
    int target;
    target = permute_target(source);
    case (klass)
      POSTED: begin
        if (switch_model::is_drive(target))
          return memory_write(source, window_address(target, 0, 64 * step), 4);
        return memory_write(source, host_address(0, 64 * step), 4);
      end
      NONPOSTED: begin
        if (switch_model::is_drive(target))
          return memory_read(source, window_address(target, 1, 64 * step), 1);
        return memory_read(source, host_address(1, 64 * step), 1);
      end
      default: return completion(source, switch_model::is_drive(target) ? drive_id(target) : HOST_ID, 4);
    endcase
  endfunction

  // Every egress gets a posted write W0, reads and completions, a second write W1 and a read and
  // a completion behind it, with one (second_chain) or two of each class between the writes, so
  // that the last read and completion sit on the other or on the same chain of their queue. Only
  // W0 gets a credit. The TLPs behind W1 then wait in their chains while the ones ahead leave, and
  // must still wait for W1 once they reach the head. The credit comes delay cycles late, so that
  // both parities of that wait are covered.
  task automatic posted_fence(bit second_chain, int delay);
    int order[$];
    tlp_item item;
    tlp_item fenced[$];
    if (second_chain)
      order = {POSTED, NONPOSTED, COMPLETION, POSTED, NONPOSTED, COMPLETION};
    else
      order = {POSTED, NONPOSTED, COMPLETION, NONPOSTED, COMPLETION, POSTED, NONPOSTED, COMPLETION};
    for (int p = 0; p < 6; p++)
      foreach (order[n]) begin
        item = fence_tlp(p, order[n], n);
        send(p, item);
        if (n >= order.size() - 2)
          fenced.push_back(item);
      end
    repeat (60) @(posedge core_clk);

    for (int p = 0; p < 6; p++)
      grant_credits(p, POSTED, 1, 1, cycle + delay);
    repeat (80) @(posedge core_clk);
    foreach (fenced[n])
      expect_held(fenced[n], "request or completion behind a posted write without credits");

    for (int p = 0; p < 6; p++)
      grant_credits(p, POSTED, 1, 1);
    wait_idle(300, "posted fence");
  endtask

  task automatic test_bankstress();
    real lowest;
    int port;
    gap_check_on = 1;
    for (int p = 0; p < 6; p++)
      set_partner_credits(p, 0, 0, 12, 24, 24, 192);
    start_core();
    configure_switch();

    // Fill the buffer while no egress may send, then release every egress in one cycle.
    start_generator(GEN_PAIRS, 17, 6'b111111);
    repeat (400) @(posedge core_clk);
    for (int p = 0; p < 6; p++)
      grant_credits(p, POSTED, 32, 255);
    measure_rate(50, 1200, 6'b111111, lowest, port);
    figure("bankstress_rate_pct", $floor(lowest * 10.0) / 10.0);
    figure("tx_gap_max_cycles", tx_gap_max);
    finish_traffic(3000, "bank stress");
  endtask

  function automatic real held_rate(int beats);
    real rate;
    rate = 3.25 * real'(beats) / (6.0 * real'((beats + 1) / 2));
    return rate > 1.0 ? 1.0 : rate;
  endfunction

  task automatic test_sizes();
    int sizes[4];
    real stated[4];
    real lowest;
    int port;
    gap_check_on = 1;
    sizes = '{1, 2, 3, 17};
    // 99% of min(1, 3.25 b / 6n): 3.25 cell writes and reads a cycle shared by six ports
    foreach (sizes[k])
      stated[k] = 99.0 * held_rate(sizes[k]);
    start_core();
    configure_switch();
    foreach (sizes[k]) begin
      start_generator(GEN_PERMUTE, sizes[k], 6'b111111);
      measure_rate(200, 600, 6'b111111, lowest, port);
      lowest = $floor(lowest * 10.0) / 10.0;
      figure($sformatf("rate_%0dbeat_pct", sizes[k]), lowest);
      if (lowest < stated[k])
        fail($sformatf("%0d-beat TLPs: port %0d at %0.1f%%, under the stated %0.1f%%", sizes[k], port, lowest,
                       stated[k]));
      finish_traffic(2000, $sformatf("%0d-beat streams", sizes[k]));
    end
  endtask

  // Stored TLPs leave back to back: the beats sent against the cycles from the first beat to the last
  task automatic burst_rate(int p, int tlps, output real rate);
    int first_beat;
    int beats;
    int span;
    int target;
    first_beat = tx_beats[p];
    target = tx_tlps[p] + tlps;
    span = 0;
    for (int k = 0; k < 2000 && tx_tlps[p] < target; k++) begin
      @(negedge core_clk);
      if (tx_beats[p] != first_beat)
        span++;
    end
    beats = tx_beats[p] - first_beat;
    rate = span == 0 ? 0.0 : $floor(1000.0 * real'(beats) / real'(span)) / 10.0;
    $display("INFO port %0d sent %0d beats in %0d cycles", p, beats, span);
  endtask

  task automatic test_smalltlp();
    int sizes[2];
    tlp_item item;
    int port;
    real rate;
    gap_check_on = 1;
    sizes = '{1, 2};
    set_partner_credits(1, 0, 0, 12, 24, 24, 192);
    start_core();
    configure_switch();
    hold_credits(1, POSTED);

    // 30 TLPs stored while the drive gives no posted credits, then credits for all of them at once
    foreach (sizes[k]) begin
      for (int n = 0; n < 30; n++) begin
        item = sized_tlp(0, 1, sizes[k], n);
        send(0, item);
      end
      repeat (120) @(posedge core_clk);
      if (item.rx_end_cycle < 0)
        fail($sformatf("%0d-beat TLPs were not all taken in while the egress had no credits", sizes[k]));
      grant_credits(1, POSTED, 30, 30 * (sizes[k] - 1));
      burst_rate(1, 30, rate);
      figure($sformatf("stored_back_to_back_%0dbeat_pct", sizes[k]), rate);
      if (rate < 99.0)
        fail($sformatf("stored back-to-back %0d-beat TLPs of one class left at %0.1f%% of port rate", sizes[k], rate));
      wait_idle(200, "stored small TLPs");
    end

    // Streams from one host to one drive. One port alone is within every buffer budget, so the
    // back-to-back rule holds here too.
    release_credits(1, POSTED);
    grant_credits(1, POSTED, 24, 192);
    foreach (sizes[k]) begin
      start_generator(GEN_SINGLE, sizes[k], 6'b000001);
      measure_rate(150, 500, 6'b000010, rate, port);
      rate = $floor(rate * 10.0) / 10.0;
      figure($sformatf("back_to_back_%0dbeat_pct", sizes[k]), rate);
      if (rate < 99.0)
        fail($sformatf("back-to-back %0d-beat TLPs of one class at %0.1f%% of port rate", sizes[k], rate));
      finish_traffic(500, "back-to-back small TLPs");
    end

    // Stored one-beat reads leave back to back on every egress. Each port sends three to each of
    // the two other ports of its virtual switch, and each egress then gets the credits for its six
    // reads alone.
    for (int p = 0; p < 6; p++)
      set_partner_credits(p, 24, 192, 0, 0, 24, 192);
    reset_core(8);
    configure_switch();
    for (int p = 0; p < 6; p++)
      hold_credits(p, NONPOSTED);
    for (int n = 0; n < 3; n++)
      for (int p = 0; p < 6; p++)
        for (int target = 0; target < 6; target++)
          if (target != p && model.host_of(target) == model.host_of(p))
            send(p, switch_model::is_drive(target) ? memory_read(p, window_address(target, n[0], 64 * n), 1)
                                                   : memory_read(p, host_address(n[0], 64 * n), 1));
    repeat (80) @(posedge core_clk);
    for (int p = 0; p < 6; p++) begin
      grant_credits(p, NONPOSTED, 6, 0);
      burst_rate(p, 6, rate);
      if (rate < 99.0)
        fail($sformatf("stored back-to-back 1-beat reads left port %0d at %0.1f%% of port rate", p, rate));
    end
    for (int p = 0; p < 6; p++)
      release_credits(p, NONPOSTED);
    wait_idle(200, "stored reads");
  endtask

  task automatic test_npblock();
    tlp_item reads[$];
    tlp_item writes[$];
    tlp_item completions[$];
    tlp_item item;
    set_partner_credits(1, 24, 192, 1, 1, 24, 192);
    start_core();
    configure_switch();
    hold_credits(1, NONPOSTED);

    for (int n = 0; n < 8; n++) begin
      item = memory_read(0, window_address(1, 0, 64 * n), 1);
      reads.push_back(item);
      send(0, item);
    end
    repeat (60) @(posedge core_clk);
    for (int n = 0; n < 10; n++) begin
      item = memory_write(0, window_address(n < 7 ? 1 : 2, n[0], 512 * n), n % 3 == 2 ? 4 : 64);
      writes.push_back(item);
      send(0, item);
      item = completion(1, HOST_ID, 64);
      completions.push_back(item);
      send(1, item);
    end
    foreach (writes[n])
      wait_delivered(writes[n], 400, "posted write behind blocked reads");
    foreach (completions[n])
      wait_delivered(completions[n], 400, "completion while reads are blocked");
    for (int n = 1; n < reads.size(); n++)
      expect_held(reads[n], "read without non-posted credits");
    if (!reads[0].delivered)
      fail("the read covered by the one non-posted credit did not leave");

    // The drive returns non-posted credits only after it has the posted writes.
    release_credits(1, NONPOSTED);
    grant_credits(1, NONPOSTED, 12, 24);
    foreach (reads[n])
      wait_delivered(reads[n], 400, "read after credits return");
    finish_traffic(1000, "non-posted block");

    // admission queues of every ingress, then the pools and the shared room they leave
    for (int round = 0; round < 4; round++) begin
      queue_behind_read(0, round);
      queue_behind_read(3, round);
    end
    wait_credits_home(200);
    shared_room_whole(3);
    shared_room_whole(0);
  endtask

  // Sizes in cells of the posted writes behind the held read, one round a row (0 ends a row).
  // Each place of an admission queue takes a TLP of another size than the place held before.
  localparam int QUEUE_ROUNDS[4][5] = '{'{1, 0, 0, 0, 0}, '{1, 1, 1, 1, 2}, '{1, 1, 1, 1, 0}, '{2, 1, 1, 1, 0}};

  // The three ports of the virtual switch of host hold a read at the front of their admission
  // queues, with their non-posted pools at zero, and queue posted writes behind it. The other
  // host sets the pools, since it needs its own pool for the completions.
  task automatic queue_behind_read(int host, int round);
    int ports[3];
    int setter;
    if (host == 0)
      ports = '{0, 1, 2};
    else
      ports = '{3, 4, 5};
    setter = 3 - host;
    foreach (ports[n])
      config_write(setter, setter, 12'h108 + 12'(4 * ports[n]), 32'h0000_1800);
    foreach (ports[n]) begin
      send(ports[n], fence_tlp(ports[n], NONPOSTED, round));
      for (int k = 0; k < 5 && QUEUE_ROUNDS[round][k] != 0; k++)
        send(ports[n], sized_tlp(ports[n], permute_target(ports[n]), 2 * QUEUE_ROUNDS[round][k], 8 * round + k));
    end
    repeat (40) @(posedge core_clk);
    foreach (ports[n])
      config_write(setter, setter, 12'h108 + 12'(4 * ports[n]), 32'h0000_1806);
    wait_idle(400, "TLPs behind a held read");
  endtask

  // The pools may hold 64 x NUM_BANKS - 53 cells together, which leaves room for one posted TLP of
  // 17 cells however many cells the queue tails hold. With every other pool at zero, completion
  // pools of that size must therefore let a 17-cell posted write in whole. A cell still counted
  // in a pool or in the shared use after the traffic above, or one counted too few, keeps it out.
  // The setter keeps one non-posted cell for its own completions.
  task automatic shared_room_whole(int setter);
    localparam int CELLS = 17;
    int bulk;
    int ports[3];
    tlp_item write;
    bulk = BUFFER_CELLS - 53 - 1;
    if (setter == 3)
      ports = '{0, 1, 2};
    else
      ports = '{3, 4, 5};
    for (int p = 0; p < 6; p++)
      if (p != ports[0] && p != ports[1] && p != ports[2])
        config_write(setter, setter, 12'h108 + 12'(4 * p), p == setter ? 32'h0000_0001 : 32'h0);
    foreach (ports[n])
      config_write(setter, setter, 12'h108 + 12'(4 * ports[n]), {16'h0, 8'(bulk / 3 + (n < bulk % 3)), 8'h00});
    wait_idle(100, "pools for the shared room");

    write = memory_write(1, window_address(2, 0, 0), 128);
    send(1, write);
    repeat (100) @(posedge core_clk);
    if (write.rx_end_cycle < 0)
      fail($sformatf("a %0d-cell posted write was refused with the pools at their greatest total (%0d beats in)",
                     CELLS, write.beats_in));
    wait_idle(200, "posted write into the shared room");
    for (int p = 0; p < 6; p++)
      config_write(setter, setter, 12'h108 + 12'(4 * p), 32'h0000_1806);
  endtask

  task automatic test_threshold();
    tlp_item first;
    tlp_item second;
    logic [31:0] value;
    int pool;
    set_partner_credits(1, 0, 0, 12, 24, 24, 192);
    start_core();
    configure_switch();

    // Alpha 1/4, and completion pools that leave 17 to 67 shared cells: a threshold below one
    // maximum-size TLP of 17 cells, which only the empty-queue rule admits.
    pool = (BUFFER_CELLS - 24 - 32) / 6 - 6;
    config_write(0, 0, 12'h104, 32'h0);
    config_read(0, 0, 12'h104, value);
    for (int p = 0; p < 6; p++)
      config_write(0, 0, 12'h108 + 12'(4 * p), {16'h0, 8'(pool), 8'd6});
    config_read(3, 3, 12'h108, value);
    wait_idle(100, "threshold set-up");

    first = memory_write(0, window_address(1, 0, 0), 128);
    second = memory_write(0, window_address(1, 0, 4096), 128);
    send(0, first);
    send(0, second);
    repeat (150) @(posedge core_clk);
    if (first.rx_end_cycle < 0)
      fail("a maximum-size posted TLP was not admitted into an empty queue");
    if (second.rx_end_cycle >= 0)
      fail($sformatf("a second maximum-size posted TLP was admitted above the threshold (%0d beats in)",
                     second.beats_in));
    $display("INFO second TLP waits at the ingress after %0d beats", second.beats_in);
    grant_credits(1, POSTED, 24, 192);
    wait_delivered(first, 200, "first maximum-size TLP");
    wait_delivered(second, 300, "second maximum-size TLP");

    start_generator(GEN_PERMUTE, 33, 6'b111111);
    repeat (600) @(posedge core_clk);
    figure("threshold_tlps", real'(tx_tlps[0] + tx_tlps[1] + tx_tlps[2] + tx_tlps[3] + tx_tlps[4] + tx_tlps[5]));
    finish_traffic(3000, "maximum-size TLPs at alpha 1/4");

    // Egresses 1 and 2 get no posted credits, so that admitted cells stay counted.
    set_partner_credits(1, 0, 0, 12, 24, 24, 192);
    set_partner_credits(2, 0, 0, 12, 24, 24, 192);
    reset_core(8);
    hold_credits(1, POSTED);
    hold_credits(2, POSTED);
    configure_switch();

    // alpha and the pools written above are back at their reset values
    config_read(3, 3, 12'h104, value);
    for (int p = 0; p < 6; p++)
      config_read(3, 3, 12'h108 + 12'(4 * p), value);
    threshold_pair(3, 30);
    threshold_pair(4, 24);
  endtask

  // The specification's rule for a posted TLP of n cells into a queue of length cells, alpha being
  // 2^(code - 2): len + n <= alpha x free or an empty queue, and in both cases n <= free.
  function automatic bit posted_fits(int length, int cells, int free, int alpha_code);
    if (cells > free)
      return 0;
    return length == 0 || 4 * (length + cells) <= (1 << alpha_code) * free;
  endfunction

  // Drives 1 and 2 start a maximum-size posted write to each other in the same cycle, into two
  // empty queues. The second request of the cycle is judged against the free shared cells less
  // the first one's, and with alpha above 1 only the n <= free term can refuse it.
  task automatic threshold_pair(int alpha_code, int free);
    localparam int CELLS = 17;
    localparam int QUEUE_TAILS = 18;
    tlp_item writes[2];
    int completion_cells;
    int admitted;
    int expected;
    string setting;

    setting = $sformatf("alpha code %0d, %0d free shared cells", alpha_code, free);
    if (!posted_fits(0, CELLS, free, alpha_code) || 4 * CELLS > (1 << alpha_code) * (free - CELLS))
      fail($sformatf("%s: the pair case needs one TLP to fit and the alpha term to take the second", setting));
    expected = posted_fits(0, CELLS, free - CELLS, alpha_code) ? 2 : 1;

    // The completion pools take all but the wanted number of free shared cells.
    completion_cells = BUFFER_CELLS - QUEUE_TAILS - 6 * 6 - free;
    config_write(0, 0, 12'h104, 32'(alpha_code));
    for (int p = 0; p < 6; p++)
      config_write(0, 0, 12'h108 + 12'(4 * p),
                   {16'h0, 8'(completion_cells / 6 + (p < completion_cells % 6)), 8'd6});
    wait_idle(100, "threshold pair set-up");
    wait_credits_home(200);

    writes[0] = memory_write(1, window_address(2, 0, 0), 128);
    writes[1] = memory_write(2, window_address(1, 0, 0), 128);
    send(1, writes[0]);
    send(2, writes[1]);
    repeat (150) @(posedge core_clk);

    // A TLP of more cells than the ingress FIFO holds comes in whole only once it is admitted.
    if (writes[0].rx_cycle != writes[1].rx_cycle)
      fail($sformatf("%s: the pair started at cycles %0d and %0d, not together", setting, writes[0].rx_cycle,
                     writes[1].rx_cycle));
    admitted = int'(writes[0].rx_end_cycle >= 0) + int'(writes[1].rx_end_cycle >= 0);
    if (admitted != expected)
      fail($sformatf("%s: %0d of two %0d-cell posted TLPs started in one cycle were admitted, expected %0d",
                     setting, admitted, CELLS, expected));
    $display("INFO %s: %0d of the pair admitted, beats in %0d and %0d", setting, admitted,
             writes[0].beats_in, writes[1].beats_in);
    foreach (writes[n])
      expect_held(writes[n], "posted TLP without posted credits");

    grant_credits(1, POSTED, 1, 32);
    grant_credits(2, POSTED, 1, 32);
    foreach (writes[n])
      wait_delivered(writes[n], 400, $sformatf("%s, posted TLP of the pair", setting));
    wait_credits_home(200);
  endtask

  task automatic send_routing_case(int port, tlp_item item, string note);
    item.note = note;
    send(port, item);
  endtask

  task automatic test_routing();
    logic [31:0] value;
    tlp_item item;
    int host;
    int first;
    int second;
    trace_on = 1;
    // Few credits and slow returns, so that every egress works at its credit limits
    for (int p = 0; p < 6; p++) begin
      set_partner_credits(p, 2, 16, 2, 2, 2, 16);
      credit_delay[p] = 40;
    end
    start_core();
    configure_switch();

    for (int k = 0; k < 2; k++) begin
      host = 3 * k;
      first = host + 1;
      second = host + 2;

      // host memory routing, window edges
      send(host, memory_write(host, 64'h8000_0000, 4));
      send(host, memory_write(host, 64'h80FF_FFF0, 4));
      send(host, memory_write(host, 64'h8100_0000, 4));
      send(host, memory_read(host, 64'h81FF_FFFC, 1));
      send(host, memory_write(host, 64'h10_0000_0000, 8));
      send(host, memory_read(host, 64'h10_0FFF_FFFC, 1));
      send(host, memory_write(host, 64'h10_1000_0000, 8));
      send(host, memory_read(host, 64'h10_1FFF_FFF0, 4));

      // host ID routing
      send(host, make_completion(HOST_ID, 16'h0200, 8'h11, 4, 0, 32'h5100 + host));
      send(host, make_completion(HOST_ID, 16'h0500, 8'h12, 0, 0, 0));
      send(host, message(host, TYPE_MSG_ID, 16'h0300));
      send(host, make_config(HOST_ID, 8'h20, 1, 0, 8'd2, 5'd0, 3'd0, 12'h000, 0));
      send(host, make_config(HOST_ID, 8'h21, 1, 1, 8'd4, 5'd0, 3'd0, 12'h010, 32'hFFFF_FFFF));

      // unmatched from the host
      send(host, memory_read(host, 64'h8200_0000, 1));
      send(host, memory_read(host, 64'h7FFF_FFFC, 1));
      send(host, memory_read(host, 64'h10_2000_0000, 1));
      send(host, make_config(HOST_ID, 8'h22, 1, 0, 8'd1, 5'(k == 0 ? 4 : 1), 3'd0, 12'h000, 0));
      send(host, make_config(HOST_ID, 8'h23, 1, 0, 8'd9, 5'd0, 3'd0, 12'h000, 0));
      send(host, make_io(HOST_ID, 8'h24, 0, 32'h1000, 0));
      send(host, make_completion(HOST_ID, 16'h0900, 8'h13, 1, 0, 32'h5200 + host));
      send(host, message(host, TYPE_MSG_ID, 16'h0800));
      send(host, memory_write(host, 64'h10_2000_0000, 2));
      send(host, message(host, TYPE_MSG_RC, 16'h0000));
      send(host, make_config(HOST_ID, 8'h25, 0, 0, 8'd0, 5'd0, 3'd1, 12'h000, 0));
      send(host, make_io(HOST_ID, 8'h26, 1, 32'h2000, 32'h1234_5678));
      send(host, atomic(host, 64'h8300_0000, 8));
      item = memory_read(host, 64'h8400_0000, 1);
      item.beats[0][23:18] = 6'b110111;
      item.beats[0][13:12] = 2'b11;
      send(host, item);

      // address-routed message and AtomicOps to the drives
      send(host, message(host, TYPE_MSG_ADDRESS, 16'h0000));
      item = make_memory(HOST_ID, 8'h27, 0, 64'h10_0000_3000, 1, 0, 0);
      item.beats[0][28:24] = TYPE_MSG_ADDRESS;
      item.beats[0][9:0] = 10'd0;
      send(host, item);
      send(host, atomic(host, 64'h8000_1000, 2));
      send(host, atomic(host, 64'h10_1000_2000, 4));

      // drives: peer, up to the host, and configuration requests
      send(first, memory_write(first, 64'h8100_0040, 4));
      send(first, memory_write(first, 64'h8000_0040, 4));
      send(first, memory_read(first, 64'h10_1000_0100, 2));
      send(first, completion(first, 16'h0300, 4));
      send(first, completion(first, HOST_ID, 4));
      send(first, message(first, TYPE_MSG_ID, 16'h0400));
      send(first, message(first, TYPE_MSG_RC, 16'h0000));
      send(first, make_config(drive_id(first), 8'h30, 0, 0, 8'd0, 5'd0, 3'd0, 12'h000, 0));
      send(first, message(first, TYPE_MSG_RC, 16'h0000, 4));
      send(first, make_io(drive_id(first), 8'h32, 0, 32'h3000, 0));
      send(second, memory_write(second, 64'h10_0000_0080, 16));
      send(second, memory_read(second, host_address(1, 4096), 16));
      send(second, completion(second, 16'h0200, 8));
      send(second, make_config(drive_id(second), 8'h31, 1, 1, 8'd2, 5'd0, 3'd0, 12'h004, 32'h6));
    end
    wait_idle(1000, "routing cases");

    // More drops and unsupported requests than the host was given credits for
    for (int n = 0; n < 40; n++) begin
      send(0, memory_write(0, 64'h9000_0000 + 64'(16 * n), 2));
      send(0, message(0, TYPE_MSG_ID, 16'h0700));
      send(3, make_completion(HOST_ID, 16'h0700, 8'(n), 0, 0, 0));
      if (n < 12)
        send(3, memory_read(3, 64'h0000_1000 + 64'(64 * n), 1));
    end
    wait_idle(2000, "drops");

    // Configuration from both hosts during traffic. The hosts' partners widen their credits so that
    // the configuration completions do not queue behind a long completion backlog.
    for (int c = 0; c < 3; c++) begin
      grant_credits(0, c, 20, 200);
      grant_credits(3, c, 20, 200);
    end
    start_generator(GEN_BACKGROUND, 0, 6'b111111);
    for (int n = 0; n < 6; n++)
      rx_gap_pct[n] = 40;
    fork
      begin
        config_read(0, 0, 12'h008, value);
        item = make_config(HOST_ID, 8'hF0, 1, 1, 8'd1, 5'd2, 3'd0, 12'h004, 32'h0000_0006);
        item.beats[0][35:32] = 4'b0001;
        send(0, item);
        wait_delivered(item, 400, "configuration write with one byte enabled");
        item = make_config(HOST_ID, 8'hF1, 1, 1, 8'd1, 5'd2, 3'd0, 12'h004, 32'h0);
        item.beats[0][35:32] = 4'b0010;
        send(0, item);
        wait_delivered(item, 400, "configuration write with one byte enabled");
        config_read(0, 2, 12'h004, value);
        config_read(0, 1, 12'h00C, value);
        config_read(0, 2, 12'h018, value);
        config_write(0, 1, 12'h004, 32'h0000_0002);
        config_read(0, 1, 12'h004, value);
        config_read(0, 0, 12'h120, value);
        config_read(0, 0, 12'h12C, value);
        config_read(0, 2, 12'h024, value);
      end
      begin
        config_read(3, 3, 12'h000, value);
        config_read(3, 4, 12'h020, value);
        config_read(3, 5, 12'h02C, value);
        config_write(3, 5, 12'h004, 32'h0000_0004);
        config_read(3, 5, 12'h004, value);
        config_read(3, 3, 12'h12C, value);
        config_read(3, 3, 12'h120, value);
        config_read(3, 3, 12'h100, value);
      end
    join
    finish_traffic(2000, "configuration during traffic");
    for (int n = 0; n < 6; n++)
      rx_gap_pct[n] = 0;

    // Drive 1 moves to host 3, whose drive 4 has the same window: the lower port wins.
    config_write(0, 0, 12'h100, 32'h0000_000D);
    send(3, memory_write(3, 64'h8000_0010, 4));
    send(0, memory_write(0, 64'h8000_0020, 4));
    send(1, memory_write(1, host_address(0, 128), 4));
    send(1, completion(1, HOST_ID, 2));
    send(2, memory_write(2, 64'h8000_0030, 4));
    wait_idle(400, "ownership change");
    config_read(3, 1, 12'h018, value);
    config_read(0, 1, 12'h018, value);
    config_write(3, 3, 12'h100, 32'h0000_000C);
    send(0, memory_write(0, 64'h8000_0040, 4));
    wait_idle(400, "ownership restored");

    config_read(0, 0, 12'h120, value);
    config_read(0, 0, 12'h12C, value);

    // A TLP behind a window write on the same rx is decoded with the new window.
    send(0, make_config(HOST_ID, 8'hE0, 1, 1, 8'd1, 5'd2, 3'd0, 12'h020, 32'h82F0_8200));
    send(0, memory_write(0, 64'h8200_0100, 4));
    send(0, memory_write(0, 64'h8100_0100, 4));
    send(0, make_config(HOST_ID, 8'hE1, 1, 1, 8'd1, 5'd2, 3'd0, 12'h020, 32'h81F0_8100));
    send(0, memory_write(0, 64'h8100_0200, 4));
    wait_idle(400, "window write");
    config_read(3, 3, 12'h120, value);

    routing_window_edges();

    // The trace must hold every release.
    wait_credits_home(200);
    for (int p = 0; p < 6; p++)
      $display("INFO port %0d drops expected %0d", p, model.drops[p]);
  endtask

  // Window edges. Every drive gets windows whose base is odd and whose limit is even in 1 MB
  // units, so that an address one unit outside a window differs from its edge in bit 20 alone and
  // each compare is decided by the carry from its lowest bit. The four ownerships put every drive
  // in the virtual switch of every other port once.
  localparam logic [43:0] EDGE_PREFETCH_BASE = 44'h3_0001;
  localparam logic [11:0] EDGE_MEMORY_BASE = 12'h901;
  localparam int EDGE_SPAN = 17;                    // limit less base, 1 MB units
  localparam int EDGE_STEP = 32;                    // between the windows of two drives

  task automatic routing_window_edges();
    int drives[4];
    logic [3:0] owners[4];
    logic [43:0] base;
    logic [43:0] limit;
    logic [11:0] low;
    drives = '{1, 2, 4, 5};
    owners = '{4'hC, 4'h3, 4'h5, 4'h6};
    for (int p = 0; p < 6; p++)
      credit_delay[p] = 2;
    foreach (drives[j]) begin
      base = EDGE_PREFETCH_BASE + 44'(EDGE_STEP * j);
      limit = base + 44'(EDGE_SPAN);
      low = EDGE_MEMORY_BASE + 12'(EDGE_STEP * j);
      config_write(model.host_of(drives[j]), drives[j], 12'h020, {low + 12'(EDGE_SPAN), 4'h0, low, 4'h0});
      config_write(model.host_of(drives[j]), drives[j], 12'h024, {limit[11:0], 4'h1, base[11:0], 4'h1});
      config_write(model.host_of(drives[j]), drives[j], 12'h028, base[43:12]);
      config_write(model.host_of(drives[j]), drives[j], 12'h02C, limit[43:12]);
    end

    foreach (owners[n]) begin
      config_write(0, 0, 12'h100, 32'(owners[n]));
      for (int p = 0; p < 6; p++)
        foreach (drives[j])
          if (drives[j] != p && model.host_of(drives[j]) == model.host_of(p))
            send_window_edges(p, j);
      wait_idle(2000, "window edges");
    end
    config_write(0, 0, 12'h100, 32'h0000_000C);
  endtask

  // Both sides of both edges of the prefetchable window (64-bit addresses) and of the memory
  // window (32-bit addresses) of drive number index
  function automatic void send_window_edges(int port, int index);
    logic [43:0] base;
    logic [43:0] limit;
    logic [11:0] low;
    logic [11:0] high;
    base = EDGE_PREFETCH_BASE + 44'(EDGE_STEP * index);
    limit = base + 44'(EDGE_SPAN);
    low = EDGE_MEMORY_BASE + 12'(EDGE_STEP * index);
    high = low + 12'(EDGE_SPAN);
    send(port, memory_write(port, {base - 44'd1, 20'hFFFFC}, 1));
    send(port, memory_write(port, {base, 20'h00000}, 1));
    send(port, memory_write(port, {limit, 20'hFFFFC}, 1));
    send(port, memory_write(port, {limit + 44'd1, 20'h00000}, 1));
    send(port, memory_write(port, {32'h0, low - 12'd1, 20'hFFFFC}, 1));
    send(port, memory_write(port, {32'h0, low, 20'h00000}, 1));
    send(port, memory_write(port, {32'h0, high, 20'hFFFFC}, 1));
    send(port, memory_write(port, {32'h0, high + 12'd1, 20'h00000}, 1));
  endfunction

  task automatic test_reset();
    logic [31:0] value;
    tlp_item first_read;
    tlp_item first_write;
    tlp_item writes[4];
    start_core();
    configure_switch();
    draw_state = WORKLOAD_DRAW;
    start_generator(GEN_WORKLOAD, 17, 6'b111111);
    repeat (300) @(posedge core_clk);

    // Reset in mid-traffic. Credits and a request from each host come in the first cycle out of reset.
    credit_start_delay = 0;
    assert_reset();
    first_read = make_config(HOST_ID, 8'hC0, 0, 0, 8'd0, 5'd0, 3'd0, 12'h018, 0);
    first_write = make_config(HOST_ID, 8'hC0, 0, 1, 8'd0, 5'd0, 3'd0, 12'h004, 32'h2);
    send(0, first_read);
    send(3, first_write);
    repeat (12) @(posedge core_clk);
    release_reset();
    figure("reset_release_cycles", real'(port_up_cycle[0] - reset_release_cycle));
    wait_delivered(first_read, 200, "request in the first cycle after reset");
    wait_delivered(first_write, 200, "request in the first cycle after reset");
    if (first_read.rx_cycle != port_up_cycle[0] || first_write.rx_cycle != port_up_cycle[3])
      fail($sformatf("first requests taken at cycles %0d and %0d, ports out of reset at %0d",
                     first_read.rx_cycle, first_write.rx_cycle, port_up_cycle[0]));
    wait_idle(200, "first requests after reset");
    config_tag[0] = 8'hC1;
    config_tag[3] = 8'hC1;
    configure_switch();
    start_generator(GEN_WORKLOAD, 17, 6'b111111);
    repeat (400) @(posedge core_clk);
    finish_traffic(3000, "traffic after reset");

    // The shortest reset while idle: configuration returns to its reset values, and credits offered
    // during reset are lost. Port 1 then has two posted credits, and exactly two writes may leave.
    credit_start_delay = 4;
    credits_in_reset = 1;
    set_partner_credits(1, 2, 16, 12, 24, 24, 192);
    reset_core(2);
    credits_in_reset = 0;
    config_read(0, 1, 12'h018, value);
    config_read(3, 3, 12'h104, value);
    configure_switch();
    hold_credits(1, POSTED);
    for (int n = 0; n < 4; n++) begin
      writes[n] = memory_write(0, window_address(1, 0, 64 * n), 4);
      send(0, writes[n]);
    end
    repeat (80) @(posedge core_clk);
    if (!writes[0].delivered || !writes[1].delivered)
      fail("posted writes covered by credits did not leave after reset");
    expect_held(writes[2], "posted write beyond the credits given after reset");
    release_credits(1, POSTED);
    grant_credits(1, POSTED, 22, 176);
    wait_idle(200, "writes after credits return");
    start_generator(GEN_PAIRS, 3, 6'b111111);
    repeat (200) @(posedge core_clk);
    finish_traffic(2000, "traffic after the second reset");
  endtask

  task automatic test_passthru();
    start_core();
    repeat (1500) @(posedge core_clk);
    reset_core(4);
    repeat (1500) @(posedge core_clk);
    if (cycle < passthru_valid_from + 1000)
      fail("pass-through checked for too few cycles");
  endtask

  // HAND-OFF
  // With every drive in host 0's virtual switch, drives 1, 4 and 5 start posted writes of 9 to 33
  // beats to drive 2 in one cycle, so that first cells of two ingresses can name the same unwritten
  // cell of the third in the posted queue of egress 2. Then host 0's configuration reads meet
  // completions of drives 1 and 2 in host 0's completion queue. Each seed is a round from reset.
  // The completion rounds are not judged on rate, because the completion credits that the pools
  // advertise at rx keep the drives below it.
  localparam int HANDOFF_POSTED_SEEDS[2] = '{1, 2};
  localparam int HANDOFF_COMPLETION_SEEDS[2] = '{4, 5};
  localparam int HANDOFF_WRITES = 10;
  localparam int HANDOFF_READS = 40;
  localparam logic [11:0] HANDOFF_READ_OFFSETS[4] = '{12'h000, 12'h008, 12'h018, 12'h020};

  task automatic handoff_round(int round);
    if (round == 0)
      start_core();
    else
      reset_core(8);
    configure_switch();
  endtask

  task automatic handoff_posted(int round, int seed);
    int drives[3];
    string what;
    real rate;
    int port;
    drives = '{1, 4, 5};
    what = $sformatf("posted writes to drive 2, seed %0d", seed);
    handoff_round(round);
    config_write(0, 0, 12'h100, 32'h0);
    draw_state = seed;
    for (int n = 0; n < HANDOFF_WRITES; n++)
      foreach (drives[k])
        send(drives[k], sized_tlp(drives[k], 2, draw(9, 33), n));
    $display("INFO %s start at cycle %0d", what, cycle);
    measure_rate(60, 400, 6'b000100, rate, port);
    rate = $floor(rate * 10.0) / 10.0;
    figure($sformatf("handoff_rate_seed%0d_pct", seed), rate);
    if (rate < 99.0)
      fail($sformatf("%s: egress 2 at %0.1f%% of port rate while three ingresses feed it, under 99%%", what, rate));
    wait_idle(1200, what);
  endtask

  task automatic handoff_completions(int round, int seed);
    tlp_item item;
    string what;
    int beats;
    what = $sformatf("configuration reads and completions to host 0, seed %0d", seed);
    handoff_round(round);
    draw_state = seed;
    for (int n = 0; n < HANDOFF_READS; n++) begin
      item = make_config(HOST_ID, config_tag[0], 0, 0, 8'd0, 5'd0, 3'd0, HANDOFF_READ_OFFSETS[n % 4], 0);
      config_tag[0] = config_tag[0] == 8'hFF ? 8'hC0 : config_tag[0] + 8'h01;
      send(0, item);
      for (int d = 1; d < 3; d++) begin
        beats = draw(1, 9);
        send(d, completion(d, HOST_ID, beats == 1 ? 0 : 4 * (beats - 1)));
      end
    end
    $display("INFO %s start at cycle %0d", what, cycle);
    wait_idle(1200, what);
  endtask

  task automatic test_handoff();
    stall_check_on = 1;
    foreach (HANDOFF_POSTED_SEEDS[k])
      handoff_posted(k, HANDOFF_POSTED_SEEDS[k]);
    foreach (HANDOFF_COMPLETION_SEEDS[k])
      handoff_completions($size(HANDOFF_POSTED_SEEDS) + k, HANDOFF_COMPLETION_SEEDS[k]);
    wait_credits_home(200);
  endtask

  // IN-CLASS ORDER
  // Every port sends 1- to 5-beat posted TLPs to the two other ports of its virtual switch at one
  // beat per cycle. After a reset, completions of one requester ID and tag per ingress and egress
  // join them while every link partner takes tx beats at 80%. Both parts draw their traffic, and
  // the second its tx_ready as well, from seeds of their own, so that they run alike in every
  // simulator.
  localparam int INORDER_POSTED_SEED = 8;
  localparam int INORDER_MIXED_SEED = 73;
  localparam int INORDER_CYCLES = 1500;

  task automatic test_inorder();
    stall_check_on = 1;
    start_core();
    configure_switch();
    draw_state = INORDER_POSTED_SEED;
    start_generator(GEN_SHORT, 0, 6'b111111);
    repeat (INORDER_CYCLES) @(posedge core_clk);
    finish_traffic(1000, "short posted TLPs");

    reset_core(8);
    configure_switch();
    draw_state = INORDER_MIXED_SEED;
    short_completions = 1;
    ready_by_draw = 1;
    for (int p = 0; p < 6; p++)
      tx_ready_pct[p] = 80;
    start_generator(GEN_SHORT, 0, 6'b111111);
    repeat (INORDER_CYCLES) @(posedge core_clk);
    finish_traffic(1000, "short posted TLPs and completions");
  endtask

  // BANK COUNTS
  // Every size from 1 to 33 beats on all six ports, each ingress feeding one egress. Each size
  // that misses the rate target or the gap bound gives one error, and the error limit is raised so
  // that every size is still measured at a bank count that misses most of them.
  task automatic test_banks();
    real lowest;
    real target;
    int port;
    error_limit = 100;
    start_core();
    configure_switch();
    for (int beats = 1; beats <= 33; beats++) begin
      case_note = $sformatf("%0d banks, %0d-beat TLPs", NUM_BANKS, beats);
      tx_gap_whole_rx_max = 0;
      target = $floor(990.0 * held_rate(beats)) / 10.0;
      start_generator(GEN_PERMUTE, beats, 6'b111111);
      measure_rate(200, 800, 6'b111111, lowest, port);
      lowest = $floor(lowest * 10.0) / 10.0;
      if (lowest < target)
        fail($sformatf("port %0d at %0.1f%% of port rate, %0.1f points under the target of %0.1f%%", port, lowest,
                       target - lowest, target));
      finish_traffic(2000, $sformatf("%0d-beat streams", beats));
      if (tx_gap_whole_rx_max > TX_GAP_BOUND)
        fail($sformatf("port %0d tx idle for %0d cycles inside a TLP whose rx had no gap, over the bound of %0d",
                       tx_gap_whole_rx_port, tx_gap_whole_rx_max, TX_GAP_BOUND));
      figure($sformatf("banks_rate_%0dbeat_pct", beats), lowest);
      figure($sformatf("banks_gap_%0dbeat_cycles", beats), tx_gap_whole_rx_max);
    end
    case_note = "";
  endtask

  // SUSTAINED MIXES
  // The workload and the write-heavy mix for each draw of addresses and fields. Every case starts
  // from a fresh bench and a core reset, so that it runs as the workload run does, and every case
  // is measured, so the error limit is raised.
  task automatic test_mixes();
    generator_t mixes[2];
    string names[2];
    int draws[$];
    real floor_pct;
    real lowest;
    int port;
    mixes = '{GEN_WORKLOAD, GEN_WRITES};
    names = '{"workload", "writes"};
    if ($test$plusargs("draw="))
      draws.push_back(traffic_draw(0));
    else
      foreach (MIX_DRAWS[k])
        draws.push_back(traffic_draw(MIX_DRAWS[k]));
    floor_pct = NUM_BANKS == 7 ? SEVEN_BANK_FLOOR_PCT : FULL_RATE_PCT;
    foreach (mixes[m])
      foreach (draws[d]) begin
        if (m + d > 0)
          restart_bench(case_note);
        error_limit = 100;
        start_core();
        configure_switch();
        case_note = $sformatf("%0d banks, %s mix, draw %0d", NUM_BANKS, names[m], draws[d]);
        tx_gap_whole_rx_max = 0;
        draw_state = draws[d];
        start_generator(mixes[m], 17, 6'b111111);
        repeat (WARMUP_CYCLES) @(posedge core_clk);
        measure_rate(0, RATE_WINDOW_CYCLES, 6'b111111, lowest, port);
        finish_traffic(3000, case_note);
        $display("INFO %s: lowest egress port %0d at %0.2f%%, longest gap inside a TLP %0d cycles", case_note, port,
                 lowest, tx_gap_whole_rx_max);
        if (lowest < floor_pct)
          fail($sformatf("port %0d at %0.2f%% of port rate, under the floor of %0.1f%%", port, lowest, floor_pct));
        if (tx_gap_whole_rx_max > TX_GAP_BOUND)
          fail($sformatf("port %0d tx idle for %0d cycles inside a TLP whose rx had no gap, over the bound of %0d",
                         tx_gap_whole_rx_port, tx_gap_whole_rx_max, TX_GAP_BOUND));
        figure($sformatf("mixes_%s_draw%0d_rate_pct", names[m], draws[d]), $floor(lowest * 10.0) / 10.0);
        figure($sformatf("mixes_%s_draw%0d_gap_cycles", names[m], draws[d]), tx_gap_whole_rx_max);
      end
    case_note = "";
  endtask

  // SCAN GROUPS AT THE PINS
  // Shift groups of the registers behind each output, as the scan chain report lists them.
  // Pass-through exit slices: pt_e_out slices 0 to 3, then pt_w_out slices 0 to 3.
  localparam int PASSTHRU_EXIT_GROUP[8] = '{3, 1, 2, 3, 2, 3, 1, 0};
  localparam int TX_GROUP[6] = '{1, 1, 2, 3, 0, 0};           // tx_valid, tx_sop, tx_eop
  localparam int TX_DATA_GROUP[6] = '{1, 1, 2, 3, 2, 3};
  localparam int INGRESS_GROUP[6] = '{0, 2, 2, 1, 3, 3};      // rx_ready and rel_*

  logic [511:0] shift_passthru;
  logic [3:0]   shift_tx_control[6];
  beat_t        shift_tx_data[6];
  logic [15:0]  shift_ingress[6];
  int           shift_tx_rises[6];

  function automatic void shift_snapshot();
    shift_passthru = {pt_w_out, pt_e_out};
    for (int p = 0; p < 6; p++) begin
      shift_tx_control[p] = {tx_valid[p], tx_sop[p], tx_eop[p], 1'b0};
      shift_tx_data[p] = tx_data[p];
      shift_ingress[p] = {rx_ready[p], rel_valid[p], rel_class[p], rel_hdr[p], rel_data[p]};
    end
  endfunction

  function automatic void shift_drive_inputs();
    scan_in = 16'($urandom());
    for (int k = 0; k < 8; k++) begin
      pt_w_in[32 * k +: 32] = $urandom();
      pt_e_in[32 * k +: 32] = $urandom();
    end
  endfunction

  // An output that moves on a shift edge of another group has a register clocked out of turn.
  function automatic void shift_moved(string what, int group, int edge_index, int burst, bit moved);
    if (moved && edge_index % 4 != group)
      fail($sformatf("%s changed on edge %0d of shift burst %0d, its group %0d shifts on edges 4k+%0d",
                     what, edge_index, burst, group, group));
  endfunction

  // Edge n of a burst is the n-th test-clock edge after scan_en rose, counted from 0.
  task automatic shift_burst(int edges, int burst, int credit_edge);
    logic [511:0] passthru;
    bit moved;
    test_period_ns = SHIFT_PERIOD_NS;
    shift_snapshot();
    test_clock_on = 1;
    for (int n = 0; n < edges; n++) begin
      @(negedge test_clk);
      passthru = {pt_w_out, pt_e_out};
      for (int s = 0; s < 8; s++) begin
        moved = passthru[64 * s +: 64] !== shift_passthru[64 * s +: 64];
        shift_moved($sformatf("%s slice %0d", s < 4 ? "pt_e_out" : "pt_w_out", s % 4), PASSTHRU_EXIT_GROUP[s], n,
                    burst, moved);
        if (!moved && n >= 4 && n % 4 == PASSTHRU_EXIT_GROUP[s])
          fail($sformatf("%s slice %0d kept its value on edge %0d of shift burst %0d", s < 4 ? "pt_e_out" : "pt_w_out",
                         s % 4, n, burst));
      end
      for (int p = 0; p < 6; p++) begin
        if (tx_valid[p] === 1'b1 && shift_tx_control[p][3] === 1'b0)
          shift_tx_rises[p]++;
        shift_moved($sformatf("port %0d tx_valid, sop or eop", p), TX_GROUP[p], n, burst,
                    {tx_valid[p], tx_sop[p], tx_eop[p], 1'b0} !== shift_tx_control[p]);
        shift_moved($sformatf("port %0d tx_data", p), TX_DATA_GROUP[p], n, burst, tx_data[p] !== shift_tx_data[p]);
        shift_moved($sformatf("port %0d rx_ready or rel", p), INGRESS_GROUP[p], n, burst,
                    {rx_ready[p], rel_valid[p], rel_class[p], rel_hdr[p], rel_data[p]} !== shift_ingress[p]);
      end
      shift_snapshot();
      if (n > 0 && $isunknown({scan_out, pt_e_out, pt_w_out}))
        fail($sformatf("outputs unknown in shift after %0d test clocks", n));
      for (int p = 0; p < 6; p++)
        if (n > 0 && $isunknown({rx_ready[p], tx_valid[p], tx_sop[p], tx_eop[p], rel_valid[p]}))
          fail($sformatf("port %0d control outputs unknown in shift after %0d test clocks", p, n));

      // One posted credit on every port, held over one group period so that each egress samples it once
      for (int p = 0; p < 6; p++) begin
        cr_valid[p] = n >= credit_edge - 1 && n < credit_edge + 3;
        cr_class[p] = 2'd0;
        cr_hdr[p] = 4'd1;
        cr_data[p] = 8'd1;
      end
      shift_drive_inputs();
    end
    test_clock_on = 0;
  endtask

  // In capture every register takes every edge, so the pass-through moves its data two edges on.
  task automatic capture_burst(int edges);
    logic [255:0] west_in[$];
    logic [255:0] east_in[$];
    test_period_ns = 10.0;
    west_in.push_back(pt_w_in);
    east_in.push_back(pt_e_in);
    test_clock_on = 1;
    for (int n = 0; n < edges; n++) begin
      @(negedge test_clk);
      if (n > 0 && (pt_e_out !== west_in[n - 1] || pt_w_out !== east_in[n - 1]))
        fail($sformatf("pass-through in capture edge %0d: pt_e_out %064h, expected %064h", n, pt_e_out,
                       west_in[n - 1]));
      shift_drive_inputs();
      west_in.push_back(pt_w_in);
      east_in.push_back(pt_e_in);
    end
    test_clock_on = 0;
  endtask

  // Each egress holds a two-beat posted write that waits for credits. Its credit comes in shift,
  // so that the write leaves on the edges of that egress's own group.
  task automatic test_shift();
    for (int p = 0; p < 6; p++)
      set_partner_credits(p, 0, 0, 12, 24, 24, 192);
    start_core();
    configure_switch();
    for (int p = 0; p < 6; p++) begin
      if (switch_model::is_drive(permute_target(p)))
        send(p, memory_write(p, window_address(permute_target(p), 0, 64 * p), 4));
      else
        send(p, memory_write(p, host_address(0, 64 * p), 4));
    end
    repeat (60) @(posedge core_clk);

    // Scan shift runs on the test clock alone; the functional clock stops low.
    bench_live = 0;
    core_clock_on = 0;
    for (int p = 0; p < 6; p++) begin
      rx_valid[p] = 1'b0;
      cr_valid[p] = 1'b0;
      tx_ready[p] = 1'b1;
      shift_tx_rises[p] = 0;
    end
    #(period_ns * 2);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #12.0;
    shift_burst(402, 0, 41);
    for (int p = 0; p < 6; p++)
      if (shift_tx_rises[p] == 0)
        fail($sformatf("port %0d tx_valid never rose in shift", p));

    // Capture, then shift again: the phase counter starts over at group 0.
    #12.0;
    scan_en = 1'b0;
    #12.0;
    capture_burst(8);
    #12.0;
    scan_en = 1'b1;
    #12.0;
    shift_burst(40, 1, 1000);
    figure("shift_cycles", 442);
  endtask

  // REVIEW CASES
  // Each case starts from reset, so that its queues are fresh, and names its review row in every
  // error it reports.
  task automatic review_restart(string row);
    case_note = "";
    reset_core(8);
    configure_switch();
    wait_idle(200, "review set-up");
    case_note = row;
    $display("INFO review case %s starts at cycle %0d", row, cycle);
  endtask

  task automatic review_finish(int limit);
    wait_idle(limit, "review case");
    for (int p = 0; p < 6; p++)
      rx_pause_at[p] = -1;
    case_note = "";
  endtask

  // The completion pools take all but the wanted free shared cells, as in the threshold run.
  task automatic review_shared_room(int alpha_code, int free);
    int completion_cells;
    completion_cells = BUFFER_CELLS - 18 - 6 * 6 - free;
    config_write(0, 0, 12'h104, 32'(alpha_code));
    for (int p = 0; p < 6; p++)
      config_write(0, 0, 12'h108 + 12'(4 * p), {16'h0, 8'(completion_cells / 6 + (p < completion_cells % 6)), 8'd6});
    wait_idle(100, "review pools");
  endtask

  // RC-2: the second cell of a fresh queue writes its own entry by hand-off. Host 0 stops after
  // the first cell of a 3-cell write X to drive 1, drive 2 sends a 1-cell message Y to drive 1,
  // whose predecessor is X's unwritten second cell, and then X's second cell is written with Y's
  // entry in the cycle that announces it.
  task automatic review_chain_new();
    tlp_item first;
    tlp_item second;
    for (int p = 0; p < 6; p++)
      set_partner_credits(p, 24, 192, 12, 24, 24, 192);
    set_partner_credits(1, 0, 0, 12, 24, 24, 192);
    review_restart("RC-2");
    first = memory_write(0, window_address(1, 0, 0), 16);
    second = message(2, TYPE_MSG_ID, drive_id(1));
    rx_pause_at[0] = 2;
    send(0, first);
    while (first.beats_in < 2)
      @(posedge core_clk);
    repeat (6) @(posedge core_clk);
    send(2, second);
    wait_delivered_in(second, 60, "message taken in");
    repeat (10) @(posedge core_clk);
    rx_pause_at[0] = -1;
    repeat (40) @(posedge core_clk);
    grant_credits(1, POSTED, 24, 192);
    wait_delivered(first, 200, "3-cell write whose second cell announces the queue");
    wait_delivered(second, 200, "message named by the announced cell's own entry");
    review_finish(300);
  endtask

  // RC-6: admission in the cycle after a 17-cell posted TLP is admitted. Host 0 sends a 1-cell
  // message and then a 17-cell write (Xb), drive 2 a 17-cell write (Wa) and drive 1 a 17-cell
  // write (Vb), so that Xb and Vb are judged in the cycle after Wa is admitted and not yet counted.
  // With 40 free shared cells only Wa and Xb fit. No egress has posted credits, so every
  // admitted cell stays counted, and a 17-cell TLP comes in whole only when it is admitted.
  task automatic review_pending_other();
    tlp_item writes[3];
    string names[3];
    bit expected[3];
    for (int p = 0; p < 6; p++)
      set_partner_credits(p, 0, 0, 12, 24, 24, 192);
    review_restart("RC-6");
    review_shared_room(4, 40);
    writes[0] = memory_write(2, window_address(1, 0, 0), 128);
    writes[1] = memory_write(0, window_address(2, 0, 0), 128);
    writes[2] = memory_write(1, host_address(0, 0), 128);
    names = '{"Wa from port 2", "Xb from port 0", "Vb from port 1"};
    expected = '{1, 1, 0};
    send(0, message(0, TYPE_MSG_ID, drive_id(1)));
    send(2, writes[0]);
    send(0, writes[1]);
    @(posedge core_clk);
    send(1, writes[2]);
    repeat (150) @(posedge core_clk);
    for (int n = 0; n < 3; n++)
      if ((writes[n].rx_end_cycle >= 0) != expected[n])
        fail($sformatf("17-cell posted write %s %s with 40 free shared cells (%0d beats in)", names[n],
                       expected[n] ? "was refused" : "was admitted", writes[n].beats_in));
    for (int p = 0; p < 3; p++)
      grant_credits(p, POSTED, 24, 192);
    review_finish(600);
  endtask

  // RC-6, second form: the ingress whose request was admitted in the previous cycle asks again.
  // Host 0 and drive 2 each send a 1-cell message to drive 1 and then a 17-cell write. Drive 2's
  // message is admitted a cycle after host 0's, and its 17-cell write is judged in the next cycle
  // together with host 0's. With 25 free shared cells only one of the two writes fits.
  task automatic review_pending_self();
    tlp_item writes[2];
    int admitted;
    for (int p = 0; p < 6; p++)
      set_partner_credits(p, 0, 0, 12, 24, 24, 192);
    review_restart("RC-6, own request");
    review_shared_room(4, 25);
    writes[0] = memory_write(0, window_address(2, 0, 0), 128);
    writes[1] = memory_write(2, host_address(0, 0), 128);
    send(0, message(0, TYPE_MSG_ID, drive_id(1)));
    send(2, message(2, TYPE_MSG_ID, drive_id(1)));
    send(0, writes[0]);
    send(2, writes[1]);
    repeat (150) @(posedge core_clk);
    admitted = int'(writes[0].rx_end_cycle >= 0) + int'(writes[1].rx_end_cycle >= 0);
    if (admitted != 1)
      fail($sformatf("%0d of two 17-cell posted writes admitted with 25 free shared cells, one fits (beats in %0d and %0d)",
                     admitted, writes[0].beats_in, writes[1].beats_in));
    for (int p = 0; p < 3; p++)
      grant_credits(p, POSTED, 24, 192);
    review_finish(600);
  endtask

  // RC-5: a refill read ahead of a head that waits for credits repeats every cycle with its link
  // read, on the row of the cell whose entry the next link slot writes. Host 0 stores 8 one-cell
  // messages for drive 1 and 16 for drive 2, which get credits for 5 and 13. Each egress then keeps
  // reading the entry of the cell after its waiting head, and one more message to each drive fills
  // both link slots of host 0 with writes into those rows. A completion with RO from host 0 to
  // drive 1 may pass the waiting posted TLPs, and it can only enter once a slot has gone.
  // Drive 2 gets twice the messages so that the two rows fall in different pairs. In one pair the
  // two reads would share the link read port and let each slot go in turn.
  task automatic review_aged_slot();
    tlp_item passing;
    for (int p = 0; p < 6; p++)
      set_partner_credits(p, 24, 192, 12, 24, 24, 192);
    set_partner_credits(1, 0, 0, 12, 24, 24, 192);
    set_partner_credits(2, 0, 0, 12, 24, 24, 192);
    review_restart("RC-5");
    hold_credits(1, POSTED);
    hold_credits(2, POSTED);
    for (int n = 0; n < 8; n++) begin
      send(0, message(0, TYPE_MSG_ID, drive_id(1)));
      send(0, message(0, TYPE_MSG_ID, drive_id(2)));
      send(0, message(0, TYPE_MSG_ID, drive_id(2)));
    end
    repeat (60) @(posedge core_clk);
    grant_credits(1, POSTED, 5, 0);
    grant_credits(2, POSTED, 13, 0);
    repeat (40) @(posedge core_clk);
    send(0, message(0, TYPE_MSG_ID, drive_id(1)));
    send(0, message(0, TYPE_MSG_ID, drive_id(2)));
    passing = completion(0, drive_id(1), 4, 1);
    send(0, passing);
    wait_delivered(passing, 100, "completion with RO while both drives wait for posted credits");
    release_credits(1, POSTED);
    release_credits(2, POSTED);
    grant_credits(1, POSTED, 24, 192);
    grant_credits(2, POSTED, 24, 192);
    review_finish(300);
  endtask

  // RC-3: a pointer that holds its cell's entry moves to the named cell in the cycle that the
  // named cell's own entry is broadcast. One-cell TLPs on all six ports, each ingress feeding one
  // egress of its virtual switch, keep the reads close behind the link writes.
  task automatic review_held_move();
    for (int p = 0; p < 6; p++)
      set_partner_credits(p, 24, 192, 12, 24, 24, 192);
    review_restart("RC-3");
    start_generator(GEN_PERMUTE, 1, 6'b111111);
    repeat (300) @(posedge core_clk);
    stop_generator();
    review_finish(400);
  endtask

  // RC-1: a head refill must take the class's next first cell in queue order. Host 0 stores
  // triples of a 3-cell write X and 1-cell messages Y and Z for drive 1 while drive 1 gives no
  // posted credits, and then releases them while the other ports load every bank with 17-beat
  // writes. When a read of X's second cell loses its bank and X's third cell is read first, one
  // pointer names Z while the other still names X's second cell, and Y must not be skipped.
  task automatic review_refill_order();
    for (int p = 0; p < 6; p++)
      set_partner_credits(p, 24, 192, 12, 24, 24, 192);
    set_partner_credits(1, 0, 0, 12, 24, 24, 192);
    review_restart("RC-1");
    hold_credits(1, POSTED);
    for (int round = 0; round < 16; round++) begin
      for (int n = 0; n < 8; n++) begin
        send(0, memory_write(0, window_address(1, 0, 64 * n), 16));
        send(0, message(0, TYPE_MSG_ID, drive_id(1)));
        send(0, message(0, TYPE_MSG_ID, drive_id(1)));
      end
      start_generator(GEN_PERMUTE, 17, 6'b111110);
      repeat (120) @(posedge core_clk);
      release_credits(1, POSTED);
      grant_credits(1, POSTED, 24, 192);
      repeat (100) @(posedge core_clk);
      stop_generator();
      wait_idle(600, "review case");
      hold_credits(1, POSTED);
    end
    release_credits(1, POSTED);
    review_finish(400);
  endtask

  task automatic wait_delivered_in(tlp_item item, int limit, string what);
    for (int k = 0; k < limit; k++) begin
      if (item.rx_end_cycle >= 0)
        return;
      @(posedge core_clk);
    end
    fail($sformatf("%s not taken in within %0d cycles: %s", what, limit, item.describe()));
  endtask

  // +review_case=NAME runs one case, for the runs on broken copies of the RTL.
  function automatic bit review_selected(string name);
    return review_case == "" || review_case == name;
  endfunction

  task automatic test_review();
    review_case = "";
    void'($value$plusargs("review_case=%s", review_case));
    start_core();
    configure_switch();
    if (review_selected("rc1"))
      review_refill_order();
    if (review_selected("rc2"))
      review_chain_new();
    if (review_selected("rc3"))
      review_held_move();
    if (review_selected("rc5"))
      review_aged_slot();
    if (review_selected("rc6"))
      review_pending_other();
    if (review_selected("rc6_own"))
      review_pending_self();
  endtask

  // UNSUPPORTED REQUESTS AT A FULL CELL FIFO
  // Every port sends 1- to 3-beat posted writes within its virtual switch at one beat per cycle,
  // and the named ports slip in a request with one payload beat that nothing claims. At full rate
  // the FIFOs fill for a few cycles at a time, with a first or a later cell at the head. With 24
  // shared cells admission holds a first cell at the head for many cycles.
  localparam int URFULL_CYCLES = 300;

  task automatic urfull_phase(string name, bit last_slot_needed);
    int sent;
    int last_slot;
    case_note = $sformatf("Routing, UR at a full cell FIFO (%s)", name);
    for (int p = 0; p < 6; p++) begin
      unmatched_sent[p] = 0;
      unmatched_last_slot[p] = 0;
      rx_stall_seen[p] = 0;
    end
    start_generator(GEN_SMALL, 0, 6'b111111);
    repeat (URFULL_CYCLES) @(posedge core_clk);
    stop_generator();
    wait_idle(600, name);
    sent = 0;
    last_slot = 0;
    for (int p = 0; p < 6; p++) begin
      sent += unmatched_sent[p];
      last_slot += unmatched_last_slot[p];
    end
    $display("INFO %s: %0d unmatched requests, %0d of them followed by rx_ready low, ended at cycle %0d", name, sent,
             last_slot, cycle);
    if (last_slot_needed && last_slot == 0)
      fail("no unmatched request took the last free slot of its cell FIFO");
    case_note = "";
  endtask

  // Each later kind starts from reset, which gives back the shared room that the kind before took.
  task automatic urfull_restart();
    reset_core(8);
    configure_switch();
  endtask

  task automatic urfull_kind(unmatched_t kind, bit [5:0] ports, string name);
    unmatched_kind = kind;
    unmatched_ports = ports;
    urfull_phase($sformatf("%s, full rate", name), 0);

    // A switch that kept TLPs would hold the pool writes for ever, so it is reset first.
    if (!traffic_idle())
      urfull_restart();
    review_shared_room(0, 24);
    urfull_phase($sformatf("%s, 24 shared cells", name), 1);
    unmatched_ports = 0;
  endtask

  // +case=NAME runs one case of the urfull or cplfields run.
  function automatic bit case_selected(string name);
    string wanted;
    if (!$value$plusargs("case=%s", wanted))
      return 1;
    return wanted == name;
  endfunction

  task automatic test_urfull();
    start_core();
    configure_switch();
    if (case_selected("iowr"))
      urfull_kind(UNMATCHED_IO_WRITE, 6'b001001, "IOWr at a host");
    if (case_selected("fetchadd")) begin
      urfull_restart();
      urfull_kind(UNMATCHED_FETCH_ADD, 6'b001001, "FetchAdd at a host");
    end
    if (case_selected("cfgwr")) begin
      urfull_restart();
      urfull_kind(UNMATCHED_CONFIG_WRITE, 6'b110110, "CfgWr at a drive");
    end
    wait_credits_home(200);
  endtask

  // COMPLETION FIELDS
  // The scoreboard names each field of a generated completion that differs from the switch model.
  task automatic answered(int port, tlp_item request, int limit = 200);
    send(port, request);
    wait_delivered(request, limit, $sformatf("completion of %s from port %0d", request_text(request.beats[0]), port));
  endtask

  function automatic tlp_item read_request(int port, bit locked, logic [63:0] address, int length,
                                           logic [3:0] first, logic [3:0] last);
    tlp_item item;
    item = make_memory(requester_of(port), next_tag(port), 0, address, length, 0, 0);
    item.beats[0][35:32] = first;
    item.beats[0][39:36] = last;
    if (locked)
      item.beats[0][28:24] = TYPE_MEM_LOCKED;
    return item;
  endfunction

  function automatic tlp_item atomic_request(int port, logic [4:0] kind, logic [63:0] address, int length);
    tlp_item item;
    item = make_memory(requester_of(port), next_tag(port), 1, address, length, 0, signature(port));
    item.beats[0][28:24] = kind;
    return item;
  endfunction

  // Completer IDs from reset on. Host 0 supplies bus AA and device 12 to its bridge, then bus 33
  // and device 5 with a write that sets its internal bus to 5C, and reaches drive 1's bridge as
  // device 1 on bus 5C. Drive 1's primary bus is set to 47, so that it differs from what its
  // bridge captures. Host 3's bridge keeps zero.
  task automatic completer_cases();
    logic [31:0] value;
    answered(1, make_config(drive_id(1), next_tag(1), 0, 0, 8'd0, 5'd0, 3'd0, 12'h000, 0));
    answered(0, make_io(HOST_ID, next_tag(0), 0, 32'h1000, 0));

    config_access(0, 0, 1, 8'hAA, 5'h12, 12'h004, 32'h0000_0006, value);
    config_access(0, 0, 0, 8'h00, 5'h00, 12'h004, 0, value);
    answered(0, make_io(HOST_ID, next_tag(0), 0, 32'h1004, 0));
    answered(3, make_io(HOST_ID, next_tag(3), 0, 32'h1008, 0));

    config_access(0, 0, 1, 8'h33, 5'h05, 12'h018, 32'h0060_5C00, value);
    answered(0, read_request(0, 0, 64'h4000_0000, 1, 4'b1111, 4'b0000));

    config_access(0, 1, 1, 8'h5C, 5'd1, 12'h018, 32'h0004_0247, value);
    config_access(0, 1, 0, 8'h5C, 5'd1, 12'h018, 0, value);
    answered(1, make_config(drive_id(1), next_tag(1), 1, 1, 8'h5C, 5'd1, 3'd0, 12'h004, 32'h6));
    answered(1, make_config(drive_id(1), next_tag(1), 0, 0, 8'h00, 5'd0, 3'd0, 12'h018, 0));
  endtask

  // Drive 1's bridge holds buses 02 to 04. On its secondary bus only device 0 is forwarded, as
  // Type 0, and every other device gets UR from drive 1's bridge on port 0. A request that is
  // sent on to the drive gets no completion, so the wait for one is kept short.
  task automatic device_cases();
    logic [31:0] value;
    int forwarded;
    config_write(0, 0, 12'h018, 32'h0005_0100);
    config_write(0, 1, 12'h018, 32'h0004_0201);
    forwarded = tx_tlps[1];
    case_note = $sformatf("device numbers on drive 1's link (%s, 7.3.1)", PCIE);
    answered(0, make_config(HOST_ID, next_tag(0), 1, 1, 8'h02, 5'd2, 3'd0, 12'h010, 32'hFFFF_FFFF), 40);
    answered(0, make_config(HOST_ID, next_tag(0), 1, 0, 8'h02, 5'd1, 3'd0, 12'h000, 0), 40);
    answered(0, make_config(HOST_ID, next_tag(0), 1, 0, 8'h02, 5'd31, 3'd0, 12'h000, 0), 40);
    answered(0, make_config(HOST_ID, next_tag(0), 1, 1, 8'h02, 5'd16, 3'd7, 12'h004, 32'h6), 40);
    if (tx_tlps[1] != forwarded)
      fail($sformatf("%0d configuration requests to devices 1 to 31 of bus 02 left on port 1",
                     tx_tlps[1] - forwarded));

    answered(0, make_config(HOST_ID, next_tag(0), 1, 1, 8'h02, 5'd0, 3'd0, 12'h010, 32'hFFFF_FFFF));
    answered(0, make_config(HOST_ID, next_tag(0), 1, 0, 8'h02, 5'd0, 3'd5, 12'h000, 0));
    answered(0, make_config(HOST_ID, next_tag(0), 1, 0, 8'h03, 5'd9, 3'd0, 12'h000, 0));
    config_read(0, 1, 12'h018, value);
    case_note = "";
  endtask

  // Reads of every byte-enable form and AtomicOps, none in a window. Each completes with UR. The
  // first requests cover one rule each, so that every rule shows before the error limit.
  task automatic unsupported_cases(int port);
    tlp_item items[$];
    items.push_back(read_request(port, 0, 64'h71C8_468C, 563, 4'b1000, 4'b1100));
    items.push_back(read_request(port, 1, 64'h20_0000_0300, 16, 4'b1110, 4'b0111));
    items.push_back(atomic_request(port, TYPE_CAS, 64'h4000_0440, 8));
    items.push_back(atomic_request(port, TYPE_FETCH_ADD, 64'h20_0000_0408, 2));
    items.push_back(atomic_request(port, TYPE_SWAP, 64'h20_0000_0418, 2));
    items.push_back(read_request(port, 0, 64'h4000_0044, 1, 4'b0110, 4'b0000));
    items.push_back(read_request(port, 0, 64'h4000_0034, 1, 4'b0101, 4'b0000));
    items.push_back(read_request(port, 0, 64'h4000_0020, 2, 4'b1010, 4'b0101));
    items.push_back(read_request(port, 0, 64'h4000_0010, 1, 4'b1111, 4'b0000));
    items.push_back(read_request(port, 0, 64'h4000_007C, 1, 4'b1000, 4'b0000));
    items.push_back(read_request(port, 0, 64'h4000_0008, 1, 4'b0000, 4'b0000));
    items.push_back(read_request(port, 0, 64'h4000_0030, 1, 4'b1001, 4'b0000));
    items.push_back(read_request(port, 0, 64'h4000_0038, 1, 4'b1010, 4'b0000));
    items.push_back(read_request(port, 0, 64'h4000_0058, 2, 4'b1100, 4'b0011));
    items.push_back(read_request(port, 0, 64'h4000_0064, 3, 4'b1110, 4'b0001));
    items.push_back(read_request(port, 0, 64'h20_0000_0034, 4, 4'b1100, 4'b0011));
    items.push_back(read_request(port, 0, 64'h4000_1000, 1024, 4'b1111, 4'b1111));
    items.push_back(read_request(port, 0, 64'h4000_2000, 128, 4'b1111, 4'b1111));
    items.push_back(read_request(port, 1, 64'h4000_0204, 1, 4'b1111, 4'b0000));
    items.push_back(atomic_request(port, TYPE_FETCH_ADD, 64'h4000_0400, 1));
    items.push_back(atomic_request(port, TYPE_SWAP, 64'h4000_0410, 1));
    items.push_back(atomic_request(port, TYPE_CAS, 64'h4000_0420, 2));
    items.push_back(atomic_request(port, TYPE_CAS, 64'h20_0000_0430, 4));
    foreach (items[n])
      send(port, items[n]);
    foreach (items[n])
      wait_delivered(items[n], 300, $sformatf("completion of %s from port %0d", request_text(items[n].beats[0]),
                                              port));
  endtask

  // Each case starts from reset, where every completer ID is zero.
  task automatic test_cplfields();
    tlp_item example;
    example = read_request(0, 0, 64'h71C8_468C, 563, 4'b1000, 4'b1100);
    if (request_byte_count(example.beats[0]) != 12'd2249 || request_lower_address(example.beats[0]) != 7'h0F)
      fail($sformatf("the bench's own rule gives byte count %0d and lower address %02h for %s, not 2249 and 0F",
                     request_byte_count(example.beats[0]), request_lower_address(example.beats[0]),
                     request_text(example.beats[0])));
    start_core();
    if (case_selected("reads")) begin
      unsupported_cases(0);
      unsupported_cases(3);
      wait_idle(200, "unsupported reads and AtomicOps");
    end
    if (case_selected("completer")) begin
      reset_core(8);
      completer_cases();
    end
    if (case_selected("devices")) begin
      reset_core(8);
      device_cases();
    end
    wait_idle(200, "completion fields");
    wait_credits_home(200);
  endtask

  // Runs of one simulation each start from a fresh bench and a core reset. The errors of the
  // runs before are carried over, since a fresh bench starts its count at zero.
  task automatic restart_bench(string what);
    int carried_errors;
    string carried_first;
    wait_idle(400, what);
    carried_errors = errors;
    carried_first = first_error;
    init_bench();
    errors = carried_errors;
    first_error = carried_first;
    assert_reset();
  endtask

  // Each run is a process of its own, which run_test starts and waits for. The bench's processes
  // then stay small where a build inlines every task at its calls. The ordering run goes on with
  // the review cases, and the routing run with the urfull and cplfields runs, each from a reset.
  localparam int RUN_COUNT = 19;
  bit run_go[RUN_COUNT];

  function automatic int run_index(string name);
    case (name)
      "workload": return 0;
      "latency": return 1;
      "ordering": return 2;
      "bankstress": return 3;
      "sizes": return 4;
      "smalltlp": return 5;
      "npblock": return 6;
      "threshold": return 7;
      "routing": return 8;
      "urfull": return 9;
      "cplfields": return 10;
      "reset": return 11;
      "passthru": return 12;
      "shift": return 13;
      "review": return 14;
      "handoff": return 15;
      "inorder": return 16;
      "banks": return 17;
      "mixes": return 18;
      default: return -1;
    endcase
  endfunction

  task automatic run_test(string name);
    int index;
    index = run_index(name);
    if (index < 0) begin
      fail($sformatf("unknown test %s", name));
      return;
    end
    run_go[index] = 1;
    wait (!run_go[index]);
  endtask

  initial forever begin
    wait (run_go[0]);
    test_workload();
    run_go[0] = 0;
  end

  initial forever begin
    wait (run_go[1]);
    test_latency();
    run_go[1] = 0;
  end

  initial forever begin
    wait (run_go[2]);
    begin
      test_ordering();
      restart_bench("ordering run");
      run_test("review");
    end
    run_go[2] = 0;
  end

  initial forever begin
    wait (run_go[3]);
    test_bankstress();
    run_go[3] = 0;
  end

  initial forever begin
    wait (run_go[4]);
    test_sizes();
    run_go[4] = 0;
  end

  initial forever begin
    wait (run_go[5]);
    test_smalltlp();
    run_go[5] = 0;
  end

  initial forever begin
    wait (run_go[6]);
    test_npblock();
    run_go[6] = 0;
  end

  initial forever begin
    wait (run_go[7]);
    test_threshold();
    run_go[7] = 0;
  end

  initial forever begin
    wait (run_go[8]);
    begin
      test_routing();
      restart_bench("routing");
      run_test("urfull");
      restart_bench("urfull");
      run_test("cplfields");
    end
    run_go[8] = 0;
  end

  initial forever begin
    wait (run_go[9]);
    test_urfull();
    run_go[9] = 0;
  end

  initial forever begin
    wait (run_go[10]);
    test_cplfields();
    run_go[10] = 0;
  end

  initial forever begin
    wait (run_go[11]);
    test_reset();
    run_go[11] = 0;
  end

  initial forever begin
    wait (run_go[12]);
    test_passthru();
    run_go[12] = 0;
  end

  initial forever begin
    wait (run_go[13]);
    test_shift();
    run_go[13] = 0;
  end

  initial forever begin
    wait (run_go[14]);
    test_review();
    run_go[14] = 0;
  end

  initial forever begin
    wait (run_go[15]);
    test_handoff();
    run_go[15] = 0;
  end

  initial forever begin
    wait (run_go[16]);
    test_inorder();
    run_go[16] = 0;
  end

  initial forever begin
    wait (run_go[17]);
    test_banks();
    run_go[17] = 0;
  end

  initial forever begin
    wait (run_go[18]);
    test_mixes();
    run_go[18] = 0;
  end

  // MAIN
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int MIXES_WATCHDOG_CYCLES = 100000;

  // +test= takes one run or several separated by commas.
  initial begin
    string names[$];
    int from;
    bench_live = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($urandom(32'h5A17));
    verbose = $test$plusargs("verbose");
    init_bench();
    from = 0;
    for (int k = 0; k <= test_name.len(); k++)
      if (k == test_name.len() || test_name[k] == ",") begin
        names.push_back(test_name.substr(from, k - 1));
        from = k + 1;
      end
    foreach (names[k]) begin
      if (k > 0)
        restart_bench($sformatf("%s run", names[k - 1]));
      run_test(names[k]);
    end
    conclude();
  end

  initial begin
    int limit;
    #1;
    limit = test_name == "mixes" ? MIXES_WATCHDOG_CYCLES : WATCHDOG_CYCLES;
    #(period_ns * limit);
    fail($sformatf("watchdog after %0d cycles", limit));
    conclude();
  end

endmodule
