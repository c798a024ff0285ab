# CLOCK ROOT
# The clock mux and the four group gates form the root of every tree. They are
# moved together to the middle of the core, so that the four shift groups,
# which share one test clock, see the same latency down to their gates.
set block [ord::get_db_block]
set core [$block getCoreArea]
set center_x [expr {[$core xMin] + [$core dx] / 2}]
set center_y [expr {[$core yMin] + [$core dy] / 2}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set group_gates {}
for {set group 0} {$group < 4} {incr group} {
  set gate [$block findInst "u_clock_ctrl.u_gate_g$group.u_icg"]
  if {$gate eq "NULL"} {
    utl::error FLW 950 "group clock gate $group not found"
  }
  lappend group_gates $gate
}

set root_net [[[lindex $group_gates 0] findITerm CLK] getNet]
set clock_mux ""
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set clock_mux [$iterm getInst]
  }
}
if {$clock_mux eq ""} {
  utl::error FLW 951 "no driver on the root clock net [$root_net getName]"
}

# Gates in rows above and below the mux, 20 sites to each side.
set root_cells [list $clock_mux {*}$group_gates]
set offsets {{0 0} {-20 1} {20 1} {-20 -1} {20 -1}}
foreach inst $root_cells offset $offsets {
  set x [expr {$center_x + [lindex $offset 0] * $site_width}]
  set y [expr {$center_y + [lindex $offset 1] * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  utl::info FLW 952 "[$inst getName] ([[$inst getMaster] getName]) moved to [format {%.3f %.3f} \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]] um"
}
# CLOCK TRUNKS
# Both clock pins sit in the middle of the west edge, some 170 um from the
# mux. Left as bare wires they cost about 490 ps (core_clk) and 570 ps
# (test_clk) before the root. Each gets a straight trunk of BUFx12 buffers
# at most 40 um apart along the pin's row, then up or down to the mux.
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set trunk_step 40000
set mux_box [$clock_mux getBBox]
set mux_x [expr {([$mux_box xMin] + [$mux_box xMax]) / 2}]
set mux_y [expr {([$mux_box yMin] + [$mux_box yMax]) / 2}]
foreach port {core_clk test_clk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # A port buffer from the placement's repair stays at the pin and drives the trunk.
  set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : {}}}]
  set loads [lsearch -all -inline -not $loads {}]
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    set port_buffer [lindex $loads 0]
    $port_buffer setLocation [expr {max(int($pin_x), [$core xMin])}] [expr {int($pin_y)}]
    $port_buffer setPlacementStatus PLACED
    $port_buffer setDoNotTouch 1
    set port_net [[$port_buffer findITerm Y] getNet]
  }
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set length [expr {abs($mux_x - $pin_x) + abs($mux_y - $pin_y)}]
  set count [expr {max(1, int(ceil(double($length) / $trunk_step)))}]
  set driver_net $port_net
  for {set index 0} {$index < $count} {incr index} {
    # Stage points along the L from the pin to the mux, the last one short of it.
    set along [expr {double($length) * $index / $count}]
    set run_x [expr {abs($mux_x - $pin_x)}]
    if {$along <= $run_x} {
      set x [expr {$pin_x + ($mux_x > $pin_x ? 1 : -1) * $along}]
      set y $pin_y
    } else {
      set x $mux_x
      set y [expr {$pin_y + ($mux_y > $pin_y ? 1 : -1) * ($along - $run_x)}]
    }
    set x [expr {max($x, [$core xMin])}]
    if {$index == 0 && $port_net ne [$bterm getNet]} {
      set x [expr {$x + $trunk_step / 4}]
    }
    set buffer [odb::dbInst_create $block $trunk_master "${port}_trunk_${index}_buf"]
    set net [odb::dbNet_create $block "${port}_trunk_${index}"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    # test_clk is no clock in the flow's constraints, so repair would take its trunk for data buffers.
    $buffer setDoNotTouch 1
    set driver_net $net
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $driver_net
  }
  utl::info FLW 954 "$port: trunk of $count buffers over [format %.1f [expr {$length / 1000.0}]] um to [llength $sinks] sinks"
}

source [file join [file dirname [info script]] scan_enable_tree.tcl]
detailed_placement
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
}

# SRAM CLOCK PINS
# The tree builder would put every macro on one early tree of its own. The
# banks and link memories are taken off the clock here, and hung on the
# register tree of the buffer group once it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 953 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock"

# CLOCK WIRES
# Clock nets are routed on M4 and up with a non-default rule, and estimated
# with the resistance of M5 rather than the platform's average.
set_wire_rc -clock -layer M5
