# TEST CLOCK
create_clock -name test_clk -period 2500 [get_ports test_clk]

# MODE
# Test mode selects test_clk at the clock mux and holds the SRAMs deselected.
set_case_analysis 1 [get_ports test_mode]
# Shift lets the phase counter open one group gate per test-clock edge.
set_case_analysis 1 [get_ports scan_en]

# GROUP CLOCKS
# Group g shifts on test-clock edge g of every four, so its gate output is a
# 10 ns clock that rises 2.5 ns after the one of group g - 1.
foreach group {0 1 2 3} {
    set gate [get_pins -hierarchical *u_clock_ctrl*u_gate_g${group}*u_icg/GCLK]
    set first [expr {1 + 2 * $group}]
    # Generated on the group gate output, an inner pin, because the phase counter picks its edges.
    create_generated_clock -name test_clk_g$group -source [get_ports test_clk] -master_clock test_clk \
        -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] $gate
}

# CELL REGISTER CLOCKS
# The cell-wide registers of each ingress and egress sit behind unit gates on the root clock whose
# test enables fold in one group's shift enable, so those gate outputs carry that group's clock
# too. The gates of each group, and the tester pins below, are listed in a file written from the
# floorplan database (make shift-pins).
source constraints/swc_core_shift_pins.tcl
foreach group {0 1 2 3} {
    set first [expr {1 + 2 * $group}]
    # Generated on the unit gate outputs, inner pins, because the group's shift enable picks their edges.
    create_generated_clock -name test_clk_g${group}_cells -source [get_ports test_clk] -master_clock test_clk \
        -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] [get_pins $shift_gate_pins($group)]
}

set_clock_uncertainty -setup 75 [get_clocks {test_clk test_clk_g*}]
set_clock_uncertainty -hold 10 [get_clocks {test_clk test_clk_g*}]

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

# TESTER PINS
# The tester drives and strobes each pin 4 ns into the period of the group
# whose registers the pin reaches. A scan pin goes with its chain, and chain n
# belongs to group n / 4.
foreach direction {input output} {
    foreach group {0 1 2 3} {
        set tester_pins($direction,$group) [get_ports $shift_tester_pins($direction,$group)]
    }
}

# core_clk is deselected at the clock mux in test modes. It gets the tester
# budget of group 0 only so that no input is left without a delay.
lappend tester_pins(input,0) [get_ports core_clk]

foreach group {0 1 2 3} {
    set group_edge [at_mean_arrival test_clk_g$group]
    set inputs $tester_pins(input,$group)
    set outputs $tester_pins(output,$group)
    if {[llength $inputs]} {
        set_input_delay {*}$group_edge -max 4000 $inputs
        set_input_delay {*}$group_edge -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$group_edge -max 4000 $outputs
        set_output_delay {*}$group_edge -min 0 $outputs
    }
}

# TX CLOCK GATES
# Each egress gates its tx register from the ungated test clock with enable
# tx_load && cells_enable and test enable test_mode && cells_enable. With
# test_mode at 1 the gate opens on (tx_load && cells_enable) || cells_enable,
# which is cells_enable alone, so tx_ready cannot change the gated clock in
# shift and its path to the enable pin is false. The shift simulation toggles
# tx_ready and asserts that each tx gate pulses exactly when its test enable is
# high. Holding the enable low in test mode instead would leave the timer no
# clock edge through the gate.
set_false_path -from [get_ports {p0_tx_ready p1_tx_ready p2_tx_ready p3_tx_ready p4_tx_ready p5_tx_ready}] \
    -to [get_pins -hierarchical *u_tx_gate*u_icg/ENA]

# RESET
# core_rst_n stays asynchronous in test modes. It reaches only the reset
# synchronizer, which runs on the ungated test clock.
set_max_delay 2500 -ignore_clock_latency -from [get_ports core_rst_n]
# No hold relation exists between the board reset and test_clk.
set_false_path -hold -from [get_ports core_rst_n]
