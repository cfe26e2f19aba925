# OWN CHECKS
# Paths into the layout flow are read when a recipe runs, so this file may be included before the
# top Makefile sets them.
CHECKS_DIR := build/checks
# The checks and the floorplan check run in the layout tool, which takes OpenROAD's Tcl. It is
# expanded when a recipe runs, so a missing tool fails the check that needs it.
CHECK_RUN = $(LAYOUT_EXE) -no_init -no_splash -threads 4 -exit
STA_RUN := sta -no_init -no_splash -threads 4 -exit
CHECK_PYTHON := $(or $(PYTHON_EXE),python3)

# Runs a check with its log in $(1) and prints its own lines, or the end of the log when it
# stopped before saying pass or FAIL.
define run_check
@mkdir -p $(dir $(1))
@$(2) > $(1) 2>&1; status=$$?; \
	grep -Eq '^(pass|FAIL)  ' $(1) || tail -n 20 $(1); \
	grep -E '^(pass|FAIL)  |^[a-z][a-z0-9 ]*: ' $(1); \
	exit $$status
endef

.PHONY: own-checks grade-report grade-report-bad tm2-spacing clock-slew derates utilization utilization-bad
own-checks: grade-report clock-slew tm2-spacing scan-shift reset-x derates utilization

# GRADE REPORT
# The hand-off report of the clock trunks, from the routed database.
GRADE_DEF ?= $(FINAL_DIR)/$(DESIGN).def
CLOCK_PORTS ?= core_clk hclk

grade-report:
	$(call run_check,$(CHECKS_DIR)/grade/$(basename $(notdir $(GRADE_DEF))).log, \
		GRADE_DEF=$(GRADE_DEF) GRADE_REPORT=$(CHECKS_DIR)/grade/$(basename $(notdir $(GRADE_DEF))).rst \
		CLOCK_PORTS="$(CLOCK_PORTS)" $(CHECK_RUN) scripts/grade_report.tcl)

# The small tree with its Metal5 run moved to Metal3 must fail on that run alone.
grade-report-bad:
	@! $(MAKE) --no-print-directory grade-report GRADE_DEF=tests/cases/grade_report/metal3_trunk.def CLOCK_PORTS=clk
	@grep -q '^FAIL  1 exception on 1 trunk net' $(CHECKS_DIR)/grade/metal3_trunk.log
	@grep -q '^FAIL  clk_trunk: 64.80 um on Metal3' $(CHECKS_DIR)/grade/metal3_trunk.log
	@echo "grade report: the trunk run on Metal3 is the one exception"

# CLOCK SLEW
# One target for each mode and corner, so make -j runs them side by side and make -k runs them all.
SLEW_DEF ?= $(FINAL_DIR)/$(DESIGN).def
SLEW_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
SLEW_SDC_DIR ?= constraints
SLEW_MODES ?= func shift
SLEW_RUNS := $(foreach mode,$(SLEW_MODES),$(foreach corner,slow typical fast,$(mode)-$(corner)))

.PHONY: $(SLEW_RUNS:%=clock-slew-%)
clock-slew: $(SLEW_RUNS:%=clock-slew-%)

$(SLEW_RUNS:%=clock-slew-%): clock-slew-%: build/grade/grade.sdc
	$(call run_check,$(CHECKS_DIR)/clock_slew/$*.log, \
		SLEW_DEF=$(SLEW_DEF) SLEW_SDC_DIR=$(SLEW_SDC_DIR) SLEW_SPEF_DIR=$(SLEW_SPEF_DIR) SLEW_WORK=$(CHECKS_DIR)/clock_slew \
		SLEW_MODE=$(word 1,$(subst -, ,$*)) SLEW_CORNER=$(word 2,$(subst -, ,$*)) \
		$(CHECK_RUN) scripts/clock_slew.tcl)

# TOPMETAL2 SPACING
TM2_GDS ?= $(FINAL_DIR)/$(DESIGN).gds

tm2-spacing: $(filter $(CHECKS_DIR)/%,$(TM2_GDS))
	$(call run_check,$(CHECKS_DIR)/tm2/$(basename $(notdir $(TM2_GDS))).log, \
		$(CHECK_PYTHON) scripts/tm2_spacing.py $(TM2_GDS))

$(CHECKS_DIR)/tm2/pairs.gds: tests/cases/tm2_spacing/make_case.py
	mkdir -p $(dir $@)
	$(CHECK_PYTHON) $< $@

