// Write crossbar from the six ingress cell buffers to the bank-pair write ports.
module swc_write_xbar #(
  parameter int PAIRS = 4
) (
  input  logic [6*256-1:0]     cell_data,
  input  logic [PAIRS*6-1:0]   select,       // one ingress per pair, decoded
  output logic [PAIRS*256-1:0] pair_data
);

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    always_comb begin
      pair_data[pair*256 +: 256] = '0;
      for (int port = 0; port < 6; port++) begin
        if (select[pair*6 + port])
          pair_data[pair*256 +: 256] = pair_data[pair*256 +: 256] | cell_data[port*256 +: 256];
      end
    end
  end

endmodule
