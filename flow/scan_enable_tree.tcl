# SCAN ENABLE TREE
# Repair after placement leaves scan_en as a chain of slew buffers some 25
# deep. It is replaced by a balanced tree: sinks are split by location into
# clusters of at most 24 under a BUFx4, those buffers into clusters of at most
# 8 under a BUFx8, and so on up to one root buffer at the port.
set block [ord::get_db_block]
set enable_net [$block findNet scan_en]
if {$enable_net eq "NULL"} {
  utl::error FLW 960 "scan_en net not found"
}

proc is_plain_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Sinks behind the old buffers, which are taken out with their nets.
set pending [list $enable_net]
set sinks {}
set old_buffers {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_plain_buffer $inst]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
utl::info FLW 961 "scan_en: [llength $old_buffers] buffers taken out, [llength $sinks] sinks"

proc item_location {item is_pin} {
  if {$is_pin} {
    set box [[$item getInst] getBBox]
  } else {
    set box [$item getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bisect along the longer side until each cluster holds at most limit items.
proc split_items {entries limit} {
  if {[llength $entries] <= $limit} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_items [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_items [lrange $sorted $half end] $limit]]
}

set level 0
set items $sinks
set limits {24 8}
set masters {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
while {1} {
  set limit [lindex $limits [expr {min($level, 1)}]]
  set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, 1)}]]]
  if {[llength $items] <= $limit} {
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set clusters [list [lmap item $items {list $item {*}[item_location $item [expr {$level == 0}]]}]]
    set root 1
  } else {
    set clusters [split_items [lmap item $items {list $item {*}[item_location $item [expr {$level == 0}]]}] $limit]
    set root 0
  }
  set next_items {}
  set index 0
  foreach cluster $clusters {
    set name [expr {$root ? "scan_en_root" : "scan_en_l${level}_$index"}]
    set buffer [odb::dbInst_create $block $master "${name}_buf"]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach entry $cluster {
      lassign $entry item x y
      incr sum_x $x
      incr sum_y $y
      if {$level == 0} {
        $item connect $net
      } else {
        [$item findITerm A] connect $net
      }
    }
    set count [llength $cluster]
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    lappend next_items $buffer
    incr index
  }
  utl::info FLW 962 "scan_en level $level: [llength $clusters] buffers of [$master getName]"
  set items $next_items
  incr level
  if {$root} {
    [[lindex $items 0] findITerm A] connect $enable_net
    break
  }
}
global_connect
