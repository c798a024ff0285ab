# CORE CLOCK
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# MODE
# The clock mux is held on core_clk, as test_mode changes only with both
# clocks stopped; the flow would otherwise repair a gating check on the mux
# that no mode has. scan_en stays free: held at 0 it would hold every group
# gate open, the timer would pass no edge through the gates and the flow
# would leave the registers behind them untimed. The sign-off modes set both.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports {pt_e_out* pt_w_out*}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# SWITCH PORTS
set port_patterns {p0_* p1_* p2_* p3_* p4_* p5_*}
set switch_inputs [get_ports -filter "direction == input" $port_patterns]
set switch_outputs [get_ports -filter "direction == output" $port_patterns]
set_input_delay {*}$core_edge -max 500 $switch_inputs
set_input_delay {*}$core_edge -min 0 $switch_inputs
set_output_delay {*}$core_edge -max 500 $switch_outputs
set_output_delay {*}$core_edge -min 0 $switch_outputs

# PASS-THROUGH
set_input_delay {*}$core_edge -max 620 [get_ports {pt_w_in* pt_e_in*}]
set_input_delay {*}$core_edge -min 0 [get_ports {pt_w_in* pt_e_in*}]
set_output_delay {*}$core_edge -max 620 [get_ports {pt_e_out* pt_w_out*}]
set_output_delay {*}$core_edge -min 0 [get_ports {pt_e_out* pt_w_out*}]

# SCAN DATA
# Timed on the core clock like the switch ports, so that the chains that the
# flow stitches get hold repair.
set_input_delay {*}$core_edge -max 500 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 500 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# RESET
# core_rst_n is asynchronous to core_clk and enters through the reset synchronizer.
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
# No hold relation exists between the board reset and core_clk.
set_false_path -hold -from [get_ports core_rst_n]

# TEST CONTROLS
# scan_en is clocked on core_clk so that the scan flops and clock gates it
# reaches count as constrained. Its hold checks stay.
set_input_delay {*}$core_edge 0 [get_ports scan_en]
# scan_en changes only with test_clk stopped, one group period (four test-clock periods) before the next edge, as the scan shift simulation asserts.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
