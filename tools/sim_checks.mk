# SIMULATION CHECKS
# Poppy runs netlists from X with the kit's cell and SRAM models and without specify blocks.
SIM_CHECKS_DIR := build/checks
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
POPPY_RUN := poppy sim --timescale 1ns/1ps --threads 4 --build-threads 4

.PHONY: scan-shift reset-x reset-x-rtl reset-x-netlist

# SCAN SHIFT
# The chains are traced in the layout and the netlist is written from the same DEF, so the
# simulation expects exactly the lengths that the layout gives.
SCAN_LAYOUT ?= $(if $(wildcard $(FINAL_DIR)/$(DESIGN).def),$(FINAL_DIR)/$(DESIGN).def,$(RESULTS)/3_place.def)
SCAN_DEF ?= $(SCAN_LAYOUT)
SCAN_SEED ?= 1
SCAN_WORK = $(SIM_CHECKS_DIR)/scan/$(basename $(notdir $(SCAN_DEF)))

scan-shift: $(filter $(SIM_CHECKS_DIR)/%,$(SCAN_DEF))
	@mkdir -p $(SCAN_WORK)
	@SCAN_DEF=$(SCAN_DEF) SCAN_WORK=$(SCAN_WORK) $(CHECK_RUN) \
		scripts/scan_chains.tcl > $(SCAN_WORK)/chains.log 2>&1 \
		|| { grep -E '^FAIL  ' $(SCAN_WORK)/chains.log || tail -n 20 $(SCAN_WORK)/chains.log; exit 1; }
	@grep -E '^scan chains: (chain|[0-9]+ clock gates)' $(SCAN_WORK)/chains.log
	@printf '%s\n' $(SIM_MODELS) $(SCAN_WORK)/baize_sgw.v tools/sim/scan_shift_tb.sv > $(SCAN_WORK)/files.f
	@$(POPPY_RUN) -f $(SCAN_WORK)/files.f --top scan_shift_tb -nospecify +incdir+$(SCAN_WORK) \
		--seed $(SCAN_SEED) > $(SCAN_WORK)/sim.log 2>&1; status=$$?; \
	grep -E '^chain |^every chain|ERROR' $(SCAN_WORK)/sim.log || tail -n 20 $(SCAN_WORK)/sim.log; \
	exit $$status

$(SIM_CHECKS_DIR)/scan/closed_gate.def: tests/cases/scan_shift/closed_gate.tcl
	GOOD_DEF=$(SCAN_LAYOUT) BAD_DEF=$@ $(CHECK_RUN) $<

# The layout with one clock gate's test enable tied low must fail in the chain trace, on that gate
# and the tie, before any simulation.
$(SIM_CHECKS_DIR)/scan/tied_gate.def: tests/cases/scan_shift/tied_gate.tcl FORCE
	@mkdir -p $(dir $@)
	GOOD_DEF=$(SCAN_LAYOUT) BAD_DEF=$@ $(CHECK_RUN) $< > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

.PHONY: scan-gates-bad
scan-gates-bad: $(SIM_CHECKS_DIR)/scan/tied_gate.def
	@rm -f $(SIM_CHECKS_DIR)/scan/tied_gate/chains.log
	@! $(MAKE) --no-print-directory scan-shift SCAN_DEF=$<
	@gate=$$(sed -n 's/^tied gate: //p' $<.log); \
	test -n "$$gate" && grep -qxF "FAIL  clock gate $$gate has its test enable on net tied_gate_low from tied_gate_tielo (sg13g2_tielo), not on scan_en (1 of $$(grep -c ' sg13g2_slgcp_' $<) gates)" \
		$(SIM_CHECKS_DIR)/scan/tied_gate/chains.log
	@echo "scan chains: fail on a clock gate whose test enable is tied low"

# RESET X
# From X, both resets for their minimum lengths, then an idle period, on the RTL and on the
# synthesized netlist. RESET_X_CASE names a sed script of tests/cases/reset_x, which is applied to
# the RTL file of the same name in a copy.
RESET_X_SEEDS ?= 1 2 3 4
RESET_X_NETLIST ?= $(SYNTH_NETLIST)
RESET_X_CASE ?=
RESET_X_WORK := $(SIM_CHECKS_DIR)/reset_x
RESET_X_CASE_FILE = rtl/$(basename $(notdir $(RESET_X_CASE))).v

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	@mkdir -p $(RESET_X_WORK)/case
	@printf '%s\n' $(SIM_MODELS) $(RTL_SOURCES) tools/sim/reset_x_tb.sv > $(RESET_X_WORK)/rtl.f
ifneq ($(RESET_X_CASE),)
	@sed -f $(RESET_X_CASE) $(RESET_X_CASE_FILE) > $(RESET_X_WORK)/case/$(notdir $(RESET_X_CASE_FILE))
	@! cmp -s $(RESET_X_CASE_FILE) $(RESET_X_WORK)/case/$(notdir $(RESET_X_CASE_FILE)) \
		|| { echo "FAIL  $(RESET_X_CASE) changes nothing in $(RESET_X_CASE_FILE)"; exit 1; }
	@sed -i 's#^$(RESET_X_CASE_FILE)$$#$(RESET_X_WORK)/case/$(notdir $(RESET_X_CASE_FILE))#' $(RESET_X_WORK)/rtl.f
endif
	@status=0; \
	for seed in $(RESET_X_SEEDS); do \
		$(POPPY_RUN) -f $(RESET_X_WORK)/rtl.f --top reset_x_tb --seed $$seed \
			> $(RESET_X_WORK)/rtl_$$seed.log 2>&1 || status=1; \
		echo "reset x: RTL, seed $$seed"; \
		grep -E '^both resets|samples|^ERROR|^no control' $(RESET_X_WORK)/rtl_$$seed.log \
			|| tail -n 20 $(RESET_X_WORK)/rtl_$$seed.log; \
	done; \
	exit $$status

reset-x-netlist:
	@mkdir -p $(RESET_X_WORK)
	@printf '%s\n' $(SIM_MODELS) $(RESET_X_NETLIST) tools/sim/reset_x_tb.sv > $(RESET_X_WORK)/netlist.f
	@status=0; \
	for seed in $(RESET_X_SEEDS); do \
		$(POPPY_RUN) -f $(RESET_X_WORK)/netlist.f --top reset_x_tb -nospecify --seed $$seed \
			> $(RESET_X_WORK)/netlist_$$seed.log 2>&1 || status=1; \
		echo "reset x: $(RESET_X_NETLIST), seed $$seed"; \
		grep -E '^both resets|samples|^ERROR|^no control' $(RESET_X_WORK)/netlist_$$seed.log \
			|| tail -n 20 $(RESET_X_WORK)/netlist_$$seed.log; \
	done; \
	exit $$status
