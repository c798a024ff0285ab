# CONSTRAINTS READ-BACK
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design swc_core
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set result [open $::env(RESULT) w]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts $result "clocks [llength $clocks]"
puts $result "clock_names $clocks"
set generated 0
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    incr generated
  }
}
puts $result "generated_clocks $generated"
if {[info exists ::env(SPEF)]} {
  puts $result [format "setup_ps %.1f" [sta::worst_slack -max]]
  puts $result [format "hold_ps %.1f" [sta::worst_slack -min]]
}
close $result
