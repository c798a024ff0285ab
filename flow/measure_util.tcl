foreach variable {DEF LEF_FILES REPORT UTIL_MAX_PCT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL  setup                  $variable is not set"
    exit 1
  }
}
foreach file [concat $::env(DEF) $::env(LEF_FILES)] {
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

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# AREA BY KIND
# Utilization counts standard cells, taps and macros over the core, as the
# floorplan was sized. Fillers and decaps (LEF class CORE SPACER) only fill
# gaps and are listed apart. Any other class stops the measurement.
set kinds {cells taps macros spacers}
set counts [dict create cells 0 taps 0 macros 0 spacers 0]
set areas [dict create cells 0.0 taps 0.0 macros 0.0 spacers 0.0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {$type eq "CORE_SPACER"} {
    set kind spacers
  } elseif {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set kind cells
  } else {
    lappend unknown "[$inst getName]:$type"
    continue
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] \
    + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
line "design      [$block getName]"
line "layout      $::env(DEF)"
line [format "core        %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}] $core_area]
line ""
line [format "%-26s %9s %12s %8s" kind count "area (um2)" "of core"]
foreach kind $kinds label {"standard cells" "tap cells" "macros" "fillers and decaps"} {
  line [format "%-26s %9d %12.1f %7.2f%%" $label [dict get $counts $kind] [dict get $areas $kind] \
    [expr {100.0 * [dict get $areas $kind] / $core_area}]]
}
line ""

if {[llength $unknown] > 0} {
  line "FAIL  utilization            [llength $unknown] instances of no known kind: [lrange $unknown 0 4]"
  exit 1
}
if {[dict get $counts cells] == 0 || $core_area <= 0} {
  line "FAIL  utilization            no standard cells or no core rows in $::env(DEF)"
  exit 1
}

# Density of the area that macros leave free, for comparison with the placer's target density.
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set free [expr {$core_area - [dict get $areas macros]}]
line [format "INFO  free_density           %.2f%% of the core outside macros holds cells and taps" \
  [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps]) / $free}]]
set utilization [expr {100.0 * $used / $core_area}]
set limit $::env(UTIL_MAX_PCT)
set verdict [expr {$utilization <= $limit ? "PASS" : "FAIL"}]
line [format "%-4s  utilization            %.2f%% of the core holds cells, taps and macros (at most %s%%, floorplan sized for 48%%)" \
  $verdict $utilization $limit]
close $report
exit [expr {$verdict ne "PASS"}]