# DERATES
# The constraints of each mode are read at the slow and fast corners, on any netlist of the design.
DERATE_NETLIST ?= $(SYNTH_NETLIST)
DERATE_SDC_DIR ?= constraints
DERATE_MODES ?= func shift
DERATE_RUNS := $(foreach mode,$(DERATE_MODES),$(foreach corner,slow fast,$(mode)-$(corner)))

.PHONY: $(DERATE_RUNS:%=derates-%)
derates: $(DERATE_RUNS:%=derates-%)

$(DERATE_RUNS:%=derates-%): derates-%: build/grade/grade.sdc
	$(call run_check,$(CHECKS_DIR)/derates/$*.log, \
		DERATE_NETLIST=$(DERATE_NETLIST) DERATE_SDC=$(DERATE_SDC_DIR)/$(word 1,$(subst -, ,$*)).sdc \
		DERATE_MODE=$(word 1,$(subst -, ,$*)) DERATE_CORNER=$(word 2,$(subst -, ,$*)) \
		DERATE_WORK=$(CHECKS_DIR)/derates $(CHECK_RUN) scripts/derates.tcl)

# UTILIZATION
# The outline, the notch and both counts of utilization over the L, by the floorplan check's own
# code, on the routed layout.
UTILIZATION_DEF ?= $(FINAL_DIR)/$(DESIGN).def
UTILIZATION_NETLIST ?= $(SYNTH_NETLIST)
UTILIZATION_LOG = $(CHECKS_DIR)/utilization/$(basename $(notdir $(UTILIZATION_DEF)))-$(basename $(notdir $(UTILIZATION_NETLIST))).log

utilization: $(filter $(CHECKS_DIR)/%,$(UTILIZATION_DEF) $(UTILIZATION_NETLIST))
	$(call run_check,$(UTILIZATION_LOG), \
		PLACED_DEF=$(UTILIZATION_DEF) SYNTH_NETLIST=$(UTILIZATION_NETLIST) FLOORPLAN_PARTS=utilization \
		$(CHECK_RUN) scripts/check_floorplan.tcl)

# A sed script of tests/cases/utilization makes a copy of the synthesized netlist, and a Tcl script
# there a copy of the routed layout.
$(CHECKS_DIR)/utilization/%.v: tests/cases/utilization/%.sed FORCE
	@mkdir -p $(dir $@)
	sed -f $< $(SYNTH_NETLIST) > $@
	@! cmp -s $(SYNTH_NETLIST) $@ || { echo "FAIL  $< changes nothing in $(SYNTH_NETLIST)"; exit 1; }

$(CHECKS_DIR)/utilization/%.def: tests/cases/utilization/%.tcl FORCE
	GOOD_DEF=$(FINAL_DIR)/$(DESIGN).def BAD_DEF=$@ $(CHECK_RUN) $< > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

$(CHECKS_DIR)/utilization/%.def: tests/cases/utilization/%.sed FORCE
	@mkdir -p $(dir $@)
	sed -f $< $(FINAL_DIR)/$(DESIGN).def > $@
	@! cmp -s $(FINAL_DIR)/$(DESIGN).def $@ || { echo "FAIL  $< changes nothing in $(FINAL_DIR)/$(DESIGN).def"; exit 1; }

# The netlist without image bank 3 must fail on the count, the layout with a wire in the notch on
# the notch, and the layout with a die one pair of sites wider on the die.
utilization-bad:
	@! $(MAKE) --no-print-directory utilization UTILIZATION_NETLIST=$(CHECKS_DIR)/utilization/no_image_bank_3.v
	@grep -q '^FAIL  utilization over the L at the floorplan' \
		$(CHECKS_DIR)/utilization/$(basename $(notdir $(UTILIZATION_DEF)))-no_image_bank_3.log
	@! $(MAKE) --no-print-directory utilization UTILIZATION_DEF=$(CHECKS_DIR)/utilization/notch_wire.def
	@grep -q '^FAIL  nothing in the notch .*notch_wire wire' \
		$(CHECKS_DIR)/utilization/notch_wire-$(basename $(notdir $(UTILIZATION_NETLIST))).log
	@! $(MAKE) --no-print-directory utilization UTILIZATION_DEF=$(CHECKS_DIR)/utilization/wider_die.def
	@grep -q '^FAIL  die is the outline of flow/config.mk' \
		$(CHECKS_DIR)/utilization/wider_die-$(basename $(notdir $(UTILIZATION_NETLIST))).log
	@echo "utilization: fails on a netlist off the outline's count, on a wire in the notch and on a wider die"

