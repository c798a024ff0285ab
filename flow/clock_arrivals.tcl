# CLOCK ARRIVALS BY GATE
# Every register is filed under the clock gate above it, or under the root
# when no gate lies between it and the clock mux. SRAM clock pins are filed
# one by one. Arrivals are the latest rising clock edge at the clock pin as
# the timer has it, propagated and derated, in ps. With both corners loaded
# that is the slow corner's. The pin property would also carry unclocked
# arrivals into the clock network, but with test_mode held at 0 none reach
# it, and it agrees with report_arrival.

proc clock_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match CKBUF* $master] || [string match HB* $master]}]
}

proc clock_gate_cells {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
}

# Register and SRAM clock pins reached from a net through tree buffers alone.
proc clock_leaf_pins {net} {
  set registers {}
  set srams {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend srams "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[clock_tree_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]} {
        lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $registers $srams]
}

proc clock_pin_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    utl::error FLW 990 "clock pin $name not found"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    utl::error FLW 991 "clock pin $name has no arrival"
  }
  return $arrival
}

proc clock_arrival_stats {names} {
  set values [lmap name $names {clock_pin_arrival $name}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $mean $low $high]
}

# Dict from gate name (or "root") to {count mean min max}, plus one entry
# per SRAM clock pin.
proc clock_gate_arrivals {} {
  set block [ord::get_db_block]
  set result [dict create]
  set srams {}
  foreach gate [clock_gate_cells] {
    lassign [clock_leaf_pins [[$gate findITerm GCLK] getNet]] registers gate_srams
    lappend srams {*}$gate_srams
    if {[llength $registers]} {
      dict set result [$gate getName] [clock_arrival_stats $registers]
    }
  }
  set net [[[$block findInst u_clock_ctrl.u_gate_g0.u_icg] findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [clock_tree_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  lassign [clock_leaf_pins $net] registers root_srams
  if {[llength $registers]} {
    dict set result root [clock_arrival_stats $registers]
  }
  foreach name [concat $srams $root_srams] {
    dict set result $name [clock_arrival_stats [list $name]]
  }
  return $result
}

proc clock_arrival_table {arrivals {title "clock arrivals"}} {
  utl::info FLW 992 "$title (ps, slow corner, latest rising edge)"
  puts [format "  %-58s %6s %7s %7s %7s %7s" gate registers mean min max spread]
  dict for {name stats} $arrivals {
    lassign $stats count mean low high
    puts [format "  %-58s %6d %7.1f %7.1f %7.1f %7.1f" $name $count $mean $low $high [expr {$high - $low}]]
  }
}
