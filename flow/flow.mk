FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT    := $(abspath $(FLOW_DIR)/..)
FLOW_WORK    := $(FLOW_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/swc_core/base
FLOW_DEF     := $(FLOW_WORK)/def
SYNTH_NETLIST ?= $(FLOW_ROOT)/build/synth/swc_core.v
FLOW_SDC     ?= $(FLOW_ROOT)/constraints/swc_core_flow.sdc
FLOW_THREADS ?= 8

include $(FLOW_ROOT)/tools/flow.mk

# The netlist comes from our own synthesis step, so the stock flow is told
# that its synthesis outputs are up to date. It does not see changes to this
# directory either, so each target below removes the first database that it
# must rebuild. Its steps run one at a time, also when make runs other targets
# beside it.
ORFS_MAKE = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) \
	SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) SDC_FILE=$(FLOW_SDC) NUM_CORES=$(FLOW_THREADS) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc
FLOW_LEFS = $(shell MAKEFLAGS= $(ORFS_MAKE) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed "s/^[A-Z_]*: //")
FLOW_LIBS = $(shell MAKEFLAGS= $(ORFS_MAKE) -s print-SLOW_LIB_FILES | sed "s/^[A-Z_]*: //")
FLOW_OPENROAD = openroad -exit -no_init -no_splash

.PHONY: floorplan place cts grt route finish views image outline floorplan-check floorplan-check-bad flow-early

# The default netlist is the one that synthesis writes.
ifeq ($(SYNTH_NETLIST),$(FLOW_ROOT)/build/synth/swc_core.v)
$(SYNTH_NETLIST): $(SYNTH_DIR)/swc_core.v ;
endif

# A netlist or SDC that comes out unchanged keeps its date, so the layout stands.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(call content,$(FLOW_SDC))
	mkdir -p $(@D)
	cmp -s $(FLOW_SDC) $@ || cp $(FLOW_SDC) $@

# OUTLINE
outline: $(SYNTH_NETLIST)
	NETLIST=$< LEF_FILES="$(FLOW_LEFS)" $(FLOW_OPENROAD) $(FLOW_DIR)/outline.tcl

# FLOORPLAN
floorplan: $(FLOW_DEF)/2_floorplan.def

$(FLOW_DEF)/2_floorplan.def: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc \
		$(call content,$(FLOW_DIR)/config.mk $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/floorplan.tcl \
		$(FLOW_DIR)/tapcell.tcl $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/scan_swap.tcl \
		$(FLOW_DIR)/scan_groups.tcl $(FLOW_DIR)/fastroute.tcl)
	rm -f $(FLOW_RESULTS)/1_synth.odb
	$(ORFS_MAKE) floorplan
	mkdir -p $(@D)
	DB=$(FLOW_RESULTS)/2_floorplan.odb DEF=$@ $(ROUTER_CMD) $(FLOW_DIR)/write_def.tcl

# SHIFT GROUPS OF THE PINS
# The shift constraints read the groups of the tester pins and unit gates from
# a committed file, written from the floorplan database. shift-pins-check
# fails when the committed file differs from one written afresh.
SHIFT_PINS = $(FLOW_ROOT)/constraints/swc_core_shift_pins.tcl

.PHONY: shift-pins shift-pins-check shift-pins-check-bad

$(FLOW_WORK)/swc_core_shift_pins.tcl: $(FLOW_DEF)/2_floorplan.def $(call content,$(FLOW_DIR)/shift_pin_groups.tcl)
	DB=$(FLOW_RESULTS)/2_floorplan.odb OUT=$@ LIB_FILES="$(FLOW_LIBS)" $(ROUTER_CMD) \
		$(FLOW_DIR)/shift_pin_groups.tcl > $(FLOW_WORK)/shift_pins.log 2>&1 \
		|| { tail -5 $(FLOW_WORK)/shift_pins.log; exit 1; }

shift-pins: $(FLOW_WORK)/swc_core_shift_pins.tcl
	cp $< $(SHIFT_PINS)

shift-pins-check: $(FLOW_WORK)/swc_core_shift_pins.tcl
	diff -u $(SHIFT_PINS) $< || { echo "$(SHIFT_PINS) is out of date: make shift-pins"; exit 1; }

