set block [ord::get_db_block]
set die [$block getDieArea]
set tech [ord::get_db_tech]

# Spread ports evenly over one stretch of a die edge, in list order, on the
# routing tracks of the layer.
proc place_edge_pins {ports side from to layer_name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$side in {south north}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set low [expr {round($from * $dbu)}]
  set high [expr {round($to * $dbu)}]
  set usable {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend usable $track
    }
  }
  set count [llength $ports]
  if {$count > [llength $usable]} {
    utl::error FLW 901 "[llength $usable] $layer_name tracks for $count pins on the $side edge"
  }
  set step [expr {double([llength $usable]) / $count}]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set depth [expr {4 * $width}]
  set inset [expr {$depth / 2}]
  set top [expr {[$die yMax] / double($dbu)}]
  set right [expr {[$die xMax] / double($dbu)}]
  set index 0
  foreach port $ports {
    set track [lindex $usable [expr {int(($index + 0.5) * $step)}]]
    set position [expr {$track / double($dbu)}]
    switch $side {
      south { set location [list $position $inset] ; set size [list $width $depth] }
      north { set location [list $position [expr {$top - $inset}]] ; set size [list $width $depth] }
      west  { set location [list $inset $position] ; set size [list $depth $width] }
      east  { set location [list [expr {$right - $inset}] $position] ; set size [list $depth $width] }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set dbu [$tech getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set corner_gap 4.0

# PORTS 0 TO 2 SOUTH, 3 TO 5 NORTH
# Each port takes a third of its edge, west to east. Inputs and outputs
# alternate so that the beat buses leave the edge as evenly as they arrive.
set third [expr {($die_width - 2 * $corner_gap) / 3.0}]
foreach {port side slot} {0 south 0 1 south 1 2 south 2 3 north 0 4 north 1 5 north 2} {
  set ports {}
  foreach group {rx_valid rx_sop rx_eop rx_ready cr_valid cr_class* cr_hdr* cr_data*} {
    lappend ports {*}[ports_matching p${port}_$group]
  }
  foreach in [ports_matching p${port}_rx_data*] out [ports_matching p${port}_tx_data*] {
    lappend ports $in $out
  }
  foreach group {tx_valid tx_sop tx_eop tx_ready rel_valid rel_class* rel_hdr* rel_data*} {
    lappend ports {*}[ports_matching p${port}_$group]
  }
  set from [expr {$corner_gap + $slot * $third + 1.0}]
  place_edge_pins $ports $side $from [expr {$from + $third - 2.0}] M5
}

# PASS-THROUGH WEST AND EAST, TEST PINS WEST
# Bit i of each direction sits at the same height on both edges, so that
# the crossing wires run straight. The test pins and clocks take the middle
# of the west edge. These pins are on M6 because the outer bank columns
# stand on the core edge and block M1 to M4 behind most of them.
set west_low {}
set west_high {}
set east_low {}
set east_high {}
foreach in [ports_matching pt_w_in*] out [ports_matching pt_w_out*] \
        east_out [ports_matching pt_e_out*] east_in [ports_matching pt_e_in*] {
  if {[llength $west_low] < 256} {
    lappend west_low $in $out
    lappend east_low $east_out $east_in
  } else {
    lappend west_high $in $out
    lappend east_high $east_out $east_in
  }
}
set test_ports {}
foreach group {scan_in* scan_out* scan_en test_mode core_rst_n test_clk core_clk} {
  lappend test_ports {*}[ports_matching $group]
}
set middle [expr {$die_height / 2.0}]
set test_span [expr {0.4 * [llength $test_ports]}]
set test_low [expr {$middle - $test_span / 2.0}]
set test_high [expr {$middle + $test_span / 2.0}]
place_edge_pins $west_low west $corner_gap [expr {$test_low - 1.0}] M6
place_edge_pins $test_ports west $test_low $test_high M6
place_edge_pins $west_high west [expr {$test_high + 1.0}] [expr {$die_height - $corner_gap}] M6
place_edge_pins $east_low east $corner_gap [expr {$test_low - 1.0}] M6
place_edge_pins $east_high east [expr {$test_high + 1.0}] [expr {$die_height - $corner_gap}] M6

# Every port must have a place by now. The pins are left fixed so that the
# flow's own pin placer, which runs again before global placement, keeps them.
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 902 "port [$bterm getName] has no side"
  }
}
