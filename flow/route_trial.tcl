# Congestion is judged on a global route before the clock tree. Nothing is
# saved.
read_db $::env(DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file $::env(REPORT)
report_wire_length -global_route -summary