# The check must fail on a copy with the port 0 rx pins moved to group 1.
shift-pins-check-bad: $(FLOW_WORK)/swc_core_shift_pins.tcl
	sed -f $(FLOW_ROOT)/tests/cases/shift_pins/moved_port.sed $(SHIFT_PINS) > $(FLOW_WORK)/shift_pins_moved.tcl
	! diff -q $(FLOW_WORK)/shift_pins_moved.tcl $< > /dev/null || { echo "the moved pins were not caught"; exit 1; }
	echo "moved pins caught"

# PLACEMENT
# Global placement, scan stitching by location, repair and legalization.
# The timing repair after placement is kept beside the placed database, as a
# measure of what placement can reach. The clock tree starts from 3_place.
place: $(FLOW_DEF)/3_place.def

$(FLOW_DEF)/3_place.def: $(FLOW_DEF)/2_floorplan.def $(call content,$(FLOW_DIR)/scan_stitch.tcl $(ROUTER_SETTINGS))
	rm -f $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb $(FLOW_RESULTS)/3_6_place_repair_timing.odb
	$(ORFS_MAKE) place place_repair_timing
	DB=$(FLOW_RESULTS)/3_3_place_gp.odb DEF=$(FLOW_DEF)/3_3_place_gp.def $(ROUTER_CMD) $(FLOW_DIR)/write_def.tcl
	DB=$(FLOW_RESULTS)/3_6_place_repair_timing.odb DEF=$(FLOW_DEF)/3_6_place_repair_timing.def \
	$(ROUTER_CMD) $(FLOW_DIR)/write_def.tcl
	DB=$(FLOW_RESULTS)/3_place.odb DEF=$@ $(ROUTER_CMD) $(FLOW_DIR)/write_def.tcl
	DB=$(FLOW_RESULTS)/3_place.odb PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	REPORT=$(FLOW_WORK)/congestion.rpt $(ROUTER_CMD) $(FLOW_DIR)/route_trial.tcl \
	> $(FLOW_WORK)/route_trial.log

# CLOCK TREE
# Root placement, the trees, SRAM clock hook-up and the first timing repair
# with propagated clocks.
cts: $(FLOW_DEF)/4_cts.def

$(FLOW_DEF)/4_cts.def: $(FLOW_DEF)/3_place.def $(call content,$(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/clock_tree_post.tcl \
		$(FLOW_DIR)/clock_arrivals.tcl $(FLOW_DIR)/scan_reorder.tcl $(FLOW_DIR)/scan_enable_tree.tcl)
	rm -f $(FLOW_RESULTS)/4_1_cts.odb
	$(ORFS_MAKE) do-cts
	DB=$(FLOW_RESULTS)/4_cts.odb DEF=$@ $(ROUTER_CMD) $(FLOW_DIR)/write_def.tcl

# ROUTING
# Global routing with timing repair on its parasitics, then detailed routing
# and an ECO round on the routed design.
grt: $(FLOW_DEF)/5_1_grt.def

$(FLOW_DEF)/5_1_grt.def: $(FLOW_DEF)/4_cts.def
	rm -f $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS_MAKE) do-5_1_grt
	DB=$(FLOW_RESULTS)/5_1_grt.odb DEF=$@ $(ROUTER_CMD) $(FLOW_DIR)/write_def.tcl

route: $(FLOW_DEF)/5_route.def