# PIN TABLE
# The pins are placed from flow/pins.csv, which scripts/pin_table.py writes from the released
# layout (RELEASED_DEF). The floorplan check holds every pin to that table, and must fail on a
# placed layout with one pin moved.
.PHONY: pin-table check-floorplan-bad
pin-table:
	test -n "$(RELEASED_DEF)" || { echo "pin-table: give RELEASED_DEF, the released layout's DEF"; exit 1; }
	python3 scripts/pin_table.py $(RELEASED_DEF) flow/pins.csv

$(CHECKS_DIR)/floorplan/%.def: tests/cases/floorplan/%.tcl FORCE
	@mkdir -p $(dir $@)
	GOOD_DEF=$(RESULTS)/3_place.def BAD_DEF=$@ $(CHECK_RUN) $< > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

check-floorplan-bad: $(CHECKS_DIR)/floorplan/moved_pin.def
	! PLACED_DEF=$< SYNTH_NETLIST=$(RESULTS)/1_2_yosys.v $(CHECK_RUN) scripts/check_floorplan.tcl \
		> $(CHECKS_DIR)/floorplan/moved_pin.log 2>&1
	grep '^FAIL  pins as in the pin table 1 differ {ing_valid ' $(CHECKS_DIR)/floorplan/moved_pin.log
	@echo "floorplan check: fails on a placed layout with one pin moved"
	@$(MAKE) --no-print-directory check-floorplan-region-bad

# HCLK REGION
# The floorplan check runs on any layout of the flow given as CHECK_DEF, so that its hclk region
# item also sees the cells of the clock tree and its repairs. check-floorplan-cts writes the
# database after the clock tree as DEF and checks that.
REGION_DIR = $(CHECKS_DIR)/floorplan-region
CHECK_DEF ?= $(RESULTS)/3_place.def

.PHONY: check-floorplan-def check-floorplan-cts check-floorplan-region-bad
check-floorplan-def: $(filter $(CHECKS_DIR)/%,$(CHECK_DEF))
	$(call run_check,$(REGION_DIR)/$(basename $(notdir $(CHECK_DEF))).log, \
		PLACED_DEF=$(CHECK_DEF) SYNTH_NETLIST=$(RESULTS)/1_2_yosys.v $(CHECK_RUN) scripts/check_floorplan.tcl)

check-floorplan-cts:
	@$(MAKE) --no-print-directory check-floorplan-def CHECK_DEF=$(REGION_DIR)/4_cts.def

$(REGION_DIR)/4_cts.def: FORCE
	@mkdir -p $(dir $@)
	$(CHECK_RUN) <(echo "read_db $(RESULTS)/4_cts.odb; write_def $@") > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

$(REGION_DIR)/hclk_outside.def: tests/cases/floorplan/hclk_outside.tcl FORCE
	@mkdir -p $(dir $@)
	GOOD_DEF=$(RESULTS)/3_place.def BAD_DEF=$@ $(CHECK_RUN) $< > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

# The placed layout with one scan_en or hclk buffer of the hclk registers out of the group and
# under the region must fail the region item, which names that buffer.
check-floorplan-region-bad: $(REGION_DIR)/hclk_outside.def
	! PLACED_DEF=$< SYNTH_NETLIST=$(RESULTS)/1_2_yosys.v $(CHECK_RUN) scripts/check_floorplan.tcl \
		> $(REGION_DIR)/hclk_outside.log 2>&1
	grep '^FAIL  hclk registers and the cells that serve them alone are members inside the hclk region' \
		$(REGION_DIR)/hclk_outside.log
	moved=$$(sed -n 's/^moved buffer: \(\S*\) .*/\1/p' $<.log); test -n "$$moved" && \
		grep -F "    $$moved " $(REGION_DIR)/hclk_outside.log | grep 'um: not a member, outside the box$$'
	@echo "floorplan check: fails on a placed layout with one buffer of the hclk registers out of their region"

