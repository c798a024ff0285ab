# SCAN ORDER BY CLOCK LEAF
# Chains are stitched by location before the tree exists, so a shift hop
# often joins two registers whose clock paths part at the root. With the 5%
# early and late derates on some 200 ps of unshared tree, such a hop misses
# hold by up to 10 ps even when both clocks arrive together, and in run R5
# about 13,000 hold-buffer chains ended on SI pins. Here each group is
# stitched again leaf by leaf: the registers of one leaf buffer are
# consecutive, so only the hop from one leaf to the next leaves the shared
# clock path. The leaves of a chain run east along the lower half of its band
# and back west along the upper half, so both ends stay near the test pins.
# Each group keeps its four chains and their lengths.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains_per_group 4

# Buffers and inverters that repair put on a shift path.
proc scan_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan loads reached from a net through buffers and inverters alone.
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $iterm
      } elseif {[scan_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $loads
}

# The buffer that drives a scan_out port. Only its input moves to the chain's
# new last register: a buffer further up may also drive functional loads.
proc scan_out_buffer {index} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 983 "scan_out\[$index\] is not driven by a buffer"
  }
  return [[$driver getInst] findITerm A]
}

# Serpentine through points {x y item}: east along the lower half, west along the upper.
proc band_order {points} {
  set by_height [lsort -integer -index 1 $points]
  set half [expr {[llength $by_height] / 2}]
  set lower [lsort -integer -index 0 [lrange $by_height 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 0 [lrange $by_height $half end]]
  return [lmap point [concat $lower $upper] {lindex $point 2}]
}

# CHAINS AS STITCHED
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set registers {}
  set head_net ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      utl::error FLW 980 "chain $index forks after [llength $registers] registers"
    }
    if {$head_net eq ""} {
      set head_net [[lindex $loads 0] getNet]
    }
    set inst [[lindex $loads 0] getInst]
    lappend registers $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend chains [list $head_net [scan_out_buffer $index] $registers]
}
if {[llength $chains] % $chains_per_group} {
  utl::error FLW 984 "[llength $chains] chains do not make groups of $chains_per_group"
}

# NEW ORDER
# Leaves are taken by centroid into bands of equal register count, and the
# group's sequence is cut into chains of the stitched lengths.
set orders {}
for {set first 0} {$first < [llength $chains]} {incr first $chains_per_group} {
  set lengths {}
  set leaf_members [dict create]
  foreach chain [lrange $chains $first [expr {$first + $chains_per_group - 1}]] {
    set registers [lindex $chain 2]
    lappend lengths [llength $registers]
    foreach inst $registers {
      dict lappend leaf_members [[[$inst findITerm CLK] getNet] getName] $inst
    }
  }
  set leaves {}
  dict for {leaf members} $leaf_members {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend leaves [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf $count]
  }
  set leaves [lsort -integer -index 1 $leaves]
  set total [tcl::mathop::+ {*}$lengths]
  set sequence {}
  set taken 0
  set band {}
  set band_number 1
  foreach leaf $leaves {
    lappend band $leaf
    incr taken [lindex $leaf 3]
    if {$taken >= $total * $band_number / $chains_per_group || $leaf eq [lindex $leaves end]} {
      foreach name [band_order [lmap entry $band {list [lindex $entry 0] [lindex $entry 1] [lindex $entry 2]}]] {
        # Within a leaf, registers in columns of 5 um, up and down in turn.
        set points {}
        foreach inst [dict get $leaf_members $name] {
          lassign [center $inst] x y
          set column [expr {$x / (5 * $dbu)}]
          lappend points [list $column [expr {$column % 2 ? -$y : $y}] $inst]
        }
        foreach point [lsort -integer -index 0 [lsort -integer -index 1 $points]] {
          lappend sequence [lindex $point 2]
        }
      }
      set band {}
      incr band_number
    }
  }
  set start 0
  foreach length $lengths {
    lappend orders [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length
  }
}

# RECONNECT
# Every SI pin is taken off, then joined to its new predecessor. A buffer
# left driving nothing is removed.
set old_nets {}
foreach chain $chains {
  foreach inst [lindex $chain 2] {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
}
foreach chain $chains order $orders {
  lassign $chain head_net out_input
  set previous $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set old_out [$out_input getNet]
  $out_input disconnect
  $out_input connect $previous
  lappend old_nets $old_out
}
set dropped 0
foreach net [lsort -unique $old_nets] {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![scan_buffer $driver]} {
      break
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr dropped
    set net $input_net
  }
}

# Hops whose two registers hang from different leaf buffers.
set crossings 0
set wire 0
foreach order $orders {
  for {set k 1} {$k < [llength $order]} {incr k} {
    set here [lindex $order $k]
    set before [lindex $order [expr {$k - 1}]]
    if {[[$here findITerm CLK] getNet] ne [[$before findITerm CLK] getNet]} {
      incr crossings
    }
    lassign [center $here] x1 y1
    lassign [center $before] x0 y0
    incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
}
utl::info FLW 982 [format "scan order by clock leaf: %d chains, %d hops between leaves, %.0f um of hops, %d buffers dropped" \
  [llength $orders] $crossings [expr {$wire / double($dbu)}] $dropped]
