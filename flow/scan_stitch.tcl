source [file join [file dirname [info script]] scan_groups.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains_per_group 4
set column_width [expr {10 * $dbu}]

# Driver side of an input port: the buffer that the flow put on it, if any.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst getFirstOutput] getNet]
    }
  }
  return $net
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order registers west to east in columns, turning at the top and bottom of
# each column, so that consecutive registers are neighbours.
proc snake {registers column_width {westward 0}} {
  set keyed {}
  foreach inst $registers {
    lassign [location $inst] x y
    set column [expr {$x / $column_width}]
    if {$westward} {
      set column [expr {-$column}]
    }
    set key_y [expr {($column % 2) ? -$y : $y}]
    lappend keyed [list $column $key_y $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# CHAINS BY LOCATION
# Each group is cut into four bands of equal count from south to north. A
# chain runs east through the lower half of its band and back west through
# the upper half, so both of its ends lie toward the test pins on the west
# edge.
set groups [scan_register_groups]
set members [dict create]
dict for {name group} $groups {
  dict lappend members $group [$block findInst $name]
}
set chains {}
foreach group [lsort -integer [dict keys $members]] {
  set by_height {}
  foreach inst [dict get $members $group] {
    lappend by_height [list [lindex [location $inst] 1] $inst]
  }
  set by_height [lsort -integer -index 0 $by_height]
  set count [llength $by_height]
  set start 0
  for {set band 0} {$band < $chains_per_group} {incr band} {
    set length [expr {$count / $chains_per_group + ($band < $count % $chains_per_group ? 1 : 0)}]
    set slice [lrange $by_height $start [expr {$start + $length - 1}]]
    set half [expr {$length / 2}]
    set lower {}
    set upper {}
    foreach item [lrange $slice 0 [expr {$half - 1}]] { lappend lower [lindex $item 1] }
    foreach item [lrange $slice $half end] { lappend upper [lindex $item 1] }
    lappend chains [list $group [concat [snake $lower $column_width] [snake $upper $column_width 1]]]
    incr start $length
  }
}

# STITCHING
set scan_enable [port_net scan_en]
set tie_cells {}
set index 0
foreach chain $chains {
  lassign $chain group registers
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $registers {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]__qn"]
    }
    set previous [$output getNet]
  }

  # The RTL ties scan_out low. Its driver, the port buffer or the tie cell
  # itself, now takes the chain's last register instead.
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [$out_net getFirstOutput]
  set driver_inst [$driver getInst]
  if {[string match BUF* [[$driver_inst getMaster] getName]]} {
    set input [$driver_inst findITerm A]
    set tie_net [$input getNet]
    $input connect $previous
    lappend tie_cells [[$tie_net getFirstOutput] getInst]
  } else {
    $driver disconnect
    lappend tie_cells $driver_inst
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set pin_box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
    $buffer setLocation [expr {max([$pin_box xMin], [[$block getCoreArea] xMin])}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
  }
  incr index
}
foreach tie [lsort -unique $tie_cells] {
  set net [[$tie getFirstOutput] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# The new output buffers need their supply pins joined.
global_connect

# SCAN REPORT
set excluded {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && ![dict exists $groups [$inst getName]]} {
    lappend excluded [$inst getName]
  }
}
set report [open $::env(SCAN_REPORT) w]
puts $report "# chain  group  length  scan_in  scan_out  wire_um"
set index 0
foreach chain $chains {
  lassign $chain group registers
  set wire 0
  set previous ""
  foreach inst $registers {
    set here [location $inst]
    if {$previous ne ""} {
      set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  puts $report [format "%5d  %5d  %6d  scan_in\[%d\]  scan_out\[%d\]  %7.0f" \
    $index $group [llength $registers] $index $index [expr {$wire / double($dbu)}]]
  incr index
}
puts $report ""
puts $report "# Every scan flop inverts from SI to QN, so a bit leaves a chain of odd"
puts $report "# length inverted. Registers on the ungated root clock are in no chain:"
foreach name [lsort -dictionary $excluded] {
  puts $report "#   $name"
}
set index 0
foreach chain $chains {
  lassign $chain group registers
  puts $report ""
  puts $report "chain $index group $group"
  foreach inst $registers {
    puts $report "  [$inst getName]"
  }
  incr index
}
close $report
utl::info FLW 930 "[llength $chains] chains stitched, report in $::env(SCAN_REPORT)"
