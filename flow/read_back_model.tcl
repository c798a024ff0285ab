# TIMING MODEL READ-BACK
read_liberty $::env(MODEL)
set library swc_core_$::env(MODE)_$::env(CORNER)
set result [open $::env(RESULT) w]
puts $result "library [get_name [get_libs *]]"

# The model is placed alone in a wrapper whose ports take its pins' names.
set bits 0
set names {}
set declarations {}
set connections {}
foreach pin [get_lib_pins $library/swc_core/*] {
  if {[$pin is_bus_bit] || [$pin is_pwr_gnd]} {
    continue
  }
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {[$pin is_bus]} {
    set indices {}
    set members [$pin member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [get_name [$members next]] -> index
      lappend indices $index
      incr bits
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  } else {
    set range ""
    incr bits
  }
  lappend names $name
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
puts $result "ports $bits"

set wrapper [file rootname $::env(RESULT)]_top.v
set channel [open $wrapper w]
puts $channel "module model_top ([join $names {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  swc_core block (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design model_top

# CLOCK TO OUTPUT
# With ideal clocks and zero output delay, each output's slack gives the
# model's own clock-to-output, so the fast model must come out shorter.
set clock_port [expr {$::env(MODE) eq "func" ? "core_clk" : "test_clk"}]
set period 100000
create_clock -name model_clock -period $period [get_ports $clock_port]
set_output_delay 0 -clock model_clock [all_outputs]
set_load 0 [all_outputs]
set late [expr {$period - [sta::worst_slack -max]}]
set early [sta::worst_slack -min]
puts $result [format "clock_to_output_ps %.1f %.1f" $early $late]
close $result
