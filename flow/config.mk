export DESIGN_NAME     = swc_core
export DESIGN_NICKNAME = swc_core
export PLATFORM        = asap7

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/swc_core.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/swc_core_flow.sdc
export ASAP7_USE_VT         = LVT SLVT

# LIBRARIES AND CORNERS
MACRO_NAMES = fakeram7_64x256 fakeregfile_64x64
export ADDITIONAL_LEFS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# FLOORPLAN
# Outline at 1.6:1 with 48% of the core taken by cells, taps and macros,
# every register counted as its scan flop. 'make outline' derives it from the
# netlist. Margins of 32 sites and 4 rows keep the die at 1.6:1 as well.
export DIE_AREA         = 0 0 342.576 214.110
export CORE_AREA        = 1.728 1.080 340.848 213.030
export FOOTPRINT_TCL    = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL      = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL          = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY    = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_REPORT      = $(PROJECT_DIR)/build/flow/scan_chains.rpt

# CLOCK TREE
# The root cells are placed and the SRAM clock pins taken off before the tree
# is built, and hung on the register tree after it. Timing is repaired only
# once the constraints have been read again with the tree in place.
export PRE_CTS_TCL      = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL     = $(FLOW_DIR)/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE    = $(SDC_FILE)
CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS         = -buf_list {$(CLOCK_BUFFERS)} -root_buf BUFx16f_ASAP7_75t_L \
                          -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
                          -max_sink_slew 60 -max_skew 30 -no_inverters -repair_clock_nets
export BANK_CLOCK_LEAD  = -2
export LINK_CLOCK_LEAD  = 0

# TIMING REPAIR
# Margins in ps.
export HOLD_SLACK_MARGIN  = 5
export SETUP_SLACK_MARGIN = 0

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL     = $(FLOW_DIR)/fastroute.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

export NUM_CORES = 6
