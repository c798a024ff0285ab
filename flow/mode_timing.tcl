# TIMING BY MODE AND CORNER
# One session for one mode at one corner: the mode's SDC, the parasitics that
# sign-off extracted from the routed design, propagated clocks. It appends one
# line of figures to REPORT and prints the worst path of each group. The
# figures come from a session of our own and judge nothing.
#
# The timer infers a clock-gating check on the clock mux, where test_clk and
# core_clk meet. test_mode changes only while both clocks are stopped (the
# integration notes, Clocks), so no mode switches the mux with a clock
# running, and that inferred check is left out.
foreach variable {DEF LEF_FILES LIB_FILES SDC SPEF MODE CORNER REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "mode_timing: $variable is not set"
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The parasitics are read after the SDC, since a load that the SDC sets on a
# port after the parasitics are read is not timed until they are read again.
read_spef $::env(SPEF)

# The clock mux drives the group gates through clock buffers only.
set block [ord::get_db_block]
set gate [$block findInst u_clock_ctrl.u_gate_g0.u_icg]
if {$gate eq "NULL"} {
  error "mode_timing: no group gate u_clock_ctrl.u_gate_g0.u_icg"
}
set iterm [$gate findITerm CLK]
for {set level 0} {$level < 64} {incr level} {
  set driver ""
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    }
  }
  if {$driver eq ""} {
    error "mode_timing: no driver found on the clock path of the group gates"
  }
  set mux [$driver getInst]
  set master [[$mux getMaster] getName]
  if {![string match BUF* $master] && ![string match CKBUF* $master]} {
    break
  }
  foreach candidate [$mux getITerms] {
    if {[$candidate isInputSignal]} {
      set iterm $candidate
    }
  }
}
set_disable_inferred_clock_gating [get_cells [$mux getName]]

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set line [format "%-8s %-3s setup %9.1f ps  TNS %8.2f ns  failing %5d  hold %7.1f ps  failing %5d" \
  $::env(MODE) $::env(CORNER) [expr {$setup * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
  [sta::endpoint_violation_count max] [expr {$hold * 1e12}] [sta::endpoint_violation_count min]]
puts $line
set report [open $::env(REPORT) a]
puts $report $line
close $report
report_checks -path_delay max -group_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 1 -format end -digits 1
