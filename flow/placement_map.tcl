foreach variable {DEF LEF_FILES REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "ERROR  $variable is not set"
    exit 1
  }
}
foreach file [concat $::env(DEF) $::env(LEF_FILES)] {
  if {![file readable $file]} {
    puts "ERROR  cannot read $file"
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
set core [$block getCoreArea]
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# CENTRAL CHANNEL
# The channel lies between the inner bank columns: the banks nearest the
# core centre on either side of it.
set channel_west [$core xMin]
set channel_east [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {g_bank\\?\[} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $core_middle_x} {
    set channel_west [expr {max($channel_west, [$box xMax])}]
  } elseif {[$box xMin] >= $core_middle_x} {
    set channel_east [expr {min($channel_east, [$box xMin])}]
  }
}
if {$channel_west == [$core xMin] || $channel_east == [$core xMax]} {
  line "ERROR  no bank columns on both sides of the core centre"
  exit 1
}

# UNITS BY NAME
# Registers and named logic carry their unit in the instance name. The
# buffers of the clock and scan-enable trees form a group of their own.
set unit_patterns {
  {^g_ingress\\?\[(\d+)\\?\]}  ingress
  {^g_egress\\?\[(\d+)\\?\]}   egress
  {^u_buffer_mgr\.}            {buffer manager}
  {^u_bridge_cfg\.}            {bridge registers}
  {^u_passthru_}               pass-through
  {^u_clock_ctrl\.}            {clock control}
  {^g_pair\\?\[}               {bank pairs}
  {^(clkbuf|scan_en_)}         {clock and scan_en trees}
}
proc named_unit {name} {
  global unit_patterns
  foreach {pattern unit} $unit_patterns {
    if {[regexp $pattern $name -> number]} {
      return [expr {$unit in {ingress egress} ? "$unit $number" : $unit}]
    }
  }
  return ""
}

array set area {}
array set center_x {}
array set center_y {}
array set label {}
set cells {}
set named 0
set tap_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    lappend tap_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  if {![string match CORE* $type]} {
    line "ERROR  [$inst getName] has LEF class $type"
    exit 1
  }
  set name [$inst getName]
  lappend cells $name
  set area($name) [expr {double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
  set center_x($name) [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y($name) [expr {([$box yMin] + [$box yMax]) / 2}]
  set unit [named_unit $name]
  if {$unit ne ""} {
    set label($name) $unit
    incr named
  }
}

# CONNECTIONS
# Clock, scan-in and scan-enable pins join registers of different units and
# are left out, as are nets of more than 64 pins (resets, selects, test
# mode). A net on the cell data pins of the banks, or on the read data of a
# link memory, belongs to the crossbars.
set crossbar_pins {wd_in rd_out rdata_out}
set max_pins 64
array set cell_nets {}
array set net_cells {}
set crossbar_cells {}
set net_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set members {}
  set crossbar 0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    if {[$mterm getSigType] ne "SIGNAL" || $pin in {SI SE}} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      if {[regsub {\[.*} $pin {}] in $crossbar_pins} {
        set crossbar 1
      }
      continue
    }
    lappend members [$inst getName]
  }
  if {[llength $members] > $max_pins} {
    continue
  }
  if {$crossbar} {
    lappend crossbar_cells {*}$members
  }
  if {[llength $members] < 2} {
    continue
  }
  incr net_index
  set net_cells($net_index) $members
  foreach name $members {
    lappend cell_nets($name) $net_index
  }
}

# ATTRIBUTION
# Every other cell takes the unit that most of its attributed neighbours
# have, one level of logic per pass, and of units with equal votes the one
# with the nearest neighbour. Unnamed cells up to two levels from a bank
# data pin go to the crossbars. Tree buffers give no vote.
array set on_crossbar {}
foreach name $crossbar_cells {
  set on_crossbar($name) 1
}
set crossbar_levels 2
set pending {}
foreach name $cells {
  if {![info exists label($name)]} {
    lappend pending $name
  }
}
set pass 0
array set attributed_by_pass {}
while {[llength $pending] > 0} {
  incr pass
  set found {}
  foreach name $pending {
    if {$pass == 1 && [info exists on_crossbar($name)]} {
      lappend found $name crossbars
      continue
    }
    if {![info exists cell_nets($name)]} {
      continue
    }
    array unset votes
    array unset nearest
    foreach index $cell_nets($name) {
      foreach other $net_cells($index) {
        if {![info exists label($other)] || $label($other) eq "clock and scan_en trees"} {
          continue
        }
        set unit $label($other)
        incr votes($unit)
        set distance [expr {abs($center_x($other) - $center_x($name)) \
          + abs($center_y($other) - $center_y($name))}]
        if {![info exists nearest($unit)] || $distance < $nearest($unit)} {
          set nearest($unit) $distance
        }
      }
    }
    if {[array size votes] == 0} {
      continue
    }
    if {$pass <= $crossbar_levels && [info exists votes(crossbars)]} {
      lappend found $name crossbars
      continue
    }
    set best ""
    foreach unit [array names votes] {
      if {$best eq "" || $votes($unit) > $votes($best) \
          || ($votes($unit) == $votes($best) && $nearest($unit) < $nearest($best))} {
        set best $unit
      }
    }
    lappend found $name $best
  }
  if {[llength $found] == 0} {
    break
  }
  foreach {name unit} $found {
    set label($name) $unit
  }
  set attributed_by_pass($pass) [expr {[llength $found] / 2}]
  set left {}
  foreach name $pending {
    if {![info exists label($name)]} {
      lappend left $name
    }
  }
  set pending $left
}

# AREA BY UNIT AND REGION
# North and south split the core at mid-height, and a cell counts where its
# centre lies. Hold buffers (named hold by the repair) are listed apart from
# the units that they serve.
array set unit_area {}
set units {}
foreach name $cells {
  if {[string match hold* $name]} {
    set unit "hold buffers"
  } elseif {[info exists label($name)]} {
    set unit $label($name)
  } else {
    set unit unattributed
  }
  if {$unit ni $units} {
    lappend units $unit
    foreach region {all north south channel_north channel_south} {
      set unit_area($unit,$region) 0.0
    }
  }
  set half [expr {$center_y($name) >= $core_middle_y ? "north" : "south"}]
  set unit_area($unit,all) [expr {$unit_area($unit,all) + $area($name)}]
  set unit_area($unit,$half) [expr {$unit_area($unit,$half) + $area($name)}]
  if {$center_x($name) >= $channel_west && $center_x($name) < $channel_east} {
    set unit_area($unit,channel_$half) [expr {$unit_area($unit,channel_$half) + $area($name)}]
  }
}

line "design      [$block getName]"
line "layout      $::env(DEF)"
line [format "core        %.3f %.3f %.3f %.3f um, north from y = %.3f um" \
  [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] \
  [expr {$core_middle_y / double($dbu)}]]
line [format "channel     x %.3f to %.3f um" [expr {$channel_west / double($dbu)}] \
  [expr {$channel_east / double($dbu)}]]
line "cells       [llength $cells] ($named by name, [array size on_crossbar] on crossbar nets)"
foreach pass [lsort -integer [array names attributed_by_pass]] {
  line [format "pass %-6d %d cells attributed" $pass $attributed_by_pass($pass)]
}
line "unattributed [llength $pending] cells"
line ""

line [format "%-26s %9s %9s %9s %9s %9s" "unit (um2)" total north south "ch north" "ch south"]
set totals [dict create all 0.0 north 0.0 south 0.0 channel_north 0.0 channel_south 0.0]
foreach unit [lsort -dictionary $units] {
  set row [format "%-26s" $unit]
  foreach region {all north south channel_north channel_south} {
    append row [format " %9.1f" $unit_area($unit,$region)]
    dict set totals $region [expr {[dict get $totals $region] + $unit_area($unit,$region)}]
  }
  line $row
}
set row [format "%-26s" total]
foreach region {all north south channel_north channel_south} {
  append row [format " %9.1f" [dict get $totals $region]]
}
line $row
line ""

# DENSITY MAP
# Cell area over the free site area of each bin: rows less taps, so that
# macros, halos and fillers drop out.
set columns 8
set bands 5
set bin_width [expr {double([$core dx]) / $columns}]
set bin_height [expr {double([$core dy]) / $bands}]
proc spread {array_name x0 y0 x1 y1 weight} {
  upvar $array_name bins
  global core columns bands bin_width bin_height
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {[$core xMin] + $column * $bin_width}]
    set overlap_x [expr {min($x1, $left + $bin_width) - max($x0, $left)}]
    if {$overlap_x <= 0} {
      continue
    }
    for {set band 0} {$band < $bands} {incr band} {
      set bottom [expr {[$core yMin] + $band * $bin_height}]
      set overlap_y [expr {min($y1, $bottom + $bin_height) - max($y0, $bottom)}]
      if {$overlap_y > 0} {
        set bins($column,$band) [expr {$bins($column,$band) + $weight * $overlap_x * $overlap_y}]
      }
    }
  }
}
array set free {}
array set used {}
for {set column 0} {$column < $columns} {incr column} {
  for {set band 0} {$band < $bands} {incr band} {
    set free($column,$band) 0.0
    set used($column,$band) 0.0
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  spread free [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1.0
}
foreach box $tap_boxes {
  spread free {*}$box -1.0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists area($name)]} {
    set box [$inst getBBox]
    spread used [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1.0
  }
}

# Halves of the core and of the channel, split by the centres of rows and
# taps.
set half_free [dict create north 0.0 south 0.0 channel_north 0.0 channel_south 0.0]
proc add_free {x0 y0 x1 y1 sign} {
  global half_free core_middle_y channel_west channel_east dbu
  set half [expr {($y0 + $y1) / 2 >= $core_middle_y ? "north" : "south"}]
  set height [expr {double($y1 - $y0) / $dbu}]
  dict set half_free $half [expr {[dict get $half_free $half] + $sign * $height * ($x1 - $x0) / $dbu}]
  set inside [expr {min($x1, $channel_east) - max($x0, $channel_west)}]
  if {$inside > 0} {
    dict set half_free channel_$half \
      [expr {[dict get $half_free channel_$half] + $sign * $height * $inside / $dbu}]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  add_free [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1.0
}
foreach box $tap_boxes {
  add_free {*}$box -1.0
}
set row [format "%-26s" "density of free sites"]
foreach region {north south channel_north channel_south} {
  append row [format " %9s" [format "%.1f%%" \
    [expr {100.0 * [dict get $totals $region] / [dict get $half_free $region]}]]]
}
line [format "%-26s %9s %9s %9s %9s" "" north south "ch north" "ch south"]
line $row
line ""

line [format "density, cell area over free site area, bins of %.2f x %.2f um, north at the top" \
  [expr {$bin_width / $dbu}] [expr {$bin_height / $dbu}]]
set header [format "%-12s" "y \\ x (um)"]
for {set column 0} {$column < $columns} {incr column} {
  append header [format " %7.1f" [expr {([$core xMin] + $column * $bin_width) / $dbu}]]
}
line $header
for {set band [expr {$bands - 1}]} {$band >= 0} {incr band -1} {
  set row [format "%-12.1f" [expr {([$core yMin] + $band * $bin_height) / $dbu}]]
  for {set column 0} {$column < $columns} {incr column} {
    if {$free($column,$band) > 0} {
      append row [format " %6.0f%%" [expr {100.0 * $used($column,$band) / $free($column,$band)}]]
    } else {
      append row [format " %7s" -]
    }
  }
  line $row
}
close $report