# The last setup and hold misses are repaired on the routed design, with
# extracted parasitics, before the filler cells go in.
$(FLOW_DEF)/5_route.def: $(FLOW_DEF)/5_1_grt.def $(call content,$(ECO_SCRIPT))
	rm -f $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS_MAKE) do-5_2_route
	mv $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_unrepaired.odb
	$(ORFS_MAKE) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_2_eco
	$(ORFS_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc
	DB=$(FLOW_RESULTS)/5_route.odb DEF=$@ $(ROUTER_CMD) $(FLOW_DIR)/write_def.tcl

# FINISH
# Fill, final reports and the merged GDS.
finish: $(FLOW_DEF)/6_final.def

$(FLOW_DEF)/6_final.def: $(FLOW_DEF)/5_route.def
	rm -f $(FLOW_RESULTS)/6_final.odb
	$(ORFS_MAKE) do-finish do-gds
	DB=$(FLOW_RESULTS)/6_final.odb DEF=$@ $(ROUTER_CMD) $(FLOW_DIR)/write_def.tcl

# HAND-OFF VIEWS
# Every view is written from the routed database into build/views and read
# back by a tool other than the one that wrote it. The Liberty models and SPEF
# take the sign-off run's parasitics, so make signoff must have run first.
VIEW_DIR         = $(FLOW_ROOT)/build/views
VIEW_READBACK    = $(VIEW_DIR)/readback
VIEW_DB          = $(FLOW_RESULTS)/6_final.odb
VIEW_SIGNOFF_DIR ?= $(FLOW_ROOT)/build/signoff/full
VIEW_MODES       = func shift capture
VIEW_CORNERS     = SS FF
VIEW_SPEF_CORNERS = SS TT FF
VIEW_THREADS     ?= 3
VIEW_ROUTER      = $(OPENROAD_EXE) -exit -no_init -threads $(VIEW_THREADS)
VIEW_FAST_LIBS   = $(shell MAKEFLAGS= $(ORFS_MAKE) -s print-FAST_LIB_FILES | sed "s/^[A-Z_]*: //")
view_libs        = $(if $(filter FF,$(1)),$(VIEW_FAST_LIBS),$(FLOW_LIBS))
view_mode        = $(word 1,$(subst _, ,$(1)))
view_corner      = $(word 2,$(subst _, ,$(1)))

VIEW_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/swc_core_$(mode)_$(corner).lib))
VIEW_SPEFS  = $(foreach corner,$(VIEW_SPEF_CORNERS),$(VIEW_DIR)/swc_core_$(corner).spef)
VIEW_SDCS   = $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/swc_core_$(mode).sdc \
	$(foreach corner,$(VIEW_SPEF_CORNERS),$(VIEW_DIR)/swc_core_$(mode)_$(corner).effective.sdc)) \
	$(VIEW_DIR)/swc_core_shift_pins.tcl

.PHONY: views views-gds views-physical views-models views-spef views-sdc scan-handoff views-check views-check-bad

views: views-gds views-physical views-models views-spef views-sdc scan-handoff
	$(MAKE) --no-print-directory views-check

views-gds: $(VIEW_DIR)/swc_core.gds
views-physical: $(VIEW_DIR)/swc_core.lef
views-models: $(VIEW_MODELS)
views-spef: $(VIEW_SPEFS)
views-sdc: $(VIEW_SDCS)
scan-handoff: $(VIEW_DIR)/swc_core.scan

# The SRAM macros stay empty cells in the GDS, referenced by name, so the
# chip's merge must bring their layout.
$(VIEW_DIR)/swc_core.gds: $(FLOW_DEF)/6_final.def
	mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.gds $@

# LEF abstract, the netlists and the database counts that the read-backs use.
$(VIEW_DIR)/swc_core.lef: $(FLOW_DEF)/6_final.def $(call content,$(FLOW_DIR)/write_views.tcl)
	mkdir -p $(VIEW_READBACK)
	DB=$(VIEW_DB) VIEW_DIR=$(VIEW_DIR) $(VIEW_ROUTER) $(FLOW_DIR)/write_views.tcl \
		> $(VIEW_DIR)/write_views.log 2>&1 || { tail -20 $(VIEW_DIR)/write_views.log; exit 1; }
	tail -1 $(VIEW_DIR)/write_views.log

# One session for each mode and corner.
$(VIEW_DIR)/swc_core_%.lib: $(FLOW_DEF)/6_final.def $(call content,$(FLOW_DIR)/write_model.tcl)
	mkdir -p $(@D)
	grep -v "^set_driving_cell" $(FLOW_ROOT)/constraints/swc_core_$(call view_mode,$*).sdc > $(VIEW_DIR)/model_$*.sdc
	MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) LIB_FILES="$(call view_libs,$(call view_corner,$*))" \
		DB=$(VIEW_DB) SPEF=$(VIEW_SIGNOFF_DIR)/parasitics/$(call view_corner,$*).spef \
		SDC=$(VIEW_DIR)/model_$*.sdc MODEL=$@.part \
		$(VIEW_ROUTER) $(FLOW_DIR)/write_model.tcl > $(VIEW_DIR)/model_$*.log 2>&1 \
		|| { tail -20 $(VIEW_DIR)/model_$*.log; exit 1; }
	mv $@.part $@
	rm $(VIEW_DIR)/model_$*.sdc

