set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

foreach variable {LIB_FILES REPORT STAGE} {
  if {![info exists ::env($variable)]} {
    puts "FAIL  $variable is not set"
    exit 1
  }
}
if {![info exists ::env(DB)] && !([info exists ::env(DEF)] && [info exists ::env(LEF_FILES)])} {
  puts "FAIL  give DB, or DEF and LEF_FILES"
  exit 1
}

# DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {[info exists ::env(DB)]} {
  set source_file $::env(DB)
  read_db $source_file
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  set source_file $::env(DEF)
  read_def $source_file
}
source [file join [file dirname [info script]] scan_groups.tcl]
set block [ord::get_db_block]
set groups [scan_register_groups]
set chains_per_group 4

# Odb escapes the brackets of flat names. The report gives names as the
# netlist writes them.
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Buffers and inverters by their Liberty function, since repair brings
# clock inverters and hold buffers as well.
set cell_kinds [dict create]
proc cell_kind {master} {
  global cell_kinds
  set name [$master getName]
  if {![dict exists $cell_kinds $name]} {
    set cell [sta::find_liberty_cell $name]
    if {$cell eq "NULL" || $cell eq ""} {
      set kind other
    } elseif {[$cell is_buffer]} {
      set kind buffer
    } elseif {[$cell is_inverter]} {
      set kind inverter
    } else {
      set kind other
    }
    dict set cell_kinds $name $kind
  }
  return [dict get $cell_kinds $name]
}

# CHAIN TRACING
# From a net, follow buffers and inverters to every register pin of the
# given name and every scan_out port that they reach. The result lists
# {kind object inverted}.
proc pin_sinks {net inverted pin_name} {
  set sinks {}
  set pending [list [list $net $inverted]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend sinks [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq $pin_name} {
          lappend sinks [list register $inst $inverted]
        }
        continue
      }
      switch [cell_kind [$inst getMaster]] {
        buffer {
          lappend pending [list [[$inst getFirstOutput] getNet] $inverted]
        }
        inverter {
          lappend pending [list [[$inst getFirstOutput] getNet] [expr {!$inverted}]]
        }
      }
    }
  }
  return $sinks
}

set scan_in_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    dict set scan_in_ports $index $bterm
  }
}
set chain_count [dict size $scan_in_ports]
if {$chain_count != 4 * $chains_per_group} {
  fail "[dict size $scan_in_ports] scan_in ports, expected [expr {4 * $chains_per_group}]"
}

set chains {}
set chained [dict create]
foreach index [lsort -integer [dict keys $scan_in_ports]] {
  set net [[dict get $scan_in_ports $index] getNet]
  set inverted 0
  set registers {}
  set polarities {}
  set scan_out ""
  while {1} {
    set sinks [pin_sinks $net $inverted SI]
    if {[llength $sinks] != 1} {
      set where [expr {[llength $registers] ? "after [plain [[lindex $registers end] getName]]" : "at scan_in\[$index\]"}]
      fail "chain $index: [llength $sinks] scan loads $where, expected one"
      break
    }
    lassign [lindex $sinks 0] kind object inverted
    if {$kind eq "port"} {
      set scan_out [$object getName]
      break
    }
    if {[dict exists $chained [$object getName]]} {
      fail "chain $index: [plain [$object getName]] is already in chain [dict get $chained [$object getName]]"
      break
    }
    dict set chained [$object getName] $index
    lappend registers $object

    # The scan flop has QN only, so the bit inverts in each register.
    set inverted [expr {!$inverted}]
    lappend polarities [expr {$inverted ? "-" : "+"}]
    set net [[$object findITerm QN] getNet]
  }
  if {$scan_out ne "" && $scan_out ne "scan_out\[$index\]"} {
    fail "chain $index: scan_in\[$index\] reaches $scan_out"
  }

  set chain_groups {}
  foreach inst $registers {
    set name [$inst getName]
    lappend chain_groups [expr {[dict exists $groups $name] ? [dict get $groups $name] : "none"}]
  }
  set chain_groups [lsort -unique $chain_groups]
  set expected_group [expr {$index / $chains_per_group}]
  if {$chain_groups ne $expected_group} {
    fail "chain $index: registers of groups {$chain_groups}, expected group $expected_group only"
  }
  lappend chains [dict create index $index group $expected_group registers $registers \
    polarities $polarities scan_out $scan_out inverted $inverted]
}

