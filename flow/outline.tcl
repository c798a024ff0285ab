foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design swc_core

set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# AREA
# Every register is counted as the scan flop that replaces it after the
# floorplan.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQN?x(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
    set scan_master [$db findMaster SDFHx[expr {min($size, 4)}]_$suffix]
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
  }
}

# CORE AT 1.6:1 AND 48%
# Taps stand about every 25 um in each row, with one at each end of a row.
set row_height 0.27
set site_width 0.054
set tap_area [master_area [$db findMaster TAPCELL_ASAP7_75t_L]]
set tap_area_total 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set total [expr {$cell_area + $scan_growth + $macro_area + $tap_area_total}]
  set rows [expr {int(ceil(sqrt($total / 0.48 / 1.6) / $row_height))}]
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {1.6 * $core_height}]
  set tap_area_total [expr {$rows * ($core_width / 25.0 + 2) * $tap_area}]
}

# Margins of 32 sites and 4 rows keep the die at 1.6:1 as well.
set margin_x [expr {32 * $site_width}]
set margin_y [expr {4 * $row_height}]
set utilization [expr {100.0 * $total / ($core_width * $core_height)}]
puts [format "cells %.0f um2, scan growth %.0f um2, taps %.0f um2, macros %.0f um2, total %.0f um2" \
  $cell_area $scan_growth $tap_area_total $macro_area $total]
puts [format "core %.3f x %.3f um (%d rows), %.1f%% utilization" $core_width $core_height $rows $utilization]
puts [format "export DIE_AREA         = 0 0 %.3f %.3f" [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
puts [format "export CORE_AREA        = %.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