$(VIEW_DIR)/swc_core_%.spef: $(VIEW_SIGNOFF_DIR)/parasitics/%.spef
	mkdir -p $(@D)
	cp $< $@

# Each mode's SDC as sign-off reads it, and the effective constraints that
# sign-off wrote at each corner. The second needs no helper procedures and
# names the clock reference pins that sign-off chose.
$(VIEW_DIR)/swc_core_%.sdc: $(FLOW_ROOT)/constraints/swc_core_%.sdc
	mkdir -p $(@D)
	cp $< $@

# The shift SDC sources this file from constraints/ under the working folder.
$(VIEW_DIR)/swc_core_shift_pins.tcl: $(FLOW_ROOT)/constraints/swc_core_shift_pins.tcl
	mkdir -p $(@D)
	cp $< $@

define view_effective_sdc
$(VIEW_DIR)/swc_core_$(1)_$(2).effective.sdc: $(VIEW_SIGNOFF_DIR)/timing/$(1)/$(2)/effective.sdc
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_SPEF_CORNERS),\
	$(eval $(call view_effective_sdc,$(mode),$(corner)))))

# Chains, groups, scan pins and register order, traced in the routed database.
$(VIEW_DIR)/swc_core.scan: $(FLOW_DEF)/6_final.def $(call content,$(FLOW_DIR)/scan_handoff.tcl $(FLOW_DIR)/scan_report.tcl)
	mkdir -p $(@D)
	DB=$(VIEW_DB) STAGE=6_final LIB_FILES="$(FLOW_LIBS)" REPORT=$(VIEW_DIR)/scan_chains.rpt HANDOFF=$@ \
		$(VIEW_ROUTER) $(FLOW_DIR)/scan_handoff.tcl > $(VIEW_DIR)/scan_handoff.log 2>&1 \
		|| { grep -v "^read " $(VIEW_DIR)/scan_handoff.log | tail -20; exit 1; }
	tail -1 $(VIEW_DIR)/scan_handoff.log

# READ-BACK
# KLayout reads the GDS and the LEF, and OpenSTA the netlists, each corner's
# SPEF, the models, the constraints and the scan hand-off file. What each
# read is compared with the database in build/views/readback.rpt.
VIEW_STA          = sta -no_init -no_splash -exit -threads $(VIEW_THREADS)
VIEW_PYTHON      ?= $(or $(PYTHON_EXE),$(PYTHON))
VIEW_KLAYOUT_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
VIEW_CHECK_DIR   ?= $(VIEW_DIR)
VIEW_CHECK_OUT    = $(VIEW_CHECK_DIR)/readback
VIEW_STA_ENV      = LIB_FILES="$(FLOW_LIBS)" NETLIST=$(VIEW_CHECK_DIR)/swc_core.v

view_sta = $(2) RESULT=$(VIEW_CHECK_OUT)/$(1).txt $(VIEW_STA) $(FLOW_DIR)/$(3) > $(VIEW_CHECK_OUT)/$(1).log 2>&1 \
	|| { tail -5 $(VIEW_CHECK_OUT)/$(1).log; echo "$(1): the read-back did not finish" > $(VIEW_CHECK_OUT)/$(1).failed; }

.PHONY: views-check-layout views-check-netlist views-check-models views-check-sdc views-check-scan views-check-bad

views-check:
	mkdir -p $(VIEW_CHECK_OUT)
	find $(VIEW_CHECK_OUT) -type f ! -name database.txt -delete
	$(MAKE) --no-print-directory -k views-check-layout views-check-netlist views-check-models views-check-sdc \
		views-check-scan
	$(VIEW_PYTHON) $(FLOW_ROOT)/scripts/check_views.py $(VIEW_CHECK_DIR) $(VIEW_DIR)/readback/database.txt \
		"$(VIEW_MODES)" "$(VIEW_CORNERS)" "$(VIEW_SPEF_CORNERS)" $(VIEW_CHECK_DIR)/readback.rpt

