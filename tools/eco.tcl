# ROUTED TIMING REPAIR
# The router's own repair command sizes and buffers on extracted parasitics,
# reroutes the nets it touched and extracts again, and takes back a round
# that loses. It runs between detailed routing and the filler cells. Rounds
# are routed for any gain and the extra rounds are allowed, since with the
# clock missed by more than a few percent the default rounds stop after the
# first (run R8: -154.2 ps kept; -99.4 ps with these options on the same
# routed database).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_unrepaired.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -all_gains -more_rounds
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
