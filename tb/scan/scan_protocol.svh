int errors = 0;
int reported = 0;

function automatic void error(string message);
  errors++;
  if (reported < 40) begin
    reported++;
    $error("%s", message);
  end
endfunction

// SCAN ENABLE PROTOCOL
// scan_en may change only with test_clk low and stopped, and the next edge
// must come at least one group period later.
realtime last_enable_change = 0.0;
realtime last_clock_edge = -100.0;

always @(scan_en) begin
  if (test_clk !== 1'b0)
    error($sformatf("scan_en changed at %0.2f ns with test_clk at %b", $realtime, test_clk));
  if ($realtime - last_clock_edge < HALF_PERIOD)
    error($sformatf("scan_en changed at %0.2f ns, %0.2f ns after a test-clock edge", $realtime,
                    $realtime - last_clock_edge));
  last_enable_change = $realtime;
end

always @(posedge test_clk) begin
  if ($realtime - last_enable_change < ENABLE_SETTLE)
    error($sformatf("test-clock edge at %0.2f ns, %0.2f ns after scan_en changed", $realtime,
                    $realtime - last_enable_change));
  last_clock_edge = $realtime;
end

task automatic clock_pulse();
  #(HALF_PERIOD) test_clk = 1'b1;
  #(HALF_PERIOD) test_clk = 1'b0;
endtask

// +enable_setup=NS shortens the wait after a scan_en change, to show that
// the protocol check fires.
realtime enable_setup = ENABLE_SETTLE;

task automatic change_enable(logic value);
  #(ENABLE_SETTLE) scan_en = value;
  #(enable_setup);
endtask
