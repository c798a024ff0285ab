// TX CLOCK GATES
// The shift constraints declare the paths from tx_ready to the enables (ENA) of the egress tx
// gates false, because in the test modes the test enable (SE) alone decides whether a gate
// opens. tx_ready is therefore drawn afresh in every test-clock period, in the low phase while
// the gate latches are open, and each gate must pulse on exactly the edges on which its SE was
// high. Each gate reports its first wrong edge of each kind, and the table counts them all.
int tx_edges = 0;
int tx_gate_edges [TX_GATES] = '{default: 0};
int tx_gate_opened [TX_GATES] = '{default: 0};
int tx_gate_differing [TX_GATES] = '{default: 0};
int tx_gate_unknown [TX_GATES] = '{default: 0};
int tx_gate_stray [TX_GATES] = '{default: 0};
int tx_gate_missed [TX_GATES] = '{default: 0};
int tx_gate_pulses [TX_GATES] = '{default: 0};  // GCLK rises since the last check

initial
  tx_ready = 6'($urandom);

always @(negedge test_clk) begin
  #(HALF_PERIOD / 2);
  tx_ready = 6'($urandom);
end

for (genvar gate = 0; gate < TX_GATES; gate++) begin : g_tx_gate
  always @(posedge tx_gate_output[gate])
    tx_gate_pulses[gate]++;
end

function automatic void check_tx_gate(int gate, int edge_number, realtime edge_time, logic enable,
                                      logic test_enable);
  logic clock = tx_gate_output[gate];
  int pulses = tx_gate_pulses[gate];
  string name = TX_GATE_NAMES[gate];
  string values = $sformatf("test-clock edge %0d at %0.2f ns with ENA %b and SE %b", edge_number, edge_time,
                            enable, test_enable);

  tx_gate_pulses[gate] = 0;
  tx_gate_edges[gate]++;
  tx_gate_opened[gate] += test_enable === 1'b1;
  tx_gate_differing[gate] += !$isunknown({enable, test_enable}) && enable != test_enable;

  if ($isunknown({test_enable, clock})) begin
    if (tx_gate_unknown[gate]++ == 0)
      error($sformatf("tx gate %s has GCLK %b on %s", name, clock, values));
  end else if (test_enable == 1'b1 && (clock == 1'b0 || pulses == 0)) begin
    if (tx_gate_missed[gate]++ == 0)
      error($sformatf("tx gate %s did not pulse on %s", name, values));
  end else if (clock != test_enable || pulses > test_enable) begin
    if (tx_gate_stray[gate]++ == 0)
      error($sformatf("tx gate %s pulsed on %s, GCLK rising %s", name, values,
                      pulses == 1 ? "once" : $sformatf("%0d times", pulses)));
  end
endfunction

// ENA and SE are taken as the edge arrives, before any register output moves, and GCLK once it
// has settled in the high phase.
always @(posedge test_clk) begin
  logic [TX_GATES-1:0] enable;
  logic [TX_GATES-1:0] test_enable;
  int edge_number;
  realtime edge_time;
  enable = tx_gate_enable;
  test_enable = tx_gate_test_enable;
  edge_number = tx_edges++;
  edge_time = $realtime;
  #(SAMPLE_DELAY);
  for (int gate = 0; gate < TX_GATES; gate++)
    check_tx_gate(gate, edge_number, edge_time, enable[gate], test_enable[gate]);
end

function automatic void report_tx_gates();
  int checked = 0;
  int differing = 0;
  $display("tx gate                               edges  SE high  ENA != SE  unknown  stray  missed");
  for (int gate = 0; gate < TX_GATES; gate++) begin
    $display("%-36s  %5d  %7d  %9d  %7d  %5d  %6d", TX_GATE_NAMES[gate], tx_gate_edges[gate],
             tx_gate_opened[gate], tx_gate_differing[gate], tx_gate_unknown[gate], tx_gate_stray[gate],
             tx_gate_missed[gate]);
    checked += tx_gate_edges[gate];
    differing += tx_gate_differing[gate];
  end
  $display("%0d tx gate edges checked, %0d with ENA differing from SE", checked, differing);
  if (checked == 0)
    error("no tx gate edge was checked");
  else if (differing == 0)
    error("no tx gate edge had ENA differing from SE, so tx_ready was never seen to be ignored");
endfunction
