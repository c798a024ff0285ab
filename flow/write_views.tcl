# HAND-OFF VIEWS
# One corner a session: with several corners loaded, the fast model would
# get the slow clock-to-output and hide hold misses at the chip level. The
# constraints come without set_driving_cell, which would count the driver
# of the clock port into every arc.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name swc_core_$::env(CORNER) $::env(VIEW_DIR)/swc_core_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/swc_core.lef
  write_verilog $::env(VIEW_DIR)/swc_core.v
}
