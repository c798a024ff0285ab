# SCAN HAND-OFF READ-BACK
# The chains are traced again in the scan netlist, from each scan_in port
# through buffers and inverters to the SI pin of the next register, and
# compared with the hand-off file line by line.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design swc_core
set result [open $::env(RESULT) w]
puts $result "instances [llength [get_cells *]]"

set handoff [open $::env(HANDOFF)]
set chains {}
while {[gets $handoff line] >= 0} {
  if {[regexp {^chain (\d+) group (\d+) scan_in (\S+) scan_out (\S+) length (\d+) scan_out_polarity (\S+)$} $line \
      -> index group scan_in scan_out length polarity]} {
    dict set chains $index [dict create group $group scan_in $scan_in scan_out $scan_out length $length \
      polarity $polarity registers {} signs {}]
  } elseif {[regexp {^  (\d+) ([+-]) (\S+)$} $line -> position sign name]} {
    dict with chains $index {
      lappend registers $name
      lappend signs $sign
    }
  } elseif {$line ne "" && ![string match "#*" $line] && ![regexp {^(design|scan_clock|scan_enable|test_mode|chains) } $line]} {
    puts $result "unread_line $line"
  }
}
close $handoff
puts $result "handoff_chains [dict size $chains]"

proc cell_kind {cell} {
  set ref [get_property $cell ref_name]
  if {[regexp {^(SDF|DFF)} $ref]} {
    return register
  }
  set liberty [$cell liberty_cell]
  if {$liberty eq "NULL"} {
    return other
  }
  if {[$liberty is_buffer]} {
    return buffer
  }
  if {[$liberty is_inverter]} {
    return inverter
  }
  return other
}

# Loads of a net through buffers and inverters: SI pins and scan_out ports.
# Functional outputs that a register also drives are left out.
proc scan_loads {net inverted} {
  set loads {}
  set pending [list [list $net $inverted]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output" && [string match {scan_out*} [get_name $port]]} {
        lappend loads [list port [get_name $port] $inverted]
      }
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      switch [cell_kind $cell] {
        register {
          if {[get_property $pin lib_pin_name] eq "SI"} {
            lappend loads [list register $cell $inverted]
          }
        }
        buffer {
          set output [get_pins -of_objects $cell -filter "direction == output"]
          lappend pending [list [get_nets -of_objects $output] $inverted]
        }
        inverter {
          set output [get_pins -of_objects $cell -filter "direction == output"]
          lappend pending [list [get_nets -of_objects $output] [expr {!$inverted}]]
        }
      }
    }
  }
  return $loads
}

set mismatches 0
set traced_registers 0
dict for {index chain} $chains {
  # A port's net carries the port's name in the netlist.
  set net [get_nets -quiet [dict get $chain scan_in]]
  if {[llength $net] != 1 || [get_full_name [get_ports -quiet -of_objects $net]] ne [dict get $chain scan_in]} {
    puts $result "mismatch chain $index: no net on [dict get $chain scan_in]"
    incr mismatches
    continue
  }
  set inverted 0
  set position 0
  set end ""
  while {1} {
    set loads [scan_loads $net $inverted]
    if {[llength $loads] != 1} {
      puts $result "mismatch chain $index: [llength $loads] scan loads after position $position"
      incr mismatches
      break
    }
    lassign [lindex $loads 0] kind object inverted
    if {$kind eq "port"} {
      set end $object
      break
    }
    set name [get_full_name $object]
    set inverted [expr {!$inverted}]
    set expected [lindex [dict get $chain registers] $position]
    set sign [expr {$inverted ? "-" : "+"}]
    if {$name ne $expected || $sign ne [lindex [dict get $chain signs] $position]} {
      puts $result "mismatch chain $index position [expr {$position + 1}]: netlist $sign $name, file [lindex [dict get $chain signs] $position] $expected"
      incr mismatches
      break
    }
    incr position
    incr traced_registers
    set net [get_nets -of_objects [get_pins -of_objects $object -filter "lib_pin_name == QN"]]
  }
  if {$end ne [dict get $chain scan_out] || $position != [dict get $chain length]
      || [llength [dict get $chain registers]] != $position} {
    puts $result "mismatch chain $index: netlist $position registers to $end, file [dict get $chain length] to [dict get $chain scan_out]"
    incr mismatches
  }
  set polarity [expr {$inverted ? "inverted" : "true"}]
  if {$polarity ne [dict get $chain polarity]} {
    puts $result "mismatch chain $index: scan_out polarity $polarity, file [dict get $chain polarity]"
    incr mismatches
  }
}
puts $result "traced_registers $traced_registers"
puts $result "mismatches $mismatches"
close $result
