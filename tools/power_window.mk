# POWER WINDOW
# The workload run on the RTL in Poppy, from a copy of tests/cases, under a top that times the
# first ingress beat and the last egress beat. scripts/power_window.py holds the power window of
# POWER_WINDOW_CONFIG to those two edges.
POWER_WINDOW_CONFIG ?= signoff/$(DESIGN).toml
POWER_WINDOW_RUN := test=workload
POWER_WINDOW_TIMEOUT_S ?= 300
POWER_WINDOW_DIR := build/checks/power_window
POWER_WINDOW_WORK = $(POWER_WINDOW_DIR)/$(basename $(notdir $(POWER_WINDOW_CONFIG)))
POWER_WINDOW_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: power-window power-window-bad

power-window:
	@rm -rf $(POWER_WINDOW_WORK) && mkdir -p $(POWER_WINDOW_WORK)/root/tests
	@cp -r tests/cases $(POWER_WINDOW_WORK)/root/tests/
	@printf '%s\n' $(abspath $(SIM_MODELS) $(RTL_SOURCES) tb/baize_sgw_tb.sv tools/sim/power_window_tb.sv) \
		> $(POWER_WINDOW_WORK)/files.f
	@test -n "$(POWER_WINDOW_PERIOD)" || { echo "FAIL  design.json gives no period for its first clock"; exit 1; }
	@( cd $(POWER_WINDOW_WORK)/root && timeout $(POWER_WINDOW_TIMEOUT_S) $(POPPY_RUN) -f ../files.f \
		+incdir+$(CURDIR)/tb -DFUNCTIONAL --top power_window_tb +$(POWER_WINDOW_RUN) \
		+period_ns=$(POWER_WINDOW_PERIOD) ) > $(POWER_WINDOW_WORK)/workload.log 2>&1 < /dev/null; \
	echo $$? > $(POWER_WINDOW_WORK)/workload.status
	$(call run_check,$(POWER_WINDOW_WORK)/check.log, \
		python3 scripts/power_window.py $(POWER_WINDOW_WORK)/workload.log $$(cat $(POWER_WINDOW_WORK)/workload.status) \
		--config $(POWER_WINDOW_CONFIG) --design design.json --run $(POWER_WINDOW_RUN))

# A window that starts one period late and one that ends one period early must each fail on
# their own edge.
power-window-bad:
	@! $(MAKE) --no-print-directory power-window POWER_WINDOW_CONFIG=tests/cases/power_window/late_start.toml
	@grep -q '^FAIL  power window of tests/cases/power_window/late_start.toml: from_ns 107776.458 ns is after the first ingress beat at 107768.766 ns$$' \
		$(POWER_WINDOW_DIR)/late_start/check.log
	@! $(MAKE) --no-print-directory power-window POWER_WINDOW_CONFIG=tests/cases/power_window/early_end.toml
	@grep -q '^FAIL  power window of tests/cases/power_window/early_end.toml: to_ns 139136.742 ns is not after the last egress beat at 139136.742 ns$$' \
		$(POWER_WINDOW_DIR)/early_end/check.log
	@echo "power window: fails on a window that starts one period late and on one that ends one period early"
