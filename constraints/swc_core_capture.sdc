# TEST CLOCK
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 75 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# MODE
# Test mode selects test_clk at the clock mux and holds the SRAMs deselected.
set_case_analysis 1 [get_ports test_mode]
# Capture opens all four group gates, so every register takes the same test-clock edge.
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
set test_edge [at_mean_arrival test_clk]

# SWITCH PORTS
# In test modes every pin is driven and strobed by the tester, 4 ns into the 10 ns period.
set port_patterns {p0_* p1_* p2_* p3_* p4_* p5_*}
set switch_inputs [get_ports -filter "direction == input" $port_patterns]
set switch_outputs [get_ports -filter "direction == output" $port_patterns]
set_input_delay {*}$test_edge -max 4000 $switch_inputs
set_input_delay {*}$test_edge -min 0 $switch_inputs
set_output_delay {*}$test_edge -max 4000 $switch_outputs
set_output_delay {*}$test_edge -min 0 $switch_outputs

# PASS-THROUGH
set_input_delay {*}$test_edge -max 4000 [get_ports {pt_w_in* pt_e_in*}]
set_input_delay {*}$test_edge -min 0 [get_ports {pt_w_in* pt_e_in*}]
set_output_delay {*}$test_edge -max 4000 [get_ports {pt_e_out* pt_w_out*}]
set_output_delay {*}$test_edge -min 0 [get_ports {pt_e_out* pt_w_out*}]

# SCAN DATA
set_input_delay {*}$test_edge -max 4000 [get_ports scan_in*]
set_input_delay {*}$test_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$test_edge -max 4000 [get_ports scan_out*]
set_output_delay {*}$test_edge -min 0 [get_ports scan_out*]

# CORE CLOCK PIN
# core_clk is deselected at the clock mux in test modes. It gets the tester
# budget only so that no input is left without a delay.
set_input_delay {*}$test_edge -max 4000 [get_ports core_clk]
set_input_delay {*}$test_edge -min 0 [get_ports core_clk]

# RESET
# core_rst_n stays asynchronous in test modes and reaches only the reset synchronizer.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# No hold relation exists between the board reset and test_clk.
set_false_path -hold -from [get_ports core_rst_n]
