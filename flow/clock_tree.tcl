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
