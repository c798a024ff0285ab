# gatesyn tools/synth.tcl OUT_DIR "VT..." "NAME=VALUE..." RTL_FILES...
lassign $argv out_dir vt_list parameters
set rtl_files [lrange $argv 3 end]
set_thread_count 4

# LIBRARIES
# Slow corner only. The first library read sets the time unit (ps), and the
# macros come last because their own files are in ns.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $vt_list {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# CELL CHOICE
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the later
# swap to SDFH. Scan flops and clock gates are never inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG*}
set tie_suffix [string index [lindex $vt_list 0] 0]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$tie_suffix H] -low [list TIELOx1_ASAP7_75t_$tie_suffix L]

# SLVT is priced at 20% more area than its LVT twin, five times the default,
# so that it goes only where LVT misses the clock. At the default the share
# came out twice as high for the same slack.
set_layout_estimate -figures {leak_price 0.2}

# REGISTERS
# Registers keep their RTL names and polarity so that the equivalence check
# and the sign-off RTL check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set rtl_options {}
foreach parameter $parameters {
    lappend rtl_options -parameter $parameter
}
read_rtl -top swc_core {*}$rtl_options {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/swc_core_flow.sdc

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 10 -group_count 10 > $out_dir/paths.rpt
write_netlist $out_dir/swc_core.v