views-check-layout:
	mkdir -p $(VIEW_CHECK_OUT)
	$(VIEW_PYTHON) $(FLOW_ROOT)/scripts/read_back_layout.py $(VIEW_CHECK_DIR)/swc_core.gds $(VIEW_CHECK_DIR)/swc_core.lef \
		$(VIEW_KLAYOUT_TECH) $(VIEW_CHECK_OUT)/gds.txt $(VIEW_CHECK_OUT)/lef.txt > $(VIEW_CHECK_OUT)/layout.log 2>&1 \
		|| { tail -5 $(VIEW_CHECK_OUT)/layout.log; echo "layout: the read-back did not finish" > $(VIEW_CHECK_OUT)/layout.failed; }

views-check-netlist:
	mkdir -p $(VIEW_CHECK_OUT)
	$(call view_sta,netlist,$(VIEW_STA_ENV) SPEF_DIR=$(VIEW_CHECK_DIR) SPEF_CORNERS="$(VIEW_SPEF_CORNERS)",read_back_netlist.tcl)

views-check-models:
	mkdir -p $(VIEW_CHECK_OUT)
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		$(call view_sta,model_$${mode}_$${corner},MODEL=$(VIEW_CHECK_DIR)/swc_core_$${mode}_$${corner}.lib \
			MODE=$$mode CORNER=$$corner,read_back_model.tcl); \
	done; done

# Each mode's SDC is timed at SS with its SPEF, and each effective SDC is read
# without parasitics. The modes can run side by side.
views-check-sdc: $(addprefix views-check-sdc-,$(VIEW_MODES))

views-check-sdc-%:
	mkdir -p $(VIEW_CHECK_OUT)
	$(call view_sta,sdc_$*,$(VIEW_STA_ENV) SDC=$(VIEW_CHECK_DIR)/swc_core_$*.sdc \
		SPEF=$(VIEW_CHECK_DIR)/swc_core_SS.spef,read_back_sdc.tcl)
	for corner in $(VIEW_SPEF_CORNERS); do \
		$(call view_sta,effective_$*_$${corner},$(VIEW_STA_ENV) \
			SDC=$(VIEW_CHECK_DIR)/swc_core_$*_$${corner}.effective.sdc,read_back_sdc.tcl); \
	done

views-check-scan:
	mkdir -p $(VIEW_CHECK_OUT)
	$(call view_sta,scan,LIB_FILES="$(FLOW_LIBS)" NETLIST=$(VIEW_CHECK_DIR)/swc_core_scan.v \
		HANDOFF=$(VIEW_CHECK_DIR)/swc_core.scan,read_back_scan.tcl)

# The read-back must fail on a LEF that lost a pin, on a hand-off file whose
# chain 0 skips a register, and on a missing Liberty model. The other views
# are linked from build/views unchanged, and only the layout, model and scan
# read-backs are run on them.
VIEW_BAD_DIR = $(VIEW_DIR)/bad
views-check-bad:
	rm -rf $(VIEW_BAD_DIR)
	mkdir -p $(VIEW_BAD_DIR)
	for view in $(VIEW_DIR)/swc_core*; do ln -s $$view $(VIEW_BAD_DIR)/; done
	rm $(VIEW_BAD_DIR)/swc_core.lef $(VIEW_BAD_DIR)/swc_core.scan $(VIEW_BAD_DIR)/swc_core_capture_FF.lib
	sed -f $(FLOW_ROOT)/tests/cases/views/lef_missing_pin.sed $(VIEW_DIR)/swc_core.lef > $(VIEW_BAD_DIR)/swc_core.lef
	sed -f $(FLOW_ROOT)/tests/cases/views/scan_skips_register.sed $(VIEW_DIR)/swc_core.scan > $(VIEW_BAD_DIR)/swc_core.scan
	$(MAKE) --no-print-directory -k views-check-layout views-check-models views-check-scan \
		VIEW_CHECK_DIR=$(VIEW_BAD_DIR) > $(VIEW_BAD_DIR)/check.log 2>&1
	! $(VIEW_PYTHON) $(FLOW_ROOT)/scripts/check_views.py $(VIEW_BAD_DIR) $(VIEW_DIR)/readback/database.txt \
		"$(VIEW_MODES)" "$(VIEW_CORNERS)" "$(VIEW_SPEF_CORNERS)" $(VIEW_BAD_DIR)/readback.rpt > /dev/null
	grep "^FAIL  \(lef\|scan\|model_capture\)" $(VIEW_BAD_DIR)/readback.rpt
	grep -q "^FAIL  lef  *signal pins on M6 " $(VIEW_BAD_DIR)/readback.rpt
	grep -q "^FAIL  scan hand-off  *mismatches " $(VIEW_BAD_DIR)/readback.rpt
	grep -q "^FAIL  model_capture_FF  *read " $(VIEW_BAD_DIR)/readback.rpt
	@echo "views-check-bad: the read-back failed on each bad view"

