// Read crossbar from the bank read ports and the pair link ports to the six egress units.
module swc_read_xbar #(
  parameter int BANKS = 8,
  parameter int PAIRS = (BANKS + 1) / 2
) (
  input  logic [BANKS*256-1:0] bank_data,
  input  logic [PAIRS*32-1:0]  pair_link,
  input  logic [6*4-1:0]       select,        // bank of each egress's read
  output logic [6*256-1:0]     egress_data,
  output logic [6*32-1:0]      egress_link
);

  for (genvar port = 0; port < 6; port++) begin : g_port
    always_comb begin
      egress_data[port*256 +: 256] = bank_data[0 +: 256];
      egress_link[port*32 +: 32] = pair_link[0 +: 32];
      for (int bank = 1; bank < BANKS; bank++) begin
        if (select[port*4 +: 4] == 4'(bank))
          egress_data[port*256 +: 256] = bank_data[bank*256 +: 256];
      end
      for (int pair = 1; pair < PAIRS; pair++) begin
        if (select[port*4+1 +: 3] == 3'(pair))
          egress_link[port*32 +: 32] = pair_link[pair*32 +: 32];
      end
    end
  end

endmodule