# SPARE GATE
# The gate that stops the flow after global placement must fail on the placed layout with one hclk
# register moved out of the hclk region and 1 mm from every hclk spare group.
.PHONY: spare-gate-bad
spare-gate-bad: tests/cases/spare_gate/far_register.tcl flow/spare_gate.tcl
	@mkdir -p $(CHECKS_DIR)/spare_gate
	! GOOD_DEF=$(RESULTS)/3_place.def SPARE_GATE=flow/spare_gate.tcl \
		GATE_REACH=$$(sed -n 's/^export SPARE_REACH = //p' flow/config.mk) \
		$(CHECK_RUN) $< > $(CHECKS_DIR)/spare_gate/far_register.log 2>&1
	grep 'Spare gate at 220 um: hclk register u_ahb.address\\\[0\\\]\S* ([0-9.]*, [0-9.]*) is [0-9.]* um from a hclk spare group; 1 hclk registers outside the hclk region' \
		$(CHECKS_DIR)/spare_gate/far_register.log
	@echo "spare gate: fails on a placed layout with one hclk register moved 1 mm away"

# SPARE QUERY
# The spare groups nearest to a point (AT="x y" in um) or to an instance (NEAR=name), with their
# free cells. It is a query for a metal fix, so it stays out of own-checks.
SPARES_DEF ?= $(FINAL_DIR)/$(DESIGN).def
SPARES_DIR := build/spare-query
SPARES_CASE := tests/cases/spare_query/spare_case.def
NEAREST ?= 3

.PHONY: spares-near spares-near-case spares-near-bad
spares-near:
	$(call run_check,$(SPARES_DIR)/$(basename $(notdir $(SPARES_DEF))).log, \
		SPARE_DEF=$(SPARES_DEF) SPARE_AT='$(AT)' SPARE_NEAR='$(value NEAR)' SPARE_COUNT='$(NEAREST)' \
		$(CHECK_RUN) scripts/spare_query.tcl)

# The case has the used spare NAND2 of group 002, the flop of group 003 taken off its tie and the
# flop of group 000 whose scan path passes a hold buffer, which is still free.
spares-near-case:
	@$(MAKE) --no-print-directory spares-near SPARES_DEF=$(SPARES_CASE) AT="100 30" NEAR= NEAREST=3
	@test "$$(sed -n 's/^group \([0-9]*\): centre .*/\1/p' $(SPARES_DIR)/spare_case.log | xargs)" = "003 000 002"
	@grep -q '^group 003: centre (119.52, 34.02) um, 23.54 um away$$' $(SPARES_DIR)/spare_case.log
	@grep -q '^group 002: sg13g2_nand2_1 *1 of 2 free, in use: eco_spare_002_nand2_0$$' $(SPARES_DIR)/spare_case.log
	@grep -q '^group 003: sg13g2_sdfrbp_1 *0 of 1 free, in use: eco_spare_003_flop_0$$' $(SPARES_DIR)/spare_case.log
	@grep -q '^group 000: sg13g2_sdfrbp_1 *1 of 1 free$$' $(SPARES_DIR)/spare_case.log
	@grep -q '^group 002: sg13g2_tielo *4 of 8 fanout free' $(SPARES_DIR)/spare_case.log
	@$(MAKE) --no-print-directory spares-near SPARES_DEF=$(SPARES_CASE) AT= NEAR='eco_revision.g_bit[0].u_high' NEAREST=1
	@grep -q '^group 002: centre (49.44, 98.28) um, 51.63 um away$$' $(SPARES_DIR)/spare_case.log
	@echo "spare query: the case lists its groups by distance and finds the cells that the fixes took"

$(SPARES_DIR)/no_groups.def: $(SPARES_CASE)
	@mkdir -p $(dir $@)
	sed 's/eco_spare_/spare_/g' $< > $@

# An unknown instance, a point in the case's notch, a malformed point and the case without its
# groups must each fail.
spares-near-bad: $(SPARES_DIR)/no_groups.def
	@! $(MAKE) --no-print-directory spares-near SPARES_DEF=$(SPARES_CASE) AT= NEAR=u_missing
	@grep -q '^FAIL  no instance u_missing in ' $(SPARES_DIR)/spare_case.log
	@! $(MAKE) --no-print-directory spares-near SPARES_DEF=$(SPARES_CASE) AT="180 90" NEAR=
	@grep -q '^FAIL  (180.00, 90.00) um is outside the die outline' $(SPARES_DIR)/spare_case.log
	@! $(MAKE) --no-print-directory spares-near SPARES_DEF=$(SPARES_CASE) AT="12 abc" NEAR=
	@grep -q "^FAIL  the point must be two numbers in um (x y), not '12 abc'" $(SPARES_DIR)/spare_case.log
	@! $(MAKE) --no-print-directory spares-near SPARES_DEF=$< AT="100 30" NEAR=
	@grep -q '^FAIL  no spare group in ' $(SPARES_DIR)/no_groups.log
	@echo "spare query: fails on an unknown instance, a point in the notch, a malformed point and a layout without groups"

