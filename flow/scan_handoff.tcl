# The chains are traced and checked by the chain report, which also leaves
# them in the variable chains.
source [file join [file dirname [info script]] scan_report.tcl]

# HAND-OFF FILE
set handoff [open $::env(HANDOFF) w]
puts $handoff "# Scan chains of swc_core, traced in [file tail $::env(DB)]."
puts $handoff "# Every chain shifts on test_clk while test_mode and scan_en are high. Group g shifts"
puts $handoff "# on test-clock edges 4k + g only. Registers are listed from scan_in, with the"
puts $handoff "# polarity of their QN against scan_in."
puts $handoff "design swc_core"
puts $handoff "scan_clock test_clk"
puts $handoff "scan_enable scan_en"
puts $handoff "test_mode test_mode"
puts $handoff "chains [llength $chains]"
foreach chain $chains {
  dict with chain {
    puts $handoff ""
    puts $handoff [format "chain %d group %d scan_in scan_in\[%d\] scan_out %s length %d scan_out_polarity %s" \
      $index $group $index $scan_out [llength $registers] [expr {$inverted ? "inverted" : "true"}]]
    set position 0
    foreach inst $registers polarity $polarities {
      incr position
      puts $handoff "  $position $polarity [plain [$inst getName]]"
    }
  }
}
close $handoff
puts "hand-off: [llength $chains] chains in $::env(HANDOFF)"
