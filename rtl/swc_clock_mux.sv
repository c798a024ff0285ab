// Static clock select between the functional and the test clock.
module swc_clock_mux (
  input  logic core_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk_out
);

  // test_mode changes only with both clocks stopped, so no glitch filter is needed
  assign clk_out = select_test ? test_clk : core_clk;

endmodule
