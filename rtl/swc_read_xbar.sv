// Read crossbar from the bank-pair read ports to the six egress units.
module swc_read_xbar #(
  parameter int PAIRS = 4
) (
  input  logic [PAIRS*256-1:0] pair_data,
  input  logic [PAIRS*32-1:0]  pair_link,
  input  logic [6*3-1:0]       select,
  output logic [6*256-1:0]     egress_data,
  output logic [6*32-1:0]      egress_link
);

  for (genvar port = 0; port < 6; port++) begin : g_port
    always_comb begin
      egress_data[port*256 +: 256] = pair_data[0 +: 256];
      egress_link[port*32 +: 32] = pair_link[0 +: 32];
      for (int pair = 1; pair < PAIRS; pair++) begin
        if (select[port*3 +: 3] == 3'(pair)) begin
          egress_data[port*256 +: 256] = pair_data[pair*256 +: 256];
          egress_link[port*32 +: 32] = pair_link[pair*32 +: 32];
        end
      end
    end
  end

endmodule
