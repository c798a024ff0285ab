GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PYTHON ?= python3
comma := ,

RTL_FILES = rtl/swc_pkg.sv $(filter-out rtl/swc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The RTL's own parameter values hold unless one is given for a trial
# (make synth NUM_BANKS=7), so that the netlist matches the RTL that sign-off reads.
NUM_BANKS ?=
TOP_PARAMETERS = $(if $(NUM_BANKS),NUM_BANKS=$(NUM_BANKS))
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS = $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeregfile_64x64.lib
cell_libs = $(foreach vt,$(1),$(foreach family,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))

# SYNTHESIS
# LVT alone misses the clock, so SLVT is offered for the slow paths.
SYNTH_DIR ?= build/synth
SYNTH_VT ?= LVT SLVT

.PHONY: synth equiv

synth: $(SYNTH_DIR)/swc_core.v $(SYNTH_DIR)/swc_core.sdc

# The RTL is copied first, so that an edit during the run cannot leave the
# netlist and the equivalence reference built from different sources.
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

$(SYNTH_DIR)/swc_core.v: $(call content,$(RTL_FILES) tools/synth.tcl constraints/swc_core_flow.sdc)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/rtl
	mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) "$(SYNTH_VT)" "$(TOP_PARAMETERS)" $(SYNTH_RTL) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/swc_core.sdc: $(call content,constraints/swc_core_flow.sdc)
	mkdir -p $(SYNTH_DIR)
	cp constraints/swc_core_flow.sdc $@

# EQUIVALENCE
# The netlist is compared in functional mode with the RTL that synthesis read.
# scan_en is held low, and the scan outputs, which the RTL ties low, are taken
# off both designs. The checker refuses paths through symbolic links and
# inputs in its own folder, so it runs in the real build folder with its
# inputs one level below.
EQUIV_NETLIST ?= $(SYNTH_DIR)/swc_core.v
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_DIR ?= build/equiv
EQUIV_VT ?= LVT SLVT
# Physical cells with no logic in a placed or routed netlist, by exact name.
EQUIV_IGNORED ?=
EQUIV_LIBS = $(call cell_libs,$(EQUIV_VT)) $(MACRO_LIBS)

equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/golden $(EQUIV_DIR)/revised
	$(GATESYN) ref --top swc_core $(addprefix -G ,$(TOP_PARAMETERS)) $(addprefix --lib ,$(EQUIV_LIBS)) \
		--remove-port scan_out --findings $(EQUIV_DIR)/golden/findings.txt \
		-o $(EQUIV_DIR)/golden/swc_core.v $(SYNTH_RTL) > $(EQUIV_DIR)/reference.log 2>&1
	$(PYTHON) tools/drop_ports.py swc_core $(EQUIV_NETLIST) $(EQUIV_DIR)/revised/swc_core.v scan_out
	if [ -d $(EQUIV_HINTS) ]; then cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/hints; else mkdir $(EQUIV_DIR)/hints; fi
	{ echo "input_paths:"; \
	  echo "  - ['golden/swc_core.v', 'golden/swc_core.v.boxes']"; \
	  echo "  - ['revised/swc_core.v', 'golden/swc_core.v.boxes']"; \
	  echo "verilog_design1_top: 'swc_core'"; \
	  echo "verilog_design2_top: 'swc_core'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'test_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(EQUIV_IGNORED),echo "ignored_cells: [$(subst $() ,$(comma) ,$(strip $(EQUIV_IGNORED)))]";) \
	  echo "hints: ['hints']"; \
	  echo "threads: 2"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $$(cd $(EQUIV_DIR) && pwd -P) && $(EQCHECK) --config job.yaml
