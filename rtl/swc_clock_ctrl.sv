// Clock selection, staggered shift-group clock gates and reset synchronization.
module swc_clock_ctrl (
  input  logic       core_clk,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       core_rst_n,
  output logic [3:0] clk_group,
  output logic       root_clk,
  output logic [3:0] group_enable,
  output logic       rst_n
);

  logic [1:0] phase;

  swc_clock_mux u_clock_mux (
    .core_clk    (core_clk),
    .test_clk    (test_clk),
    .select_test (test_mode),
    .clk_out     (root_clk)
  );

  // SHIFT PHASE
  // The counter sits on the ungated root clock and is left out of the scan chains.
  always_ff @(posedge root_clk) begin
    if (!scan_en)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  always_comb begin
    for (int group = 0; group < 4; group++)
      group_enable[group] = !scan_en || (phase == 2'(group));
  end

  // GROUP GATES
  // Test enable is tied low: in shift the phase alone opens each gate.
  swc_clock_gate u_gate_g0 (
    .clk         (root_clk),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (clk_group[0])
  );

  swc_clock_gate u_gate_g1 (
    .clk         (root_clk),
    .enable      (group_enable[1]),
    .test_enable (1'b0),
    .gated_clk   (clk_group[1])
  );

  swc_clock_gate u_gate_g2 (
    .clk         (root_clk),
    .enable      (group_enable[2]),
    .test_enable (1'b0),
    .gated_clk   (clk_group[2])
  );

  swc_clock_gate u_gate_g3 (
    .clk         (root_clk),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .gated_clk   (clk_group[3])
  );

  // RESET
  swc_reset_sync u_reset_sync (
    .clk       (root_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

endmodule
