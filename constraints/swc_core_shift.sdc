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
# enables fold in one group's shift enable, so those gate outputs carry that group's clock too. The
# group of each unit's cell registers is read from the tables in swc_core.sv.
set rtl_handle [open rtl/swc_core.sv]
set rtl_text [read $rtl_handle]
close $rtl_handle
set cell_gates {0 {} 1 {} 2 {} 3 {}}
foreach {unit table} {ingress INGRESS_CELLS_GROUP egress EGRESS_CELLS_GROUP} {
    # the list between the braces after the table's name, braces written as \x7b and \x7d
    regexp "$table = \\x7b(\[^\\x7d\]*)\\x7d" $rtl_text -> entries
    set port 5
    foreach entry [split $entries ,] {
        regexp {'d([0-3])} $entry -> group
        foreach pin [get_pins -hierarchical "*g_${unit}?${port}?.u_${unit}*u_icg/GCLK"] {
            dict lappend cell_gates $group [get_full_name $pin]
        }
        incr port -1
    }
}
foreach group {0 1 2 3} {
    set first [expr {1 + 2 * $group}]
    # Generated on the unit gate outputs, inner pins, because the group's shift enable picks their edges.
    create_generated_clock -name test_clk_g${group}_cells -source [get_ports test_clk] -master_clock test_clk \
        -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] [get_pins [dict get $cell_gates $group]]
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
# whose registers the pin reaches, found here from the netlist. A scan pin
# that reaches no register yet (before stitching) goes with its chain, and
# chain n belongs to group n / 4.
set group_of_cell {}
foreach group {0 1 2 3} {
    foreach cell [all_registers -cells -clock [get_clocks "test_clk_g$group test_clk_g${group}_cells"]] {
        dict set group_of_cell [get_full_name $cell] $group
    }
}

proc pin_groups {port direction} {
    global group_of_cell
    if {$direction eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
        set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    set groups {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $group_of_cell $name]} {
            lappend groups [dict get $group_of_cell $name]
        }
    }
    return [lsort -unique $groups]
}

set pin_patterns {p0_* p1_* p2_* p3_* p4_* p5_* pt_* scan_in* scan_out*}
foreach direction {input output} {
    foreach group {0 1 2 3} { set tester_pins($direction,$group) {} }
    foreach port [get_ports -filter "direction == $direction" $pin_patterns] {
        set groups [pin_groups $port $direction]
        if {[llength $groups] == 0 && [regexp {^scan_(in|out)\[(\d+)\]$} [get_full_name $port] -> kind chain]} {
            set groups [expr {$chain / 4}]
        }
        if {[llength $groups] > 1} {
            puts "Warning: [get_full_name $port] reaches groups $groups, timed with group [lindex $groups 0]"
        }
        if {[llength $groups] > 0} {
            lappend tester_pins($direction,[lindex $groups 0]) $port
        }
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

# RESET
# core_rst_n stays asynchronous in test modes. It reaches only the reset
# synchronizer, which runs on the ungated test clock.
set_max_delay 2500 -ignore_clock_latency -from [get_ports core_rst_n]
# No hold relation exists between the board reset and test_clk.
set_false_path -hold -from [get_ports core_rst_n]
