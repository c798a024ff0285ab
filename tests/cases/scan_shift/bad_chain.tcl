# Register 100 of chain 2 takes its scan input from register 98, so register
# 98 drives two scan inputs and registers 99 on fall out of the chain.
read_db $::env(DB)
set block [ord::get_db_block]

set handle [open $::env(SCAN_REPORT)]
set chain {}
set in_chain 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^chain (\d+) } $line -> index]} {
    set in_chain [expr {$index == 2}]
  } elseif {$in_chain && [regexp {^  [+-] (\S+)$} $line -> name]} {
    lappend chain [string map {\[ \\\[ \] \\\]} $name]
  }
}
close $handle
if {[llength $chain] < 101} {
  puts "chain 2 has [llength $chain] registers in $::env(SCAN_REPORT)"
  exit 1
}

set source [$block findInst [lindex $chain 98]]
set target [$block findInst [lindex $chain 100]]
if {$source eq "NULL" || $target eq "NULL"} {
  puts "registers 98 and 100 of chain 2 are not in $::env(DB)"
  exit 1
}
set scan_input [$target findITerm SI]
$scan_input disconnect
$scan_input connect [[$source findITerm QN] getNet]
write_db $::env(BAD_DB)
puts "[lindex $chain 100] now follows [lindex $chain 98]"
