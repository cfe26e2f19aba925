DESIGN := baize_sgw
PLATFORM := ihp-sg13g2
NUM_CORES := 8

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

# LAYOUT FOLDERS
# NETLIST and LAYOUT_DIR may point elsewhere for a trial, such as a netlist of the SRAMs and ports
# alone in build/pnr-trials/.
NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_DIR ?= build/$(DESIGN)
WORK_HOME := $(abspath $(LAYOUT_DIR))
RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN)/base
REPORTS := $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN)/base
INPUTS := $(WORK_HOME)/inputs
FINAL_DIR := $(WORK_HOME)/final

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) \
	PROJECT_DIR=$(CURDIR) SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) $(ORFS_TOOL_ARGS) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# STAGE INPUTS
# A stage reruns when the content of its inputs changes, which are its scripts, its section of
# flow/config.mk and the inputs of the stages before it. Dates alone never rerun a stage.
STAGES := synth floorplan place cts route eco final
synth_after :=
floorplan_after := synth
place_after := floorplan
cts_after := place
route_after := cts
eco_after := route
final_after := eco

synth_files := $(NETLIST) flow/flow.sdc constraints/func.sdc build/grade/grade.sdc
floorplan_files := flow/pins.csv flow/revision_cells.tcl flow/floorplan.tcl flow/spares.tcl flow/tracks.tcl flow/fastroute.tcl flow/scan_swap.tcl flow/pdn.tcl flow/stacks.tcl
place_files := flow/global_placed.tcl flow/gate_groups.tcl flow/spare_domains.tcl flow/spare_gate.tcl flow/clusters.tcl flow/scan_stitch.tcl flow/ties.tcl flow/reset_tree.tcl flow/port_buffers.tcl flow/port_trees.tcl flow/hclk_group.tcl flow/placed.tcl
cts_files := flow/pre_cts.tcl flow/hclk_group.tcl flow/hclk_tree.tcl flow/corners.tcl flow/clock_window.tcl flow/clock_leaves.tcl flow/post_cts.tcl flow/root_delay.tcl flow/clock_rails.tcl build/grade/clock_trunk_ndr.tcl tools/pnr.mk tools/pnr/trunk_layers.tcl
route_files := flow/pre_global_route.tcl flow/pre_detail_route.tcl flow/post_detail_route.tcl
eco_files := flow/eco.tcl flow/stacks.tcl $(if $(ECO_SIGNOFF),$(ECO_SIGNOFF)/report.json)
final_files := scripts/gds_dates.py

.PHONY: FORCE
FORCE:

build/grade/grade.sdc: flow/grade.tcl
	tclsh flow/grade.tcl

build/grade/clock_trunk_ndr.tcl: build/grade/grade.sdc

