# SYNTHESIS
SYNTH_DIR := build/baize_sgw/synth
SYNTH_NETLIST := $(SYNTH_DIR)/baize_sgw.v
SYNTH_TRIALS_DIR := build/synth-trials
RTL_SOURCES := $(shell sed -e 's/\#.*//' -e 's|//.*||' rtl/files.f 2>/dev/null)
LANES ?=

.PHONY: synth synth-trials

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): rtl/files.f $(RTL_SOURCES) constraints/func.sdc flow/grade.tcl tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	tclsh flow/grade.tcl
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(LANES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log

# One synthesis for each allowed lane count, each in its own folder
synth-trials: rtl/files.f $(RTL_SOURCES) constraints/func.sdc flow/grade.tcl tools/synth.tcl
	tclsh flow/grade.tcl
	for lanes in 2 3 4; do \
		mkdir -p $(SYNTH_TRIALS_DIR)/lanes_$$lanes; \
		gatesyn tools/synth.tcl $(SYNTH_TRIALS_DIR)/lanes_$$lanes $$lanes \
			> $(SYNTH_TRIALS_DIR)/lanes_$$lanes/synth.log 2>&1 \
			|| { tail -n 30 $(SYNTH_TRIALS_DIR)/lanes_$$lanes/synth.log; exit 1; }; \
		printf 'LANES=%s ' $$lanes; grep -E '^(cells|area) ' $(SYNTH_TRIALS_DIR)/lanes_$$lanes/results.txt | tr '\n' ' '; echo; \
	done