# CHECKS
FLOW_CHECK = LEF_FILES="$(FLOW_LEFS)" LIB_FILES="$(FLOW_LIBS)" $(FLOW_OPENROAD) $(FLOW_DIR)/floorplan_check.tcl

# Both stages are checked before the target fails, so that one miss does not hide the other's.
floorplan-check: $(FLOW_DEF)/2_floorplan.def $(FLOW_DEF)/3_place.def
	status=0; \
	DEF=$(FLOW_DEF)/2_floorplan.def STAGE=floorplan FLOW_CONFIG=$(FLOW_DIR)/config.mk $(FLOW_CHECK) || status=1; \
	DEF=$(FLOW_DEF)/3_place.def STAGE=placed FLOW_CONFIG=$(FLOW_DIR)/config.mk $(FLOW_CHECK) || status=1; \
	exit $$status

# The check must fail on a layout with a flipped bank and a misplaced pin,
# under settings that allow signals on M9.
FLOW_BAD_CASE = $(FLOW_ROOT)/tests/cases/floorplan_check
floorplan-check-bad: $(FLOW_DEF)/3_place.def
	mkdir -p $(FLOW_WORK)/bad
	sed -f $(FLOW_BAD_CASE)/bad_layout.sed $< > $(FLOW_WORK)/bad/3_place.def
	! DEF=$(FLOW_WORK)/bad/3_place.def STAGE=placed FLOW_CONFIG=$(FLOW_BAD_CASE)/bad_config.mk $(FLOW_CHECK) \
		> $(FLOW_WORK)/bad/check.log 2>&1
	grep "^FAIL" $(FLOW_WORK)/bad/check.log
	for rule in routing_layers bank_orientation pin_sides; do \
		grep -q "^FAIL  $$rule " $(FLOW_WORK)/bad/check.log || { echo "$$rule was not caught"; exit 1; }; \
	done

flow-early: $(FLOW_DEF)/3_place.def
	signoff run $(FLOW_ROOT)/signoff/swc_core.toml --early $< --out $(FLOW_ROOT)/build/early

# PICTURE
image: $(FLOW_ROOT)/doc/layout.png

$(FLOW_ROOT)/doc/layout.png: $(FLOW_DEF)/6_final.def $(call content,$(FLOW_DIR)/save_image.tcl)
	DEF=$< IMAGE=$@ LEF_FILES="$(FLOW_LEFS)" QT_QPA_PLATFORM=offscreen \
	openroad -gui -no_splash $(FLOW_DIR)/save_image.tcl

# MEASUREMENT
# The layout is read as it stands. Nothing is rebuilt for it, so a missing
# DEF or SPEF fails the measurement.
MEASURE_DEF     ?= $(FLOW_DEF)/6_final.def
MEASURE_SPEF    ?= $(if $(filter %/6_final.def,$(MEASURE_DEF)),$(FLOW_RESULTS)/6_final.spef)
MEASURE_DIR     ?= $(FLOW_WORK)/measure
MEASURE_THREADS ?= 2
MEASURE_FAST_LIBS = $(shell MAKEFLAGS= $(ORFS_MAKE) -s print-FAST_LIB_FILES | sed "s/^[A-Z_]*: //")
MEASURE_RC        = $(shell MAKEFLAGS= $(ORFS_MAKE) -s print-SET_RC_TCL | sed "s/^[A-Z_]*: //")

MEASURE_SLVT_MAX_PCT ?= 28
# The floorplan starts at 48%, and repair, the clock tree and hold buffers add to it.
MEASURE_UTIL_MAX_PCT ?= 70