# POWER BREAKDOWN
# Splits the power of a sign-off folder by kind of cell and by unit. It reads the folder and runs
# nothing of sign-off.
POWER_SIGNOFF ?= build/signoff/baize_sgw
POWER_OUT ?= build/power
POWER_BAD := build/power/bad

.PHONY: power-breakdown power-breakdown-bad
power-breakdown:
	$(call run_check,$(POWER_OUT)/breakdown.log, \
		python3 scripts/power_breakdown.py $(POWER_SIGNOFF) $(POWER_OUT))

# A sed script of tests/cases/power changes a copy of the power table, which sits beside links to
# the report and the layout of POWER_SIGNOFF.
$(POWER_BAD)/%/power/instances.tsv: tests/cases/power/%.sed FORCE
	@mkdir -p $(dir $@)
	ln -sfn $(abspath $(POWER_SIGNOFF))/report.json $(POWER_BAD)/$*/report.json
	ln -sfn $(abspath $(POWER_SIGNOFF))/layout $(POWER_BAD)/$*/layout
	sed -f $< $(POWER_SIGNOFF)/power/instances.tsv > $@
	@! cmp -s $(POWER_SIGNOFF)/power/instances.tsv $@ || { echo "FAIL  $< changes nothing in $(POWER_SIGNOFF)/power/instances.tsv"; exit 1; }

# One register's total changed must fail on that row and on the sum, and a folder without a power
# table must fail on the missing file.
power-breakdown-bad: $(POWER_BAD)/changed_total/power/instances.tsv
	@! $(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=$(POWER_BAD)/changed_total POWER_OUT=$(POWER_BAD)/changed_total/out
	@grep -q '^FAIL  u_regs\.\S* (sg13g2_sdfrbp_1): internal, switching and leakage add up to .* its total is 0.5 mW$$' \
		$(POWER_BAD)/changed_total/out/breakdown.log
	@grep -q "^FAIL  total power of the instances is .* report.json's power_mw is" $(POWER_BAD)/changed_total/out/breakdown.log
	@! $(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=$(POWER_BAD)/no_run POWER_OUT=$(POWER_BAD)/no_run
	@grep -q "^FAIL  can't read $(POWER_BAD)/no_run/power/instances.tsv" $(POWER_BAD)/no_run/breakdown.log
	@echo "power breakdown: fails on one register's total changed and on a folder without a power table"

# WHOLE-RUN POWER
# Sign-off's power is taken in the window of sustained traffic. The whole run's figure, mostly
# table loading, is the same run without the window, from a copy of the configuration.
POWER_WHOLE_DIR := build/power-whole

.PHONY: power-whole
power-whole:
	@mkdir -p $(POWER_WHOLE_DIR)
	grep -Ev '^(from_ns|to_ns) *=' signoff/$(DESIGN).toml > $(POWER_WHOLE_DIR)/$(DESIGN).toml
	@! cmp -s signoff/$(DESIGN).toml $(POWER_WHOLE_DIR)/$(DESIGN).toml \
		|| { echo "FAIL  signoff/$(DESIGN).toml has no power window to leave out"; exit 1; }
	signoff run $(POWER_WHOLE_DIR)/$(DESIGN).toml --only power --out build/signoff/power-whole

# TRUNK WIRE AT GLOBAL ROUTE
# Each clock's trunk wire in the global router's guides, to set beside an earlier release's at the
# same stage (GRT_ODB names its database). A database without guides, such as the placed one,
# must fail.
GRT_ODB ?= $(RESULTS)/5_1_grt.odb
GRT_NAME ?= $(basename $(notdir $(GRT_ODB)))

.PHONY: trunk-wire-grt trunk-wire-grt-bad
trunk-wire-grt:
	$(call run_check,$(CHECKS_DIR)/trunk-grt/$(GRT_NAME).log, \
		GRT_ODB=$(GRT_ODB) GRT_REPORT=$(CHECKS_DIR)/trunk-grt/$(GRT_NAME).rst $(CHECK_RUN) scripts/trunk_wire_grt.tcl)

trunk-wire-grt-bad:
	@! $(MAKE) --no-print-directory trunk-wire-grt GRT_ODB=$(RESULTS)/3_place.odb GRT_NAME=placed
	@grep -q '^FAIL  .* trunk nets of core_clk have no global route guides' $(CHECKS_DIR)/trunk-grt/placed.log
	@echo "trunk wire at global route: the placed database, which has no guides, fails"
