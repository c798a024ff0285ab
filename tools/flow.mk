# The router runs every place and route stage of the flow. It reads the
# flow's scripts as they are, but its databases are its own, so layouts go to
# the open tools as DEF.
export OPENROAD_EXE := /usr/local/bin/laypnr
ROUTER_CMD = $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_THREADS)

# The ECO stage on the routed design uses the router's own repair command.
ECO_SCRIPT = $(FLOW_ROOT)/tools/eco.tcl

# Repair settings of the router, set in the design by a hook before global
# placement and kept with it through every later stage.
ROUTER_SETTINGS = $(FLOW_ROOT)/tools/repair_settings.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(ROUTER_SETTINGS)
