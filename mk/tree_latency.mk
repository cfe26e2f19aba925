# TREE LATENCY
# core_clk's mean latency after the tree stage, with and without the root delay, against the
# figures of CLOCK_LATENCY in flow/config.mk, by the estimate plus sign-off's offset over it
# (CLOCK_ROOT_SIGNOFF_OFFSET there), and hclk's against its window (CLOCK_WINDOW).
TREE_ODB ?= $(RESULTS)/4_cts.odb
TREE_NAME ?= $(basename $(notdir $(TREE_ODB)))
TREE_TARGET ?= $(shell sed -n 's/^export CLOCK_LATENCY = .*core_clk:\([-0-9.:]*\).*/\1/p' flow/config.mk)
TREE_OFFSET ?= $(shell sed -n 's/^export CLOCK_ROOT_SIGNOFF_OFFSET = .*core_clk:\([-0-9.:]*\).*/\1/p' flow/config.mk)
TREE_HCLK_TARGET ?= $(shell sed -n 's/^export CLOCK_LATENCY = .*hclk:\([-0-9.:]*\).*/\1/p' flow/config.mk)
TREE_HCLK_OFFSET ?= $(shell sed -n 's/^export CLOCK_ROOT_SIGNOFF_OFFSET = .*hclk:\([-0-9.:]*\).*/\1/p' flow/config.mk)
TREE_SCALE ?= $(shell sed -n 's/^export CLOCK_ROOT_SIGNOFF_SCALE = \([-0-9.:]*\).*/\1/p' flow/config.mk)
TREE_WINDOW ?= $(shell sed -n 's/^export CLOCK_WINDOW = .*hclk:\([-0-9.:]*\).*/\1/p' flow/config.mk)

.PHONY: tree-latency tree-latency-bad
tree-latency:
	$(call run_check,$(CHECKS_DIR)/tree_latency/$(TREE_NAME).log, \
		TREE_ODB=$(TREE_ODB) TREE_TARGET=$(TREE_TARGET) TREE_OFFSET=$(TREE_OFFSET) \
		TREE_HCLK_TARGET=$(TREE_HCLK_TARGET) TREE_HCLK_OFFSET=$(TREE_HCLK_OFFSET) TREE_SCALE=$(TREE_SCALE) \
		TREE_WINDOW=$(TREE_WINDOW) CLOCK_TRUNK_RULE=build/grade/clock_trunk_ndr.tcl \
		$(CHECK_RUN) scripts/tree_latency.tcl)

# A copy of the tree stage's database with a delay cell between the root inverters, where the root
# delay can't take it out, must fail.
tree-latency-bad:
	@mkdir -p $(CHECKS_DIR)/tree_latency
	TREE_ODB=$(TREE_ODB) LATE_ODB=$(CHECKS_DIR)/tree_latency/late_root.odb \
		$(CHECK_RUN) tests/cases/tree_latency/late_root.tcl > $(CHECKS_DIR)/tree_latency/late_root_copy.log 2>&1 \
		|| { tail -n 20 $(CHECKS_DIR)/tree_latency/late_root_copy.log; exit 1; }
	@! $(MAKE) --no-print-directory tree-latency TREE_ODB=$(CHECKS_DIR)/tree_latency/late_root.odb
	@grep -q '^FAIL  core_clk untrimmed latency is over the target' $(CHECKS_DIR)/tree_latency/late_root.log
	@echo "tree latency: the copy with a delay cell at the root fails"
	@! $(MAKE) --no-print-directory tree-latency TREE_OFFSET= TREE_NAME=no_offset
	@grep -q '^FAIL  setting TREE_OFFSET is not given' $(CHECKS_DIR)/tree_latency/no_offset.log
	@echo "tree latency: a run without sign-off's offset fails"
	TREE_ODB=$(TREE_ODB) EARLY_ODB=$(CHECKS_DIR)/tree_latency/hclk_early.odb \
		$(CHECK_RUN) tests/cases/tree_latency/hclk_early.tcl > $(CHECKS_DIR)/tree_latency/hclk_early_copy.log 2>&1 \
		|| { tail -n 20 $(CHECKS_DIR)/tree_latency/hclk_early_copy.log; exit 1; }
	@! $(MAKE) --no-print-directory tree-latency TREE_ODB=$(CHECKS_DIR)/tree_latency/hclk_early.odb
	@grep -q '^FAIL  hclk is outside its window' $(CHECKS_DIR)/tree_latency/hclk_early.log
	@echo "tree latency: the copy without hclk's root delay fails"