# Clock limits in ps, from the plan's clock tree section. Insertion is held to
# half the clock's period, so that 5% OCV on the unshared branches stays
# within the setup uncertainty: 588 ps for core_clk, 1,250 ps for test_clk,
# whose wire from its pin to the clock mux has no tree of its own. Skew over the four groups is held to 5% of the core
# period. Banks trail the registers by two buffer stages, and link memories
# are clocked with them.
MEASURE_LATENCY_MAX_PS    ?= 588
MEASURE_TEST_LATENCY_MAX_PS ?= 1250
MEASURE_SKEW_MAX_PS       ?= 59
MEASURE_BANK_LAG_MIN_PS   ?= 10
MEASURE_BANK_LAG_MAX_PS   ?= 120
MEASURE_LINK_OFFSET_MAX_PS ?= 40

.PHONY: measure measure-vt measure-util measure-clock measure-clock-slow measure-clock-fast measure-bad mode-timing

# TIMING BY MODE AND CORNER
# One session of the router's timer for each mode at each corner on the routed
# design, with the parasitics of the last sign-off run, into mode_timing.rpt.
# It reports figures and judges nothing: sign-off's timer checks do that. On
# run R9 it read func at SS within 3 ps of sign-off's own session, in half a
# minute a session against sign-off's hour. An OpenROAD session with the same
# inputs left the port paths of some registers unconstrained and read +28 ps,
# for a reason not found, so it is not used.
MODE_TIMING_MODES   ?= func shift capture
MODE_TIMING_CORNERS ?= SS TT FF
MODE_TIMING_SPEF    ?= $(VIEW_SIGNOFF_DIR)/parasitics/SS.spef
mode-timing: $(FLOW_DEF)/6_final.def
	mkdir -p $(MEASURE_DIR)
	rm -f $(MEASURE_DIR)/mode_timing.rpt
	for mode in $(MODE_TIMING_MODES); do for corner in $(MODE_TIMING_CORNERS); do \
	  case $$corner in FF) libs="$(MEASURE_FAST_LIBS)";; TT) libs="$(subst _SS_,_TT_,$(FLOW_LIBS))";; *) libs="$(FLOW_LIBS)";; esac; \
	  log=$(MEASURE_DIR)/mode_timing_$${mode}_$${corner}.log; \
	  DEF=$< LEF_FILES="$(FLOW_LEFS)" LIB_FILES="$$libs" SDC=$(FLOW_ROOT)/constraints/swc_core_$$mode.sdc \
	    SPEF=$(MODE_TIMING_SPEF) MODE=$$mode CORNER=$$corner REPORT=$(MEASURE_DIR)/mode_timing.rpt \
	    $(OPENROAD_EXE) -exit -no_init -threads $(MEASURE_THREADS) $(FLOW_DIR)/mode_timing.tcl > $$log 2>&1 \
	    || { tail -n 3 $$log; exit 1; }; \
	done; done
	cat $(MEASURE_DIR)/mode_timing.rpt

# A measurement passes only if its script exits cleanly and its report ends in PASS.
define measure_run
	mkdir -p $(MEASURE_DIR)
	rm -f $(MEASURE_DIR)/$(1).rpt
	$(3) REPORT=$(MEASURE_DIR)/$(1).rpt $(FLOW_OPENROAD) -threads $(MEASURE_THREADS) $(FLOW_DIR)/$(2) \
		> $(MEASURE_DIR)/$(1).log 2>&1; status=$$?; \
	cat $(MEASURE_DIR)/$(1).rpt 2> /dev/null; \
	[ $$status -eq 0 ] || grep -h "^FAIL\|^Error\|ERROR" $(MEASURE_DIR)/$(1).log | tail -n 3; \
	[ $$status -eq 0 ] && tail -n 1 $(MEASURE_DIR)/$(1).rpt | grep -q "^PASS"
endef

measure:
	$(MAKE) --no-print-directory -k measure-vt measure-util measure-clock

measure-vt:
	$(call measure_run,vt,measure_vt.tcl,DEF=$(MEASURE_DEF) LEF_FILES="$(FLOW_LEFS)" \
		SLVT_MAX_PCT=$(MEASURE_SLVT_MAX_PCT))

measure-util:
	$(call measure_run,util,measure_util.tcl,DEF=$(MEASURE_DEF) LEF_FILES="$(FLOW_LEFS)" \
		UTIL_MAX_PCT=$(MEASURE_UTIL_MAX_PCT))

