set failures 0
proc result {name ok detail} {
  global failures
  puts [format "%-4s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

foreach variable {DEF LEF_FILES LIB_FILES FLOW_CONFIG STAGE} {
  if {![info exists ::env($variable)]} {
    puts "FAIL  setup                  $variable is not set"
    exit 1
  }
}
foreach file [concat $::env(DEF) $::env(LEF_FILES) $::env(LIB_FILES) $::env(FLOW_CONFIG)] {
  if {![file readable $file]} {
    puts "FAIL  setup                  cannot read $file"
    exit 1
  }
}

# FLOW SETTINGS
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
proc setting {key} {
  global settings
  if {[dict exists $settings $key]} {
    return [dict get $settings $key]
  }
  return ""
}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set max_layer [setting MAX_ROUTING_LAYER]
set min_layer [setting MIN_ROUTING_LAYER]
result routing_layers [expr {$max_layer eq "M7" && [lsearch $layer_order $min_layer] >= 0 \
  && [lsearch $layer_order $min_layer] <= 1}] "signals on $min_layer to $max_layer (M1 to M7 allowed, M7 the top)"
result corners [expr {[setting CORNERS] eq "slow fast"}] "CORNERS = [setting CORNERS]"

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)
source [file join [file dirname [info script]] scan_groups.tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
result outline [expr {abs($die_ratio - 1.6) <= 0.002 && abs($core_ratio - 1.6) <= 0.002}] \
  [format "die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um (%.3f:1)" \
    [um [$die dx]] [um [$die dy]] $die_ratio [um [$core dx]] [um [$core dy]] $core_ratio]

# UTILIZATION
# Judged on the floorplan only, where it is the starting figure.
set banks {}
set links {}
set cells {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[string match fakeram7_* [$master getName]]} {
    lappend banks $inst
  } elseif {[string match fakeregfile_* [$master getName]]} {
    lappend links $inst
  } elseif {![$master isBlock]} {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
if {$::env(STAGE) eq "floorplan"} {
  result utilization [expr {abs($utilization - 48.0) <= 1.0}] \
    [format "%.1f%% of the core (cells, taps and macros), target 48 +- 1" $utilization]
} else {
  puts [format "INFO  utilization            %.1f%% of the core" $utilization]
}

# MACROS
set macros [concat $banks $links]
result macro_count [expr {[llength $banks] >= 7 && [llength $banks] <= 9 \
  && [llength $links] == ([llength $banks] + 1) / 2}] "[llength $banks] banks, [llength $links] link memories"
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad [$inst getName]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend bad [$inst getName]
    }
  }
}
result macro_legal [expr {[llength $bad] == 0}] "fixed, inside the core, no overlap [lsort -unique $bad]"

set minimum_halo [expr {round(2.0 * $dbu)}]
set bad {}
set keepouts {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $minimum_halo || [$halo yMin] < $minimum_halo \
      || [$halo xMax] < $minimum_halo || [$halo yMax] < $minimum_halo} {
    lappend bad [$inst getName]
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
result macro_halos [expr {[llength $bad] == 0}] "every macro has a halo of 2 um or more [lrange $bad 0 3]"

set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      incr intruders
      break
    }
  }
}
result macro_keepouts [expr {$intruders == 0}] "$intruders standard cells inside a macro halo"

# MACRO ARRANGEMENT
# Bank pairs stand in four columns, one bank north and one south of the
# middle. West to east: pair 2, pair 0, pair 1, pair 3. West columns are
# mirrored so that every column faces its channel, and south banks are flipped
# about x so that the read pins meet at mid-height.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set columns [dict create]
set bad {}
foreach inst $banks {
  if {![regexp {g_pair\\?\[(\d+)\\?\]} [$inst getName] -> pair]} {
    lappend bad "[$inst getName]:pair?"
    continue
  }
  set box [$inst getBBox]
  dict lappend columns [$box xMin] $pair
  set north [expr {[$box yMin] >= $middle}]
  set west [expr {([$box xMin] + [$box xMax]) / 2 < $die_middle}]
  set expected [lindex {{MX R0} {R180 MY}} $west $north]
  if {[$inst getOrient] ne $expected} {
    lappend bad "[$inst getName]:[$inst getOrient]!=$expected"
  }
}
set order {}
foreach x [lsort -integer [dict keys $columns]] {
  set pairs [lsort -unique [dict get $columns $x]]
  if {[llength $pairs] != 1} {
    lappend bad "column@[um $x]:pairs $pairs"
  }
  lappend order [lindex $pairs 0]
}
result bank_columns [expr {[lrange $order 0 3] eq {2 0 1 3}}] "pairs west to east: $order"
result bank_orientation [expr {[llength $bad] == 0}] "north MY/R0, south R180/MX [lrange $bad 0 3]"

