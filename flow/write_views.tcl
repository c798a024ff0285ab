# HAND-OFF VIEWS
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set view_dir $::env(VIEW_DIR)

# Physical-only masters have no signal pin: fill, decap and tap cells.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}

# NETLISTS
write_verilog -remove_cells $physical_only $view_dir/swc_core.v
write_verilog $view_dir/swc_core_scan.v

# LEF ABSTRACT
# write_abstract_lef covers every occupied layer, M8 and M9 as well, which
# would bury the supply pins on M9. Its obstruction is replaced by the whole
# block on M1 to M7 and by the straps' own shapes on M8.
set lef_file $view_dir/swc_core.lef
write_abstract_lef -bloat_occupied_layers $lef_file
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_rect [format "%g %g %g %g" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set obstruction [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend obstruction "    LAYER $layer ;" "     RECT  $die_rect ;"
}
lappend obstruction "    LAYER M8 ;"
set strap_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      lappend obstruction [format "     RECT  %g %g %g %g ;" [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      incr strap_count
    }
  }
}
lappend obstruction "  END"
set channel [open $lef_file]
set lef_lines [split [read $channel] "\n"]
close $channel
set first [lsearch -exact $lef_lines "  OBS"]
set last [lsearch -exact -start $first $lef_lines "  END"]
if {$first < 0 || $last < 0 || $strap_count == 0} {
  puts "Error: no obstruction section in $lef_file, or no M8 strap in the database"
  exit 1
}
set channel [open $lef_file w]
puts -nonewline $channel [join [lreplace $lef_lines $first $last {*}$obstruction] "\n"]
close $channel

# DATABASE COUNTS
# The read-backs compare every view with these figures.
set counts [open $view_dir/readback/database.txt w]
puts $counts "design [$block getName]"
puts $counts "die_um $die_rect"

set ports 0
set supply_ports 0
array set port_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply_ports
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set supply_layers([[$box getTechLayer] getName]) 1
      }
    }
    continue
  }
  incr ports
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![info exists port_layers($layer)]} {
        set port_layers($layer) 0
      }
      incr port_layers($layer)
    }
  }
}
puts $counts "ports $ports"
puts $counts "supply_ports $supply_ports"
foreach layer [lsort [array names port_layers]] {
  puts $counts "port_layer_$layer $port_layers($layer)"
}
puts $counts "supply_layers [lsort [array names supply_layers]]"
puts $counts "m8_straps $strap_count"

set instances 0
set logic_instances 0
set registers 0
array set masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  incr instances
  if {$master ni $physical_only} {
    incr logic_instances
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    incr registers
  }
  if {![info exists masters($master)]} {
    set masters($master) 0
  }
  incr masters($master)
}
puts $counts "instances $instances"
puts $counts "logic_instances $logic_instances"
puts $counts "registers $registers"

# Every signal net with a connection. The netlist also names each port's net.
set nets 0
set pins 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set net_pins [llength [$net getITerms]]
  if {$net_pins + [llength [$net getBTerms]] == 0} {
    continue
  }
  incr nets
  incr pins $net_pins
}
puts $counts "nets $nets"
puts $counts "instance_pins $pins"
foreach master [lsort [array names masters]] {
  puts $counts "master_$master $masters($master)"
}
close $counts
puts "views: $instances instances ($logic_instances logic), $ports ports, $nets nets, $strap_count M8 straps"
