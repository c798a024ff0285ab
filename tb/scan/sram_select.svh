// SRAM SELECTS
// No bank or link memory may be read or written in the test modes. The enables are sampled at
// the macro pins on every rising edge of test_clk and of the macro's own clocks, so that a
// macro clock that no longer follows test_clk is still seen. A bank is deselected by ce_in alone:
// its we_in is not gated in test mode and follows scan data, which the macro ignores while
// ce_in is low.
int sram_samples = 0;
int bank_selected [BANKS] = '{default: 0};
int link_selected [LINK_MEMORIES] = '{default: 0};

function automatic void check_srams();
  sram_samples++;
  for (int bank = 0; bank < BANKS; bank++)
    if (bank_select[bank] !== 1'b0) begin
      if (bank_selected[bank] == 0)
        error($sformatf("bank %s selected at %0.2f ns: ce_in %b, we_in %b", BANK_NAMES[bank], $realtime,
                        bank_select[bank], bank_write[bank]));
      bank_selected[bank]++;
    end
  for (int link = 0; link < LINK_MEMORIES; link++)
    if (link_read[link] !== 1'b0 || link_write[link] !== 1'b0) begin
      if (link_selected[link] == 0)
        error($sformatf("link memory %s selected at %0.2f ns: ren_in %b, wen_in %b", LINK_NAMES[link], $realtime,
                        link_read[link], link_write[link]));
      link_selected[link]++;
    end
endfunction

always @(posedge test_clk)
  check_srams();

for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_clock
  always @(posedge bank_clock[bank])
    check_srams();
end

for (genvar link = 0; link < LINK_MEMORIES; link++) begin : g_link_clock
  always @(posedge link_read_clock[link] or posedge link_write_clock[link])
    check_srams();
end

function automatic void report_srams();
  int selected = 0;
  if (sram_samples == 0)
    error("no clock edge sampled the SRAM enables");
  for (int bank = 0; bank < BANKS; bank++) begin
    if (bank_selected[bank] != 0)
      $display("bank %s selected at %0d samples", BANK_NAMES[bank], bank_selected[bank]);
    selected += bank_selected[bank] != 0;
  end
  for (int link = 0; link < LINK_MEMORIES; link++) begin
    if (link_selected[link] != 0)
      $display("link memory %s selected at %0d samples", LINK_NAMES[link], link_selected[link]);
    selected += link_selected[link] != 0;
  end
  $display("%0d banks and %0d link memories sampled at %0d clock edges, %0d ever selected", BANKS, LINK_MEMORIES,
           sram_samples, selected);
endfunction
