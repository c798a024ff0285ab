foreach variable {DEF LEF_FILES LIB_FILES CORNER RC_FILE REPORT \
    LATENCY_MAX_PS TEST_LATENCY_MAX_PS SKEW_MAX_PS BANK_LAG_MIN_PS BANK_LAG_MAX_PS LINK_OFFSET_MAX_PS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL  setup                  $variable is not set"
    exit 1
  }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [concat $::env(DEF) $::env(LEF_FILES) $::env(LIB_FILES) $::env(RC_FILE) $spef] {
  if {![file readable $file]} {
    puts "FAIL  setup                  cannot read $file"
    exit 1
  }
}
set report [open $::env(REPORT) w]
proc line {text} {
  global report
  puts $text
  puts $report $text
}
set failures 0
proc result {name ok detail} {
  global failures
  line [format "%-4s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)
set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_groups.tcl]

# SINKS
# Registers go by shift group. The phase counter and the reset synchronizer
# take every edge of the root clock, so they form a row of their own and
# stay out of the skew.
if {[catch {scan_register_groups} group_of]} {
  result "clock_$::env(CORNER)" 0 "shift groups not found: $group_of"
  exit 1
}
set sinks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    set name [$inst getName]
    set row [expr {[dict exists $group_of $name] ? "group [dict get $group_of $name]" : "root"}]
    dict lappend sinks $row "$name/CLK"
  } elseif {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $pin_name]
      if {$pin ne "NULL" && [get_property $pin is_clock]} {
        dict lappend sinks sram $pin_name
      }
    }
  }
}

# PARASITICS
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  source $::env(RC_FILE)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

line "design      [$block getName]"
line "layout      $::env(DEF)"
line "corner      $::env(CORNER), one corner loaded"
line "parasitics  $parasitics"
line "insertion   latest rising arrival at the clock pin from the clock port, propagated, no derate (ps)"
line ""

# INSERTION DELAY
# The timer also carries unclocked arrivals from the other inputs into the
# clock network, and the pin property gives the latest of all of them. The
# arrival of the clock itself is therefore read from the arrival report.
proc arrivals {clock pins} {
  set values {}
  foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      return [list 0 "$name not found"]
    }
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+) " $text -> arrival]} {
      return [list 0 "$name has no rising arrival of $clock: [string map {\n { | }} [string trim $text]]"]
    }
    lappend values $arrival
  }
  return [list 1 $values]
}

proc summary {label values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  line [format "  %-9s %7d %9.1f %9.1f %9.1f %9.1f" $label [llength $values] $low $high $mean [expr {$high - $low}]]
  return [list $low $high $mean]
}

# Each clock is measured with the clock mux set as in its own modes.
set rows {{group 0} {group 1} {group 2} {group 3} root sram}
foreach {port test_mode} {core_clk 0 test_clk 1} {
  foreach clock [get_clocks -quiet *] {
    delete_clock $clock
  }
  set_case_analysis $test_mode [get_ports test_mode]
  create_clock -name $port -period 10000 [get_ports $port]
  set_propagated_clock [get_clocks $port]

  line "clock $port (test_mode $test_mode)"
  line [format "  %-9s %7s %9s %9s %9s %9s" sinks count min max mean spread]
  set measured [dict create]
  foreach row $rows {
    if {![dict exists $sinks $row]} {
      result "clock_$port" 0 "no $row sinks"
      continue
    }
    lassign [arrivals $port [dict get $sinks $row]] ok values
    if {!$ok} {
      result "clock_$port" 0 "$row: $values"
      continue
    }
    dict set measured $row $values
    summary $row $values
  }
  set registers {}
  foreach row {{group 0} {group 1} {group 2} {group 3}} {
    if {[dict exists $measured $row]} {
      lappend registers {*}[dict get $measured $row]
    }
  }
  if {[llength $registers] == 0} {
    line ""
    continue
  }
  lassign [summary groups $registers] low high mean

  # SRAMS
  # Each SRAM clock pin against the register mean of this corner: a bank
  # must trail it within its window, a link memory must lie close to it.
  set outside {}
  set offsets {}
  if {[dict exists $measured sram]} {
    line ""
    foreach name [dict get $sinks sram] value [dict get $measured sram] {
      set offset [expr {$value - $mean}]
      lappend offsets $offset
      if {[string match *g_bank* $name]} {
        set ok [expr {$offset >= $::env(BANK_LAG_MIN_PS) && $offset <= $::env(BANK_LAG_MAX_PS)}]
      } else {
        set ok [expr {abs($offset) <= $::env(LINK_OFFSET_MAX_PS)}]
      }
      line [format "  %-56s %9.1f %+8.1f" $name $value $offset]
      if {!$ok} {
        lappend outside [format "%s %+.1f" $name $offset]
      }
    }
  }
  line ""

  set latency_max [expr {$port eq "test_clk" ? $::env(TEST_LATENCY_MAX_PS) : $::env(LATENCY_MAX_PS)}]
  result "latency_$port" [expr {$high <= $latency_max}] \
    [format "latest register %.1f ps (at most %s)" $high $latency_max]
  result "skew_$port" [expr {$high - $low <= $::env(SKEW_MAX_PS)}] \
    [format "registers of the four groups spread over %.1f ps (at most %s)" [expr {$high - $low}] $::env(SKEW_MAX_PS)]
  if {[llength $offsets] > 0} {
    result "sram_$port" [expr {[llength $outside] == 0}] \
      [format "SRAM clock pins %+.1f to %+.1f ps from the register mean (banks +%s to +%s, links within %s) %s" \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
        $::env(BANK_LAG_MIN_PS) $::env(BANK_LAG_MAX_PS) $::env(LINK_OFFSET_MAX_PS) [lrange $outside 0 2]]
  }
  line ""
}

result "clock_$::env(CORNER)" [expr {$failures == 0}] "$failures results outside their limits"
close $report
exit [expr {$failures > 0}]