# SCAN ENABLE
set enabled [dict create]
foreach sink [pin_sinks [[$block findBTerm scan_en] getNet] 0 SE] {
  lassign $sink kind object inverted
  if {$kind eq "register" && !$inverted} {
    dict set enabled [$object getName] 1
  }
}
set missing_enable 0
dict for {name index} $chained {
  if {![dict exists $enabled $name]} {
    incr missing_enable
    if {$missing_enable <= 10} {
      fail "chain $index: SE of [plain $name] is not driven by scan_en"
    }
  }
}

# REGISTERS OUTSIDE THE CHAINS
set excluded {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && ![dict exists $chained [$inst getName]]} {
    set name [plain [$inst getName]]
    if {[string match {u_clock_ctrl.phase\[*} $name]} {
      set reason "shift phase counter, sequences the shift on the ungated root clock"
    } elseif {[string match {u_clock_ctrl.u_reset_sync.*} $name]} {
      set reason "reset synchronizer, asynchronous reset, output forced inactive in test mode"
    } else {
      set reason "not allowed outside a chain"
      fail "register $name is in no chain"
    }
    lappend excluded [list $name [[$inst getMaster] getName] $reason]
  }
}

# BALANCE
set group_counts [dict create 0 0 1 0 2 0 3 0]
set group_lengths [dict create]
foreach chain $chains {
  set length [llength [dict get $chain registers]]
  dict incr group_counts [dict get $chain group] $length
  dict lappend group_lengths [dict get $chain group] $length
}
set counts [dict values $group_counts]
set smallest [tcl::mathfunc::min {*}$counts]
set largest [tcl::mathfunc::max {*}$counts]
set group_spread [expr {$smallest > 0 ? 100.0 * ($largest - $smallest) / $smallest : 100.0}]
if {$group_spread > 2.0} {
  fail [format "groups differ by %.2f%%, allowed 2%%" $group_spread]
}
dict for {group lengths} $group_lengths {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    fail "group $group: chain lengths differ by $spread registers, allowed 1"
  }
}

# REPORT
set report [open $::env(REPORT) w]
puts $report "# Generated by flow/scan_report.tcl from stage $::env(STAGE) ([file tail $source_file])."
puts $report ""
puts $report "# SUMMARY"
puts $report "# chain  group  length  scan_in      scan_out      scan_out polarity"
foreach chain $chains {
  dict with chain {
    set out_name [expr {$scan_out eq "" ? "(broken)" : $scan_out}]
    puts $report [format "  %5d  %5d  %6d  %-11s  %-12s  %s" $index $group [llength $registers] \
      "scan_in\[$index\]" $out_name [expr {$inverted ? "inverted" : "true"}]]
  }
}
puts $report ""
puts $report "# group  registers  chain spread  chain lengths"
dict for {group count} $group_counts {
  set lengths [expr {[dict exists $group_lengths $group] ? [dict get $group_lengths $group] : 0}]
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  puts $report [format "  %5d  %9d  %12d  %s" $group $count $spread [join $lengths " "]]
}
puts $report [format "# total %d registers in %d chains, groups within %.2f%% (limit 2%%)" \
  [dict size $chained] [llength $chains] $group_spread]
puts $report ""
puts $report "# A bit shifted in at scan_in leaves at scan_out after as many edges of its group"
puts $report "# clock as the chain has registers. Each scan flop drives only QN, so every register"
puts $report "# inverts the bit, and the polarity column counts these and any inverters on the path."
puts $report "# In the lists below the first register takes scan_in, and the sign gives the"
puts $report "# polarity at its QN against scan_in."
puts $report ""
puts $report "# REGISTERS IN NO CHAIN"
foreach item [lsort -index 0 $excluded] {
  lassign $item name master reason
  puts $report "#   $name ($master): $reason"
}
puts $report ""
puts $report "# CHECKS"
if {[llength $failures] == 0} {
  puts $report "# all rules met"
} else {
  foreach message $failures {
    puts $report "# FAIL $message"
  }
}
foreach chain $chains {
  dict with chain {
    puts $report ""
    puts $report "chain $index group $group length [llength $registers]"
    foreach inst $registers polarity $polarities {
      puts $report "  $polarity [plain [$inst getName]]"
    }
  }
}
close $report

foreach message $failures {
  puts "FAIL  $message"
}
puts "[llength $chains] chains, [dict size $chained] registers, [llength $excluded] outside, report in $::env(REPORT)"
if {[llength $failures] > 0} {
  exit 1
}
