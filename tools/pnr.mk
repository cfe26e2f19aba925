# LAYOUT TOOL
# laypnr runs every stage of the open flow in place of openroad, and the flow's own scripts in
# between. It takes OpenROAD's commands, so flow/ holds no command of its own.
LAYOUT_EXE := $(shell command -v laypnr)
ifeq ($(LAYOUT_EXE),)
LAYOUT_EXE = $(error laypnr is not on PATH)
endif

ORFS_TOOL_ARGS = OPENROAD_EXE=$(LAYOUT_EXE)

# The tree builder takes its bounds on skew and on slew at the clock pins as options of its own.
# The values are the flow's, CTS_MAX_SKEW and CTS_MAX_SLEW in flow/config.mk.
export CTS_LIMIT_ARGS = -max_skew $$(CTS_MAX_SKEW) -max_slew $$(CTS_MAX_SLEW)

# The layer range of the clock trunks is set by a command of laypnr's own, which each routing and
# repair session of the flow sources when this names it.
export TRUNK_ROUTING_TCL = $(CURDIR)/tools/pnr/trunk_layers.tcl
