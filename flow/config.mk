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
export DIE_AREA         = 0 0 345.600 216.000
export CORE_AREA        = 1.728 1.080 343.872 214.920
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

# TIMING REPAIR
export HOLD_SLACK_MARGIN  = 0.02
export SETUP_SLACK_MARGIN = 0.0

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export NUM_CORES = 6
