// Two-stage registered pass-through in 64-bit slices, each slice and stage on its own group clock.
module swc_passthru #(
  parameter int SLICES = 4
) (
  input  logic [SLICES-1:0]    clk_entry,
  input  logic [SLICES-1:0]    clk_exit,
  input  logic [SLICES*64-1:0] data_in,
  output logic [SLICES*64-1:0] data_out
);

  logic [SLICES*64-1:0] stage_entry;   // placed at the entry edge
  logic [SLICES*64-1:0] stage_exit_n;  // placed at the exit edge, inverted

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    always_ff @(posedge clk_entry[slice]) begin
      stage_entry[slice*64 +: 64] <= data_in[slice*64 +: 64];
    end

    // The exit stage holds the inverse, which the inverted output of each scan flop turns back, so
    // neither stage needs an inverter.
    always_ff @(posedge clk_exit[slice]) begin
      stage_exit_n[slice*64 +: 64] <= ~stage_entry[slice*64 +: 64];
    end
  end

  assign data_out = ~stage_exit_n;

endmodule
