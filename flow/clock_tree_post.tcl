# SRAM CLOCK LATENCY
# Each SRAM gets a clock buffer of its own beside the leaf buffer of the
# buffer-group tree nearest to its clock pins, which keeps the macro's pin
# load off the register leaves. A link memory's buffer hangs beside the leaf.
# A bank gets two buffers in a row on the leaf's output, so it is clocked two
# stages after the registers around it: its read data had about 180 ps to
# spare at global route, while the paths into it (write placement, and the
# next-cell chase from the link memories) are the longest in the design.
# The lag adds to the hold margin of the paths from the bank outputs, and
# takes as much from the bank inputs, whose hold comes from hold repair
# (in run R9 the repair at global route began at the bank write data, 99.8 ps
# short). BANK_CLOCK_LEAD and LINK_CLOCK_LEAD count
# buffer levels up the tree from the leaf's input; -N hangs a chain of N
# buffers on the leaf's output.
set block [ord::get_db_block]
set bank_clock_lead [expr {[info exists ::env(BANK_CLOCK_LEAD)] ? $::env(BANK_CLOCK_LEAD) : -1}]
set link_clock_lead [expr {[info exists ::env(LINK_CLOCK_LEAD)] ? $::env(LINK_CLOCK_LEAD) : 0}]
set sram_clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc clock_sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr count
    }
  }
  return $count
}

proc is_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match CKBUF* $master]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Walk the buffer-group tree from its gate to the buffers that drive registers.
set gate [$block findInst u_clock_ctrl.u_gate_g0.u_icg]
set pending [list [[$gate findITerm GCLK] getNet]]
set leaf_buffers {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_tree_buffer $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    lappend pending $output
    if {[clock_sink_count $output] > 0} {
      lappend leaf_buffers $inst
    }
  }
}
if {![llength $leaf_buffers]} {
  utl::error FLW 954 "no leaf buffers found under the buffer-group gate"
}
utl::info FLW 955 "[llength $leaf_buffers] leaf buffers under the buffer-group gate"

# Clock pins of one SRAM share its buffer.
set sram_pins [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name old_net
  dict lappend sram_pins $inst_name $pin_name
}

dict for {inst_name pin_names} $sram_pins {
  set inst [$block findInst $inst_name]
  set box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set lead [expr {[string match fakeram* [[$inst getMaster] getName]] ? $bank_clock_lead : $link_clock_lead}]
  set sibling $best
  for {set level 0} {$level < $lead} {incr level} {
    set parent [net_driver [[$sibling findITerm A] getNet]]
    if {$parent eq "" || ![is_tree_buffer $parent]} {
      break
    }
    set sibling $parent
  }
  if {$lead < 0} {
    set source_net [[$sibling findITerm Y] getNet]
  } else {
    set source_net [[$sibling findITerm A] getNet]
  }
  set name [string map {\\ "" [ _ ] _ . _} $inst_name]
  set stages [expr {$lead < 0 ? -$lead : 1}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set suffix [expr {$stage == $stages ? "" : "_$stage"}]
    set buffer [odb::dbInst_create $block $sram_clock_master "clkbuf_sram_$name$suffix"]
    set clock_net [odb::dbNet_create $block "clknet_sram_$name$suffix"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $clock_net
    set side [expr {$pin_x < [lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth] / 2 ? -1 : 1}]
    $buffer setLocation [expr {$pin_x + $side * 2000 * $stage}] $pin_y
    $buffer setPlacementStatus PLACED
    set source_net $clock_net
  }
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $clock_net
  }
  utl::info FLW 956 [format "%s (%s) behind %d buffers of its own at lead %d beside %s, %.1f um away" \
    $inst_name [join $pin_names /] $stages $lead [$sibling getName] [expr {$best_distance / 1000.0}]]
}
global_connect
detailed_placement

# TIMING REPAIR
# Input and output budgets count from the mean clock arrival, which exists
# only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# CLOCK ARRIVALS BY GATE
source [file join [file dirname [info script]] clock_arrivals.tcl]
clock_arrival_table [clock_gate_arrivals] "clock arrivals by gate after the tree"
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
