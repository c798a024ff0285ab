# SHIFT GROUPS
# A register belongs to the group whose shift phase opens every clock gate
# between it and the clock ports. Control registers hang from a group gate
# of the clock control, cell-wide registers from a unit gate on the root
# clock whose enables fold in the group enable. The phases at which each
# gate opens are found by holding scan_en and test_mode at 1 and the phase
# counter at each value in turn. Registers that every phase clocks, the
# phase counter and the reset synchronizer, join no group.
proc scan_register_groups {} {
  set block [ord::get_db_block]
  set phase_registers {}
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match {u_clock_ctrl.phase*} [$inst getName]]} {
      lappend phase_registers [$inst getName]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
    }
  }
  set phase_registers [lsort -dictionary $phase_registers]
  if {[llength $phase_registers] != 2} {
    utl::error FLW 920 "expected two phase counter registers in u_clock_ctrl, found [llength $phase_registers]"
  }

  # Phases at which each clock gate passes an edge in shift.
  set held [list [get_ports scan_en] [get_ports test_mode]]
  set_case_analysis 1 $held
  set open [dict create]
  for {set phase 0} {$phase < 4} {incr phase} {
    foreach register $phase_registers bit {0 1} {
      set_case_analysis [expr {($phase >> $bit) & 1 ? 0 : 1}] [get_pins "$register/QN"]
    }
    foreach gate $gates {
      set enable [sta::pin_sim_logic_value [sta::find_pin "$gate/ENA"]]
      set test_enable [sta::pin_sim_logic_value [sta::find_pin "$gate/SE"]]
      if {$enable eq "1" || $test_enable eq "1"} {
        dict set open $gate [expr {[dict exists $open $gate] ? [dict get $open $gate] : 0} | (1 << $phase)]
      }
    }
  }
  unset_case_analysis $held
  foreach register $phase_registers {
    unset_case_analysis [get_pins "$register/QN"]
  }

  # Walk forward from the clock ports, narrowing the phases at each gate.
  set pending {}
  foreach port {core_clk test_clk} {
    lappend pending [list [[$block findBTerm $port] getNet] 15]
  }
  set seen [dict create]
  set groups [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net phases
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen "$net $phases"]} {
      continue
    }
    dict set seen "$net $phases" 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(DFF|SDF)} [$master getName]]} {
        if {$pin eq "CLK"} {
          dict set groups [$inst getName] $phases
        }
      } elseif {[string match ICG* [$master getName]]} {
        if {$pin eq "CLK"} {
          set gate_phases [expr {[dict exists $open [$inst getName]] ? [dict get $open [$inst getName]] : 0}]
          lappend pending [list [[$inst findITerm GCLK] getNet] [expr {$phases & $gate_phases}]]
        }
      } elseif {![$master isBlock]} {
        lappend pending [list [[$inst getFirstOutput] getNet] $phases]
      }
    }
  }

  set result [dict create]
  dict for {name phases} $groups {
    if {$phases == 15} {
      continue
    }
    set group [lsearch {1 2 4 8} $phases]
    if {$group < 0} {
      utl::error FLW 921 "register $name is clocked in shift phases [format %x $phases], not in one"
    }
    dict set result $name $group
  }
  return $result
}
