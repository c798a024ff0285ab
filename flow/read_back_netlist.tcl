# NETLIST READ-BACK
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design swc_core
set result [open $::env(RESULT) w]

set cells [get_cells *]
puts $result "instances [llength $cells]"
puts $result "registers [llength [get_cells -filter {ref_name =~ DFF* || ref_name =~ SDF*} *]]"
puts $result "ports [llength [get_ports *]]"
set nets 0
set pins 0
foreach net [get_nets *] {
  set net_pins [llength [get_pins -quiet -of_objects $net]]
  if {$net_pins + [llength [get_ports -quiet -of_objects $net]] == 0} {
    continue
  }
  incr nets
  incr pins $net_pins
}
puts $result "nets $nets"
puts $result "instance_pins $pins"
foreach cell $cells {
  set master [get_property $cell ref_name]
  if {![info exists masters($master)]} {
    set masters($master) 0
  }
  incr masters($master)
}
foreach master [lsort [array names masters]] {
  puts $result "master_$master $masters($master)"
}

# PARASITICS
# Each corner's SPEF goes on the netlist. A driver that it leaves without
# parasitics is counted, and so is any such driver whose net has a load.
if {[info exists ::env(SPEF_CORNERS)]} {
  foreach corner $::env(SPEF_CORNERS) {
    read_spef -name $corner $::env(SPEF_DIR)/swc_core_$corner.spef
    # The report is run in another scope, so the command goes with its value.
    sta::with_output_to_variable annotation "report_parasitic_annotation -name $corner -report_unannotated"
    set drivers 0
    set loaded 0
    foreach line [split $annotation "\n"] {
      if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        puts $result "spef_${corner}_partial $count"
      } elseif {[regexp {^ (\S+)$} $line -> name]} {
        incr drivers
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1 || [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin]]] > 1} {
          incr loaded
        }
      }
    }
    puts $result "spef_${corner}_unannotated $drivers"
    puts $result "spef_${corner}_unannotated_loaded $loaded"
  }
}
close $result
