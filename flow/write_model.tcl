# TIMING MODEL
# One corner and one mode a session: with several corners loaded, the fast
# model would get the slow clock-to-output and hide hold misses at the chip
# level. The constraints come without set_driving_cell, which would count the
# driver of the clock port into every arc.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name swc_core_$::env(MODE)_$::env(CORNER) $::env(MODEL)