MEASURE_CLOCK_ENV = DEF=$(MEASURE_DEF) SPEF=$(MEASURE_SPEF) LEF_FILES="$(FLOW_LEFS)" RC_FILE=$(MEASURE_RC) \
	LATENCY_MAX_PS=$(MEASURE_LATENCY_MAX_PS) TEST_LATENCY_MAX_PS=$(MEASURE_TEST_LATENCY_MAX_PS) \
	SKEW_MAX_PS=$(MEASURE_SKEW_MAX_PS) \
	BANK_LAG_MIN_PS=$(MEASURE_BANK_LAG_MIN_PS) BANK_LAG_MAX_PS=$(MEASURE_BANK_LAG_MAX_PS) \
	LINK_OFFSET_MAX_PS=$(MEASURE_LINK_OFFSET_MAX_PS)

measure-clock: measure-clock-slow measure-clock-fast

measure-clock-slow:
	$(call measure_run,clock_slow,measure_clock.tcl,$(MEASURE_CLOCK_ENV) CORNER=slow LIB_FILES="$(FLOW_LIBS)")

measure-clock-fast:
	$(call measure_run,clock_fast,measure_clock.tcl,$(MEASURE_CLOCK_ENV) CORNER=fast LIB_FILES="$(MEASURE_FAST_LIBS)")

# Each measurement must fail on its own bad layout, made from MEASURE_DEF.
# The clock case runs without SPEF and under loose limits, so that only the
# two shortcuts in it can fail it.
MEASURE_BAD_CASE = $(FLOW_ROOT)/tests/cases/measure
MEASURE_BAD_DIR  = $(MEASURE_DIR)/bad
measure-bad:
	mkdir -p $(MEASURE_BAD_DIR)
	for case in slvt_swap north_rows clock_shortcut truncated; do \
		sed -f $(MEASURE_BAD_CASE)/$$case.sed $(MEASURE_DEF) > $(MEASURE_BAD_DIR)/$$case.def || exit 1; \
	done
	! $(MAKE) --no-print-directory measure-vt MEASURE_DIR=$(MEASURE_BAD_DIR) MEASURE_DEF=$(MEASURE_BAD_DIR)/slvt_swap.def
	grep -q "^FAIL  slvt_share" $(MEASURE_BAD_DIR)/vt.rpt
	! $(MAKE) --no-print-directory measure-vt MEASURE_DIR=$(MEASURE_BAD_DIR) MEASURE_DEF=$(MEASURE_BAD_DIR)/truncated.def
	grep -q "ODB-0421" $(MEASURE_BAD_DIR)/vt.log
	! $(MAKE) --no-print-directory measure-util MEASURE_DIR=$(MEASURE_BAD_DIR) MEASURE_DEF=$(MEASURE_BAD_DIR)/north_rows.def
	grep -q "^FAIL  utilization" $(MEASURE_BAD_DIR)/util.rpt
	! $(MAKE) --no-print-directory measure-clock-slow MEASURE_DIR=$(MEASURE_BAD_DIR) \
		MEASURE_DEF=$(MEASURE_BAD_DIR)/clock_shortcut.def MEASURE_SPEF= \
		MEASURE_LATENCY_MAX_PS=1000 MEASURE_TEST_LATENCY_MAX_PS=1250 MEASURE_SKEW_MAX_PS=200 \
		MEASURE_BANK_LAG_MIN_PS=-200 MEASURE_BANK_LAG_MAX_PS=200 MEASURE_LINK_OFFSET_MAX_PS=200
	grep -q "^FAIL  skew_core_clk" $(MEASURE_BAD_DIR)/clock_slow.rpt
	grep -q "^FAIL  sram_core_clk" $(MEASURE_BAD_DIR)/clock_slow.rpt
	@echo "measure-bad: every measurement failed on its bad layout"

# PLACEMENT MAP
# Cell area by unit and region, and the density map, of MEASURE_DEF.
.PHONY: placement-map
placement-map:
	mkdir -p $(MEASURE_DIR)
	DEF=$(MEASURE_DEF) LEF_FILES="$(FLOW_LEFS)" REPORT=$(MEASURE_DIR)/placement_map.rpt \
		$(FLOW_OPENROAD) -threads $(MEASURE_THREADS) $(FLOW_DIR)/placement_map.tcl \
		> $(MEASURE_DIR)/placement_map.log 2>&1 || { tail -n 3 $(MEASURE_DIR)/placement_map.log; exit 1; }
	cat $(MEASURE_DIR)/placement_map.rpt
