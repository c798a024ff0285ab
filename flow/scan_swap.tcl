source [file join [file dirname [info script]] scan_groups.tcl]

# SCAN FLOP SWAP
# Every register of a shift group becomes the scan flop of the same drive.
# SDFH has only QN, like DFFHQN, so those swap pin for pin. A DFFHQ (Q only)
# gets an inverter behind QN to keep its polarity. The new flop takes the old
# name, so that equivalence checking still pairs the registers.
set block [ord::get_db_block]
set db [ord::get_db]
set groups [scan_register_groups]
set swapped 0
set inverted 0
dict for {name group} $groups {
  set old [$block findInst $name]
  set old_master [[$old getMaster] getName]
  if {[string match SDF* $old_master]} {
    continue
  }
  if {![regexp {^DFFHQ(N?)x(\d+)_(ASAP7_75t_\w+)$} $old_master -> has_qn size suffix]} {
    utl::error FLW 923 "register $name ($old_master) has no scan equivalent"
  }
  set scan_size [expr {min($size, 4)}]
  set new_master [$db findMaster SDFHx${scan_size}_$suffix]
  set new [odb::dbInst_create $block $new_master "${name}__scan"]
  foreach pin {D CLK} {
    [$new findITerm $pin] connect [[$old findITerm $pin] getNet]
  }
  if {$has_qn eq "N"} {
    set output_net [[$old findITerm QN] getNet]
    odb::dbInst_destroy $old
    if {$output_net ne "NULL"} {
      [$new findITerm QN] connect $output_net
    }
  } else {
    set output_net [[$old findITerm Q] getNet]
    odb::dbInst_destroy $old
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_$suffix] "${name}__qn_inv"]
    set inverted_net [odb::dbNet_create $block "${name}__qn"]
    [$new findITerm QN] connect $inverted_net
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output_net
    incr inverted
  }
  $new rename $name
  incr swapped
}
utl::info FLW 922 "$swapped registers swapped for scan flops ($inverted behind an inverter)"
