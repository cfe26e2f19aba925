# CONTINUOUS INTEGRATION
# The function checks run on the sources alone. The flow then runs at full size to the routed
# and streamed layout, and the placed and routed results are held to the floorplan, the
# constraints, the flow gate and the equivalence check.
CI_DIR := build/ci

.PHONY: ci ci-function ci-flow flow-gate flow-gate-bad equivalence-final

ci: ci-function ci-flow

# The proofs of mk/proofs.mk run first, four at a time, and answer the mutants that no simulation
# can catch, with the trace of the SRAM inputs. The egress unit's own testbench follows, with its
# broken copies.
ci-function:
	$(MAKE) --no-print-directory -j 4 proofs
	$(MAKE) --no-print-directory sram-inputs
	$(MAKE) --no-print-directory sram-inputs-bad
	signoff run signoff/$(DESIGN).toml -j 8 --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function
	$(MAKE) --no-print-directory egress-bench
	$(MAKE) --no-print-directory egress-bench-bad
	$(MAKE) --no-print-directory power-window
	$(MAKE) --no-print-directory power-window-bad
	$(MAKE) --no-print-directory beats
	$(MAKE) --no-print-directory beats-bad

# The floorplan check holds the pins to the pin table, and is seen to fail on a moved pin. The
# tree stage's latency check fails on a late root.
ci-flow: final
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-bad
	$(MAKE) --no-print-directory tree-latency
	$(MAKE) --no-print-directory tree-latency-bad
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory flow-gate
	$(MAKE) --no-print-directory equivalence-final

GATE_DEF ?= $(FINAL_DIR)/$(DESIGN).def
GATE_PARTS ?=
GATE_LOG = $(CI_DIR)/flow_gate$(if $(GATE_PARTS),-$(basename $(notdir $(GATE_DEF)))).log

equivalence-final: final
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(FINAL_DIR)/$(DESIGN).v

flow-gate: final
	@mkdir -p $(CI_DIR)
	FINAL_DEF=$(GATE_DEF) PLACED_DEF=$(RESULTS)/3_place.def FINAL_SPEF=$(RESULTS)/6_final.spef \
		ROUTE_DRC_REPORT=$(REPORTS)/5_route_drc.rpt GATE_PARTS=$(GATE_PARTS) \
		$(CHECK_RUN) scripts/flow_gate.tcl > $(GATE_LOG) 2>&1; \
	status=$$?; grep -E '^FAIL|^flow gate' $(GATE_LOG) || tail -n 20 $(GATE_LOG); exit $$status

# A Tcl script of tests/cases/flow_gate makes a copy of the routed layout with one spare cell moved
# or flipped, one revision tie moved away from its pair, or every spare register on core_clk, and
# the gate's spare part must fail on that.
$(CI_DIR)/flow_gate/%.def: tests/cases/flow_gate/%.tcl FORCE
	@mkdir -p $(dir $@)
	GOOD_DEF=$(FINAL_DIR)/$(DESIGN).def BAD_DEF=$@ $(CHECK_RUN) $< > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

flow-gate-bad: $(CI_DIR)/flow_gate/moved_spare.def $(CI_DIR)/flow_gate/flipped_spare.def \
		$(CI_DIR)/flow_gate/split_revision.def $(CI_DIR)/flow_gate/core_clock_spares.def
	@for case in moved_spare flipped_spare; do \
		! $(MAKE) --no-print-directory flow-gate GATE_PARTS=spares GATE_DEF=$(CI_DIR)/flow_gate/$$case.def || exit 1; \
		grep -q '^FAIL  spare and revision cells unchanged since placement 1 changed {eco_spare_000_nand2_0 ' \
			$(CI_DIR)/flow_gate-$$case.log || exit 1; \
	done
	@! $(MAKE) --no-print-directory flow-gate GATE_PARTS=spares GATE_DEF=$(CI_DIR)/flow_gate/split_revision.def
	@grep -q '^FAIL  revision bits each with both ties within 5 um, one of them loaded 8 bits {bit 0 ties 18080 apart}' \
		$(CI_DIR)/flow_gate-split_revision.log
	@! $(MAKE) --no-print-directory flow-gate GATE_PARTS=spares GATE_DEF=$(CI_DIR)/flow_gate/core_clock_spares.def
	@grep -q '^FAIL  every hclk register within 220 um of a hclk spare group 267 registers, 0 groups' \
		$(CI_DIR)/flow_gate-core_clock_spares.log
	@echo "flow gate: fails on the moved and on the flipped spare cell, on a revision bit's ties apart and with no hclk spare register"
