foreach variable {DEF LEF_FILES REPORT SLVT_MAX_PCT} {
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

# CELLS BY THRESHOLD VOLTAGE
# Counted are the standard cells that carry logic. Taps, fillers and decaps
# (LEF classes CORE WELLTAP and CORE SPACER) and macros are left out. A cell
# whose name gives no known flavour stops the count.
set counts [dict create SL 0 L 0 R 0]
set areas [dict create SL 0.0 L 0.0 R 0.0]
set skipped 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_WELLTAP CORE_SPACER} || [$master isBlock]} {
    incr skipped
    continue
  }
  if {![string match CORE* $type]} {
    lappend unknown "[$inst getName]:$type"
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    lappend unknown "[$inst getName]:[$master getName]"
    continue
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] \
    + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
set area [tcl::mathop::+ {*}[dict values $areas]]
line "design      [$block getName]"
line "layout      $::env(DEF)"
line ""
line [format "%-8s %9s %8s %12s %8s" flavour cells share "area (um2)" share]
foreach flavour {SL L R} {
  set count [dict get $counts $flavour]
  set flavour_area [dict get $areas $flavour]
  line [format "%-8s %9d %7.2f%% %12.1f %7.2f%%" $flavour $count \
    [expr {$cells ? 100.0 * $count / $cells : 0.0}] $flavour_area \
    [expr {$area > 0 ? 100.0 * $flavour_area / $area : 0.0}]]
}
line [format "%-8s %9d %8s %12.1f" total $cells "" $area]
line "physical cells and macros left out: $skipped"
line ""

if {[llength $unknown] > 0} {
  line "FAIL  slvt_share             [llength $unknown] cells of no known flavour: [lrange $unknown 0 4]"
  exit 1
}
if {$cells == 0} {
  line "FAIL  slvt_share             no standard cells in $::env(DEF)"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set limit $::env(SLVT_MAX_PCT)
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
line [format "%-4s  slvt_share             %.2f%% of cells are SLVT (at most %s%%), %.2f%% of their area" \
  $verdict $share $limit [expr {100.0 * [dict get $areas SL] / $area}]]
close $report
exit [expr {$verdict ne "PASS"}]
