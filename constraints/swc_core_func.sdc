# CORE CLOCK
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# MODE
# Functional mode selects core_clk at the clock mux.
set_case_analysis 0 [get_ports test_mode]
# Functional mode opens every group gate and keeps the scan flops on D.
set_case_analysis 0 [get_ports scan_en]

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

# TEST PINS
# The test pins are idle in functional mode, and test_clk is deselected at the
# clock mux. They are timed on core_clk with the switch ports' budget rather
# than cut, since the chains still reach scan_in and scan_out.
set test_inputs [get_ports {scan_in* test_clk}]
set_input_delay {*}$core_edge -max 500 $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_output_delay {*}$core_edge -max 500 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# RESET
# core_rst_n is asynchronous to core_clk and enters through the reset synchronizer.
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
# No hold relation exists between the board reset and core_clk.
set_false_path -hold -from [get_ports core_rst_n]