define stage_inputs
$(INPUTS)/$(1).sum: $(if $($(1)_after),$(INPUTS)/$($(1)_after).sum) $($(1)_files) FORCE
	@mkdir -p $(INPUTS)
	@{ $(if $($(1)_after),cat $(INPUTS)/$($(1)_after).sum;) \
	   awk '/^# [A-Z]+$$$$/ { keep = ($$$$2 == "DESIGN" || $$$$2 == "$(shell echo $(1) | tr a-z A-Z)") } keep' flow/config.mk; \
	   sha256sum $($(1)_files) | cut -d' ' -f1; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef
$(foreach stage,$(STAGES),$(eval $(call stage_inputs,$(stage))))

# STAGES
# The netlist comes from synthesis as it is. The flow's own Yosys step is skipped by handing it
# the netlist and an SDC that sources the flow constraints by their full path.
$(RESULTS)/1_synth.odb: $(INPUTS)/synth.sum $(NETLIST)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/flow/flow.sdc" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(INPUTS)/floorplan.sum $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(INPUTS)/place.sum $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/placed.tcl RUN_LOG_NAME_STEM=3_placed

$(RESULTS)/4_cts.odb: $(INPUTS)/cts.sum $(RESULTS)/3_place.odb
	$(ORFS) do-cts

$(RESULTS)/5_3_fillcell.odb: $(INPUTS)/route.sum $(RESULTS)/4_cts.odb
	$(ORFS) do-route

# ECO
# ECO_SIGNOFF names the folder of a sign-off timing run on the final DEF of this same route. Its
# extraction is then read, and the routed layout repaired on it. Without it the routed layout
# passes unchanged.
ECO_SIGNOFF ?=
$(RESULTS)/5_4_eco.odb: $(INPUTS)/eco.sum $(RESULTS)/5_3_fillcell.odb
ifeq ($(ECO_SIGNOFF),)
	cp $(RESULTS)/5_3_fillcell.odb $@
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_4_eco.sdc
else
	test $(RESULTS)/6_final.odb -nt $(RESULTS)/5_3_fillcell.odb \
		|| { echo "eco: the final layout is older than the route"; exit 1; }
	python3 -c 'import json, sys; sys.exit(sys.argv[2] not in json.load(open(sys.argv[1]))["inputs"].values())' \
		$(ECO_SIGNOFF)/report.json $$(sha256sum $(FINAL_DIR)/$(DESIGN).def | cut -d' ' -f1) \
		|| { echo "eco: $(ECO_SIGNOFF) did not read $(FINAL_DIR)/$(DESIGN).def"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_PARASITICS=$(abspath $(ECO_SIGNOFF))/parasitics
endif
	cp $@ $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc

$(RESULTS)/6_final.odb: $(INPUTS)/final.sum $(RESULTS)/5_4_eco.odb
	$(ORFS) do-finish
	$(ORFS) do-gds
	python3 scripts/gds_dates.py $(RESULTS)/6_final.gds
	mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/$(DESIGN).def
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/$(DESIGN).gds
	cp $(RESULTS)/6_final.v $(FINAL_DIR)/$(DESIGN).v

$(FINAL_DIR)/$(DESIGN).def: $(RESULTS)/6_final.odb

.PHONY: floorplan place cts route eco final
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_3_fillcell.odb
eco: $(RESULTS)/5_4_eco.odb
final: $(RESULTS)/6_final.odb

# CHECKS AND PICTURES
# The floorplan check reads the placed DEF, which the placement stage writes beside its database.
.PHONY: check-floorplan early pictures
check-floorplan: $(RESULTS)/3_place.odb
	PLACED_DEF=$(RESULTS)/3_place.def SYNTH_NETLIST=$(RESULTS)/1_2_yosys.v \
		$(CHECK_RUN) scripts/check_floorplan.tcl

early: $(RESULTS)/3_place.odb
	signoff run signoff/$(DESIGN).toml -j 4 --early $(RESULTS)/3_place.def --out $(WORK_HOME)/signoff-early

# The pictures show a routed layout as it stands and the global router's overflow, doc/ for the
# flow and PICTURES=runs/NAME- for a run record. They rebuild no stage.
PICTURES ?= doc/
pictures: flow/layout_image.tcl flow/congestion_image.tcl
	test -f $(FINAL_DIR)/$(DESIGN).def || { echo "pictures: no routed layout in $(FINAL_DIR)"; exit 1; }
	LAYOUT_DEF=$(FINAL_DIR)/$(DESIGN).def IMAGE=$(CURDIR)/$(PICTURES)layout.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -threads 4 -exit flow/layout_image.tcl
	LAYOUT_DEF=$(FINAL_DIR)/$(DESIGN).def CONGESTION_REPORT=$(REPORTS)/congestion_final.rpt \
		IMAGE=$(CURDIR)/$(PICTURES)congestion.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -threads 4 -exit flow/congestion_image.tcl

# SIGN-OFF
# The routed layout is timed by sign-off's own extraction first, and the ECO stage repairs it on
# that extraction. The whole sign-off and the project's own checks then run on the result, and
# make fails if either does.
SIGNOFF_JOBS ?= 10
# A release run adds --record or --release to the whole sign-off.
SIGNOFF_ARGS ?=
ECO_TIMING_DIR := build/signoff/eco-timing

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory final
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --only slack,electrical,clocks --out $(ECO_TIMING_DIR) \
		|| test -f $(ECO_TIMING_DIR)/report.json
	$(MAKE) --no-print-directory final ECO_SIGNOFF=$(ECO_TIMING_DIR)
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); signoff_status=$$?; \
	$(MAKE) --no-print-directory -k own-checks; checks_status=$$?; \
	test $$signoff_status -eq 0 -a $$checks_status -eq 0

.PHONY: clean-layout
clean-layout:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects $(INPUTS) $(FINAL_DIR)
