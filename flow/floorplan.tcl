set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# MACROS BY PAIR
# Bank b of the buffer is half b % 2 of pair b / 2. Both come from the
# generate scopes of the instance names, whose brackets may be escaped.
set pair_pattern {g_pair\\?\[(\d+)\\?\]}
set half_pattern {g_bank\\?\[(\d+)\\?\]}
set banks [dict create]
set links [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![regexp $pair_pattern $name -> pair]} {
    continue
  }
  if {[string match fakeram7_* $master]} {
    regexp $half_pattern $name -> half
    dict set banks $pair $half $inst
  } elseif {[string match fakeregfile_* $master]} {
    dict set links $pair $inst
  }
}
if {[dict size $banks] == 0 || [dict size $banks] > 4} {
  utl::error FLW 910 "the floorplan has columns for one to four bank pairs, found [dict size $banks]"
}

set bank_master [[lindex [dict values [lindex [dict values $banks] 0]] 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set link_master [[lindex [dict values $links] 0] getMaster]
set link_width [expr {[$link_master getWidth] / double($dbu)}]
set link_height [expr {[$link_master getHeight] / double($dbu)}]

# COLUMNS
# West to east: pair 2, side channel, pair 0, central channel, pair 1, side
# channel, pair 3. The side channels hold the outer pairs' read select and
# the hold buffers of the bank inputs, and the central channel takes what is
# left. The outer columns stand on the core edge, with their
# backs to it, because a strip of rows beside them would be too narrow for
# taps and for the grid.
set halo 2.0
set side_channel 20.0
set column_x [dict create]
dict set column_x 2 $core_left
dict set column_x 0 [expr {[dict get $column_x 2] + $bank_width + $side_channel}]
dict set column_x 3 [expr {$core_right - $bank_width}]
dict set column_x 1 [expr {[dict get $column_x 3] - $side_channel - $bank_width}]
set central_channel [expr {[dict get $column_x 1] - [dict get $column_x 0] - $bank_width}]
utl::info FLW 911 "central channel [format %.1f $central_channel] um, side channels $side_channel um"

# Pins of a bank lie on its west edge in R0, read data nearest the bottom.
# West columns are mirrored (MY) and east columns are not, so that every
# column faces its channel. South banks are flipped again about x (MX) so
# that the read pins of both banks of a pair meet at mid-height.
set north_y [expr {$core_middle + $halo}]
set south_y [expr {$core_middle - $halo - $bank_height}]
set placed {}
foreach pair [lsort -integer [dict keys $banks]] {
  set x [dict get $column_x $pair]
  if {$pair in {0 2}} {
    set north_orient MY
    set south_orient R180
  } else {
    set north_orient R0
    set south_orient MX
  }
  foreach {half y orient} [list 1 $north_y $north_orient 0 $south_y $south_orient] {
    if {[dict exists $banks $pair $half]} {
      set inst [dict get $banks $pair $half]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
      lappend placed $inst
    }
  }
}

# LINK MEMORIES
# All four sit in the middle of the central channel, beside the buffer
# manager that writes them and reads them for the next-cell chase. Nothing
# joins a link memory to its banks directly, and in the side channels the
# outer pairs' chase and link writes were the slowest paths at placement.
# The memories of the west pairs face west and those of the east pairs face
# east, back to back, the inner pairs' below mid-height and the outer pairs'
# above it.
set central_middle [expr {[dict get $column_x 0] + $bank_width + $central_channel / 2.0}]
set below [expr {$core_middle - $halo - $link_height}]
set above [expr {$core_middle + $halo}]
dict set link_place 0 [list [expr {$central_middle - $link_width}] $below R0]
dict set link_place 2 [list [expr {$central_middle - $link_width}] $above R0]
dict set link_place 1 [list $central_middle $below MY]
dict set link_place 3 [list $central_middle $above MY]
foreach pair [lsort -integer [dict keys $links]] {
  lassign [dict get $link_place $pair] x y orient
  set inst [dict get $links $pair]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  lappend placed $inst
}

# HALOS
# The rows are cut back by the same distance when the taps go in.
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $placed {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
