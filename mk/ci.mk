# CONTINUOUS INTEGRATION
# The function checks run on the sources alone. The flow then runs at full size to the routed
# and streamed layout, and the placed and routed results are held to the floorplan, the
# constraints, the flow gate and the equivalence check.
CI_DIR := build/ci

.PHONY: ci ci-function ci-flow flow-gate equivalence-final

ci: ci-function ci-flow

# The proofs of mk/proofs.mk run first and answer the mutants that no simulation can catch.
ci-function: proofs
	signoff run signoff/$(DESIGN).toml -j 8 --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

ci-flow: final
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory flow-gate
	$(MAKE) --no-print-directory equivalence-final

flow-gate: final
	@mkdir -p $(CI_DIR)
	FINAL_DEF=$(FINAL_DIR)/$(DESIGN).def FINAL_SPEF=$(RESULTS)/6_final.spef \
		ROUTE_DRC_REPORT=$(REPORTS)/5_route_drc.rpt \
		$(CHECK_RUN) scripts/flow_gate.tcl > $(CI_DIR)/flow_gate.log 2>&1; \
	status=$$?; grep -E '^FAIL|^flow gate' $(CI_DIR)/flow_gate.log || tail -n 20 $(CI_DIR)/flow_gate.log; exit $$status

equivalence-final: final
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(FINAL_DIR)/$(DESIGN).v