# Link memories stand in the central channel within one memory height of the
# middle, pins toward the side of their pair.
set column_lefts [lsort -integer -unique [dict keys $columns]]
set bank_width [[[lindex $banks 0] getMaster] getWidth]
set channel_west [expr {[lindex $column_lefts 1] + $bank_width}]
set channel_east [lindex $column_lefts 2]
set bad {}
foreach inst $links {
  regexp {g_pair\\?\[(\d+)\\?\]} [$inst getName] -> pair
  set box [$inst getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set pins_east [expr {[$inst getOrient] eq "MY"}]
  set faces [expr {$pair in {1 3} ? 1 : 0}]
  if {abs($centre - $middle) > [$box getDY] || $pins_east != $faces
      || [$box xMin] < $channel_west || [$box xMax] > $channel_east} {
    lappend bad "[$inst getName]:[$inst getOrient]@[format %.1f,%.1f [um [$box xMin]] [um $centre]]"
  }
}
result link_memories [expr {[llength $bad] == 0}] "central channel, mid-height, pins toward the pair's side [lrange $bad 0 3]"

# PINS
set sides [dict create]
set bad_layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    dict lappend sides none [$bterm getName]
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[lsearch $layer_order $layer] < 1 || [lsearch $layer_order $layer] > 6} {
    lappend bad_layers "[$bterm getName]:$layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
    [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
  set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  dict lappend sides $side [list [$bterm getName] $x]
}
result pin_layers [expr {[llength $bad_layers] == 0}] "signal pins on M2 to M7 [lrange $bad_layers 0 3]"
result pins_placed [expr {![dict exists $sides none]}] "every signal port has a pin"

set bad {}
set spans [dict create]
foreach side {south north west east} {
  if {![dict exists $sides $side]} {
    continue
  }
  foreach item [dict get $sides $side] {
    lassign $item name x
    if {[regexp {^p(\d)_} $name -> port]} {
      set expected [expr {$port < 3 ? "south" : "north"}]
      dict lappend spans $port $x
    } elseif {[string match pt_w_* $name]} {
      set expected west
    } elseif {[string match pt_e_* $name]} {
      set expected east
    } else {
      set expected west
    }
    if {$side ne $expected} {
      lappend bad "$name:$side"
    }
  }
}
result pin_sides [expr {[llength $bad] == 0}] "ports 0-2 south, 3-5 north, pt_w/pt_e west/east, test pins west [lrange $bad 0 3]"
set order_ok 1
foreach {first second} {0 1 1 2 3 4 4 5} {
  if {[dict exists $spans $first] && [dict exists $spans $second]
      && [tcl::mathfunc::max {*}[dict get $spans $first]] >= [tcl::mathfunc::min {*}[dict get $spans $second]]} {
    set order_ok 0
  }
}
result pin_order $order_ok "ports west to east along each edge"

# Chains and cuts exist only once the design is placed.
if {$::env(STAGE) ne "placed"} {
  exit [expr {$failures > 0}]
}

# SCAN GROUPS
proc passes_signal {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
if {[catch {scan_register_groups} group_of]} {
  result scan_groups 0 "groups not found: $group_of"
  exit 1
}
set group_sizes [dict create]
dict for {name group} $group_of {
  dict incr group_sizes $group
}
result scan_groups [expr {[dict size $group_sizes] == 4}] "registers by shift group: [lsort -stride 2 -index 0 $group_sizes]"

# SCAN CHAINS
# Follow each chain from its scan_in port through SI and QN to its scan_out
# port, passing buffers and inverters that repair may have put in.
proc next_stops {net} {
  set stops {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[passes_signal $inst]} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $stops
}

set chained [dict create]
set lengths [dict create]
set bad {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    lappend bad "scan_in\[$chain\]:missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set chain_groups {}
  set end ""
  while {1} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      lappend bad "chain $chain: [llength $stops] successors after $length registers"
      break
    }
    lassign [lindex $stops 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    set name [$object getName]
    if {[dict exists $chained $name]} {
      lappend bad "chain $chain: $name already in a chain"
      break
    }
    dict set chained $name $chain
    if {[dict exists $group_of $name]} {
      lappend chain_groups [dict get $group_of $name]
    } else {
      lappend chain_groups none
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend bad "chain $chain ends at '$end'"
  }
  set chain_groups [lsort -unique $chain_groups]
  if {[llength $chain_groups] != 1 || $chain_groups eq "none"} {
    lappend bad "chain $chain: groups $chain_groups"
  }
  dict set lengths $chain [list [lindex $chain_groups 0] $length]
}
result chains_traced [expr {[llength $bad] == 0}] "16 chains from scan_in to scan_out, one group each [lrange $bad 0 2]"

set missing 0
dict for {name group} $group_of {
  if {![dict exists $chained $name]} {
    incr missing
  }
}
result chains_complete [expr {$missing == 0 && [dict size $chained] == [dict size $group_of]}] \
  "[dict size $chained] of [dict size $group_of] group registers in a chain"

set per_group [dict create]
dict for {chain item} $lengths {
  lassign $item group length
  dict lappend per_group $group $length
}
set balanced 1
set totals {}
foreach group [lsort [dict keys $per_group]] {
  set group_lengths [dict get $per_group $group]
  set spread [expr {[tcl::mathfunc::max {*}$group_lengths] - [tcl::mathfunc::min {*}$group_lengths]}]
  if {[llength $group_lengths] != 4 || $spread > 1} {
    set balanced 0
  }
  lappend totals [tcl::mathop::+ {*}$group_lengths]
  puts "INFO  group $group chains        $group_lengths"
}
result chain_balance $balanced "four chains a group, lengths within one register"
set group_spread [expr {([tcl::mathfunc::max {*}$totals] - [tcl::mathfunc::min {*}$totals]) / double([tcl::mathfunc::max {*}$totals])}]
result group_balance [expr {[llength $totals] == 4 && $group_spread <= 0.02}] \
  [format "group registers %s, spread %.1f%% (2%% allowed)" $totals [expr {100 * $group_spread}]]

# EAST-WEST CUTS
# For a north-south line through the middle of each bank column: free tracks
# on the horizontal signal layers against the nets that must cross the line.
# Tracks under a macro's obstruction or a supply strap are not free.
set horizontal {M2 M4 M6}
set supply_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend supply_boxes [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [$box xMin] [$box xMax]
    }
  }
  if {[llength $xs] > 2} {
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
}
set column_xs [lsort -integer -unique [dict keys $columns]]
set worst ""
foreach x $column_xs {
  set cut [expr {$x + $bank_width / 2}]
  set blocked {}
  foreach box $supply_boxes {
    lassign $box layer x1 y1 x2 y2
    if {$layer in $horizontal && $x1 <= $cut && $x2 >= $cut} {
      lappend blocked [list $layer $y1 $y2]
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] <= $cut && [$box xMax] >= $cut} {
      foreach obstruction [[$inst getMaster] getObstructions] {
        set layer [[$obstruction getTechLayer] getName]
        if {$layer in $horizontal} {
          lappend blocked [list $layer [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set free 0
  foreach layer $horizontal {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    foreach y [$grid getGridY] {
      if {$y < [$core yMin] || $y > [$core yMax]} {
        continue
      }
      set open 1
      foreach item $blocked {
        lassign $item blocked_layer y1 y2
        if {$blocked_layer eq $layer && $y >= $y1 && $y <= $y2} {
          set open 0
          break
        }
      }
      incr free $open
    }
  }
  set demand 0
  foreach span $spans {
    incr demand [expr {[lindex $span 0] < $cut && [lindex $span 1] > $cut}]
  }
  set share [expr {100.0 * $demand / $free}]
  puts [format "INFO  cut x=%6.1f um        %5d nets cross, %5d free tracks on M2/M4/M6 (%.0f%%)" [um $cut] $demand $free $share]
  if {$worst eq "" || $share > [lindex $worst 0]} {
    set worst [list $share $demand $free [um $cut]]
  }
}
lassign $worst share demand free cut_x
result east_west_cut [expr {$share <= 75.0}] \
  [format "worst cut at x=%.1f um: %d nets for %d free tracks (%.0f%%, 75%% allowed)" $cut_x $demand $free $share]

exit [expr {$failures > 0}]
