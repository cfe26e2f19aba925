# HAND-OFF
# The views that chip integration takes from the routed layout. Paths into the layout flow are
# read when a recipe runs, so this file may be included before the top Makefile sets them.
HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff-work
HANDOFF_FROM ?= $(FINAL_DIR)
HANDOFF_SIGNOFF ?= build/signoff/$(DESIGN)
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
HANDOFF_RUN = $(LAYOUT_EXE) -no_init -no_splash -threads 4 -exit

HANDOFF_LAYOUT := $(addprefix $(HANDOFF_DIR)/$(DESIGN).,def gds v)
HANDOFF_VIEW_NAMES := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode)_%))
HANDOFF_LIBS := $(HANDOFF_VIEW_NAMES:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib)
HANDOFF_SPEFS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.spef)
HANDOFF_SDCS := $(HANDOFF_MODES:%=$(HANDOFF_DIR)/constraints/%.sdc)
HANDOFF_GRADE := $(addprefix $(HANDOFF_DIR)/grade/,grade.tcl grade.sdc clock_trunk_ndr.tcl grade.log)
HANDOFF_FILES := $(HANDOFF_LAYOUT) $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_LIBS) $(HANDOFF_SPEFS) \
	$(HANDOFF_DIR)/parasitics.txt $(HANDOFF_SDCS) $(HANDOFF_GRADE) $(HANDOFF_DIR)/grade_report.rst \
	$(HANDOFF_DIR)/pins.csv $(HANDOFF_DIR)/notch.txt $(HANDOFF_DIR)/equivalence.txt $(HANDOFF_DIR)/figures.rst \
	$(HANDOFF_DIR)/integration.rst $(HANDOFF_DIR)/drop_in_differences.rst

handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_corner = $(patsubst $(call handoff_mode,$(1))_%,%,$(1))
handoff_report = HANDOFF_REPORT=$(HANDOFF_SIGNOFF)/report.json tclsh scripts/handoff_report.tcl

.PHONY: handoff handoff-gds handoff-sdc-check handoff-check handoff-check-bad

handoff: $(HANDOFF_DIR)/SHA256SUMS handoff-gds handoff-sdc-check handoff-check handoff-check-bad
	@echo "handoff: $(HANDOFF_DIR) holds $$(wc -l < $(HANDOFF_DIR)/SHA256SUMS) files of the layout in $(HANDOFF_FROM), judged by $(HANDOFF_SIGNOFF)"

# Files that the set no longer names are left over from an earlier set and are removed.
$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_FILES)
	@mkdir -p $(HANDOFF_WORK)
	@cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS -printf '%P\n' | LC_ALL=C sort > $(abspath $(HANDOFF_WORK))/found.txt
	@printf '%s\n' $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)) | LC_ALL=C sort > $(HANDOFF_WORK)/named.txt
	@LC_ALL=C comm -23 $(HANDOFF_WORK)/found.txt $(HANDOFF_WORK)/named.txt | while read -r stray; do \
		rm $(HANDOFF_DIR)/$$stray && echo "handoff: removed $$stray, which the set no longer holds"; \
	done
	cd $(HANDOFF_DIR) && find . -type f ! -name 'SHA256SUMS*' -printf '%P\n' | LC_ALL=C sort | xargs sha256sum > SHA256SUMS.new
	mv $@.new $@

# LAYOUT
# The routed layout is copied only when it differs, so the views are rebuilt for a new layout
# and never ask the layout flow to run.
$(HANDOFF_LAYOUT): $(HANDOFF_DIR)/%: FORCE
	@test -f $(HANDOFF_FROM)/$* || { echo "handoff: no $(HANDOFF_FROM)/$*"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(HANDOFF_FROM)/$* $@ || { cp $(HANDOFF_FROM)/$* $@.new && mv $@.new $@ && echo "handoff: copied $(HANDOFF_FROM)/$*"; }

# The GDS must be the one that sign-off judged, byte for byte, since a GDS streamed again from
# the same DEF differs.
handoff-gds: $(HANDOFF_WORK)/gds.txt

$(HANDOFF_WORK)/gds.txt: $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_SIGNOFF)/report.json scripts/handoff_report.tcl
	@mkdir -p $(@D)
	HANDOFF_STEP=layout HANDOFF_FILE=$< HANDOFF_JUDGED=$(HANDOFF_FROM)/$(notdir $<) $(handoff_report) > $@.log 2>&1; \
	status=$$?; cat $@.log; test $$status -eq 0 && mv $@.log $@

# ABSTRACT
$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_DIR)/$(DESIGN).def flow/handoff_views.tcl
	@mkdir -p $(HANDOFF_WORK)/logs
	HANDOFF_STEP=abstract HANDOFF_DEF=$< HANDOFF_LEF=$@ HANDOFF_WORK=$(HANDOFF_WORK) \
		$(HANDOFF_RUN) flow/handoff_views.tcl > $(HANDOFF_WORK)/logs/abstract.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/logs/abstract.log; exit 1; }
	@grep '^handoff: ' $(HANDOFF_WORK)/logs/abstract.log

# PARASITICS
# Sign-off's extraction of this DEF: its report must name the DEF with the same checksum, and
# each corner's file is taken as it is.
$(HANDOFF_DIR)/parasitics.txt: $(HANDOFF_DIR)/$(DESIGN).def $(HANDOFF_SIGNOFF)/report.json scripts/handoff_report.tcl
	@mkdir -p $(@D)
	HANDOFF_STEP=layout HANDOFF_FILE=$< HANDOFF_JUDGED=$(HANDOFF_FROM)/$(notdir $<) $(handoff_report) > $@.new 2>&1; \
	status=$$?; cat $@.new; test $$status -eq 0
	cd $(HANDOFF_SIGNOFF)/parasitics && sha256sum $(HANDOFF_CORNERS:%=%.spef) >> $(abspath $@.new)
	mv $@.new $@

# A file is copied only when it differs, so a new record alone rebuilds nothing after it.
$(HANDOFF_SPEFS): $(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_DIR)/parasitics.txt
	@test "$$(sha256sum < $(HANDOFF_SIGNOFF)/parasitics/$*.spef | cut -d' ' -f1)" = "$$(grep " $*.spef$$" $< | cut -d' ' -f1)" \
		|| { echo "handoff: $(HANDOFF_SIGNOFF)/parasitics/$*.spef is not the file that $< records"; exit 1; }
	@cmp -s $(HANDOFF_SIGNOFF)/parasitics/$*.spef $@ \
		|| { cp $(HANDOFF_SIGNOFF)/parasitics/$*.spef $@.new && mv $@.new $@ && echo "handoff: copied $*.spef"; }

# CONSTRAINTS
# Each mode's SDC is read in the open timer, which sign-off times with, on the set's netlist and
# extraction: one session at each corner as sign-off times it and one with all three. Each
# session writes the SDC out as it read it and keeps its worst slacks. The merge keeps what the
# sessions share and puts the derates and the port budgets' reference registers of each corner
# into a branch of its own. The router's timer picks other registers at the same mean, which
# moved port slacks in the open timer by up to 0.0042 ns, so the set carries the open timer's.
HANDOFF_TIMER := sta -no_init -no_splash -threads 4 -exit
HANDOFF_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode)_%) $(mode)_all)

$(HANDOFF_WORK)/sdc/%.written.sdc $(HANDOFF_WORK)/sdc/%.original: $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_SPEFS) \
		build/grade/grade.sdc scripts/handoff_sdc.tcl constraints/func.sdc constraints/shift.sdc
	$(call run_check,$(HANDOFF_WORK)/sdc/$*.original.log, \
		HANDOFF_STEP=time HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
		HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v HANDOFF_SPEF_PATTERN=$(HANDOFF_DIR)/$(DESIGN)_%CORNER%.spef \
		HANDOFF_SDC=constraints/$(call handoff_mode,$*).sdc HANDOFF_OUT=$(HANDOFF_WORK)/sdc/$*.written.sdc \
		HANDOFF_FIGURES=$(HANDOFF_WORK)/sdc/$*.original $(HANDOFF_TIMER) scripts/handoff_sdc.tcl)

$(foreach mode,$(HANDOFF_MODES),$(eval \
	$(HANDOFF_DIR)/constraints/$(mode).sdc: $(filter $(HANDOFF_WORK)/sdc/$(mode)_%,$(HANDOFF_SESSIONS:%=$(HANDOFF_WORK)/sdc/%.written.sdc))))

$(HANDOFF_SDCS): $(HANDOFF_DIR)/constraints/%.sdc: build/grade/grade.sdc scripts/handoff_sdc.tcl
	@mkdir -p $(@D)
	HANDOFF_STEP=merge HANDOFF_MODE=$* HANDOFF_WRITTEN_PATTERN=$(HANDOFF_WORK)/sdc/$*_%CORNER%.written.sdc \
		HANDOFF_GRADE=build/grade/grade.sdc HANDOFF_SDC_NAME=constraints/$*.sdc HANDOFF_OUT=$@ \
		tclsh scripts/handoff_sdc.tcl

# Each standalone SDC is timed in the open timer at every corner and without a role, in a session
# that runs in the hand-off folder and refuses any file outside it. Its worst slacks, those of
# every port included, must equal the repository SDC's within 0.0005 ns.
HANDOFF_SDC_RUNS := $(HANDOFF_SESSIONS:%=$(HANDOFF_WORK)/sdc/%.alone)

handoff-sdc-check: $(HANDOFF_SDC_RUNS)

$(HANDOFF_SDC_RUNS): $(HANDOFF_WORK)/sdc/%.alone: $(HANDOFF_WORK)/sdc/%.original $(HANDOFF_SDCS)
	$(call run_check,$(@:=.log), \
		( cd $(HANDOFF_DIR) && HANDOFF_STEP=time HANDOFF_MODE=$(call handoff_mode,$*) \
		HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_NETLIST=$(DESIGN).v \
		HANDOFF_SPEF_PATTERN=$(DESIGN)_%CORNER%.spef HANDOFF_SDC=constraints/$(call handoff_mode,$*).sdc \
		HANDOFF_ALONE=1 HANDOFF_FIGURES=$(abspath $@) HANDOFF_AGAINST=$(abspath $<) \
		$(HANDOFF_TIMER) $(CURDIR)/scripts/handoff_sdc.tcl ))

# TIMING VIEWS
# One session for each mode and corner, with only that corner's Liberty loaded, which the writer
# checks before it writes. A view written with several corners loaded carries the slow corner's
# clock to output at every corner. The views are written from the standalone SDC without its
# drivers, which a view would count into every arc.
$(HANDOFF_MODES:%=$(HANDOFF_WORK)/views/%.sdc): $(HANDOFF_WORK)/views/%.sdc: $(HANDOFF_DIR)/constraints/%.sdc
	@mkdir -p $(@D)
	grep -q '^set_driving_cell ' $< || { echo "handoff: no set_driving_cell in $<, check the filter"; exit 1; }
	grep -v '^set_driving_cell ' $< > $@.new
	! grep -n 'set_driving_cell' $@.new
	mv $@.new $@

$(foreach name,$(HANDOFF_VIEW_NAMES),$(eval \
	$(HANDOFF_DIR)/$(DESIGN)_$(name).lib: $(HANDOFF_DIR)/$(DESIGN)_$(call handoff_corner,$(name)).spef \
		$(HANDOFF_WORK)/views/$(call handoff_mode,$(name)).sdc)$(eval \
	$(HANDOFF_WORK)/checks/block_$(name).txt: $(HANDOFF_DIR)/constraints/$(call handoff_mode,$(name)).sdc))

$(HANDOFF_LIBS): $(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DIR)/$(DESIGN).def flow/handoff_views.tcl
	@mkdir -p $(HANDOFF_WORK)/logs
	HANDOFF_STEP=view HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
		HANDOFF_DEF=$(HANDOFF_DIR)/$(DESIGN).def HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$(call handoff_corner,$*).spef \
		HANDOFF_SDC=$(HANDOFF_WORK)/views/$(call handoff_mode,$*).sdc HANDOFF_WORK=$(HANDOFF_WORK)/views HANDOFF_LIB=$@ \
		$(HANDOFF_RUN) flow/handoff_views.tcl > $(HANDOFF_WORK)/logs/view_$*.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/logs/view_$*.log; exit 1; }
	@grep '^handoff: ' $(HANDOFF_WORK)/logs/view_$*.log

# CHECK
# The block is timed on its netlist and extraction at each mode and corner, at every port but the
# clocks and the constants, and each view must give the same setup, hold and clock to output
# there within the check's tolerance. Each output's clock to output must also fall from every
# slower view of the mode to the faster one, so each mode's views are checked from slow to fast.
HANDOFF_BLOCKS := $(HANDOFF_VIEW_NAMES:%=$(HANDOFF_WORK)/checks/block_%.txt)
HANDOFF_FIGURES := $(HANDOFF_VIEW_NAMES:%=$(HANDOFF_WORK)/checks/%.txt)
handoff_slower = $(filter $(HANDOFF_WORK)/checks/$(call handoff_mode,$(1))_%.txt,$(2))

handoff-check: $(HANDOFF_FIGURES)

$(HANDOFF_BLOCKS): $(HANDOFF_WORK)/checks/block_%.txt: $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_SPEFS) scripts/check_views.tcl
	$(call run_check,$(@:.txt=.log), \
		VIEWS_STEP=block VIEWS_MODE=$(call handoff_mode,$*) VIEWS_CORNER=$(call handoff_corner,$*) \
		VIEWS_SDC=$(HANDOFF_DIR)/constraints/$(call handoff_mode,$*).sdc VIEWS_FIGURES=$@ \
		VIEWS_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v VIEWS_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$(call handoff_corner,$*).spef \
		$(HANDOFF_RUN) scripts/check_views.tcl)

$(HANDOFF_FIGURES): $(HANDOFF_WORK)/checks/%.txt: $(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_WORK)/checks/block_%.txt \
		$(HANDOFF_DIR)/$(DESIGN).lef scripts/check_views.tcl
	$(call run_check,$(@:.txt=.log), \
		VIEWS_STEP=view VIEWS_MODE=$(call handoff_mode,$*) VIEWS_CORNER=$(call handoff_corner,$*) \
		VIEWS_SDC=$(HANDOFF_DIR)/constraints/$(call handoff_mode,$*).sdc VIEWS_FIGURES=$@ \
		VIEWS_BLOCK=$(HANDOFF_WORK)/checks/block_$*.txt VIEWS_LEF=$(HANDOFF_DIR)/$(DESIGN).lef VIEWS_LIB=$< \
		VIEWS_SLOWER="$(call handoff_slower,$*,$^)" VIEWS_WORK=$(HANDOFF_WORK)/checks $(HANDOFF_RUN) scripts/check_views.tcl)

$(foreach mode,$(HANDOFF_MODES),\
	$(eval $(HANDOFF_WORK)/checks/$(mode)_$(word 2,$(HANDOFF_CORNERS)).txt: $(HANDOFF_WORK)/checks/$(mode)_$(word 1,$(HANDOFF_CORNERS)).txt)\
	$(eval $(HANDOFF_WORK)/checks/$(mode)_$(word 3,$(HANDOFF_CORNERS)).txt: \
		$(HANDOFF_WORK)/checks/$(mode)_$(word 1,$(HANDOFF_CORNERS)).txt $(HANDOFF_WORK)/checks/$(mode)_$(word 2,$(HANDOFF_CORNERS)).txt))

# BAD INPUTS
# Each check must refuse what it is there to catch: the slow view under the fast view's name, a
# view whose delays were scaled down, one whose arcs at a single port were scaled down or left
# out, a slow view checked as the faster one, a view written with a second corner loaded, the
# repository's own SDC or one with a moved budget read as a standalone one, a GDS other than the
# one sign-off judged, and a wire in the notch.
HANDOFF_BAD := $(HANDOFF_WORK)/bad
handoff_bad_check = ( $(1) ) > $(HANDOFF_BAD)/$(2).log 2>&1; status=$$?; \
	grep '^FAIL  ' $(HANDOFF_BAD)/$(2).log || tail -n 20 $(HANDOFF_BAD)/$(2).log; \
	test $$status -ne 0 && grep -q '^FAIL  $(strip $(3))' $(HANDOFF_BAD)/$(2).log
handoff_bad_view = VIEWS_STEP=view VIEWS_MODE=func VIEWS_CORNER=$(strip $(1)) VIEWS_SDC=$(HANDOFF_DIR)/constraints/func.sdc \
	VIEWS_LEF=$(HANDOFF_DIR)/$(DESIGN).lef VIEWS_BLOCK=$(HANDOFF_WORK)/checks/block_func_$(strip $(1)).txt \
	VIEWS_WORK=$(HANDOFF_BAD) VIEWS_FIGURES=$(HANDOFF_BAD)/$(strip $(2)).txt VIEWS_LIB=$(strip $(3)) \
	VIEWS_SLOWER="$(strip $(4))" $(HANDOFF_RUN) scripts/check_views.tcl
bad_slow := func_$(word 1,$(HANDOFF_CORNERS))
bad_typical := func_$(word 2,$(HANDOFF_CORNERS))
bad_fast := func_$(word 3,$(HANDOFF_CORNERS))
bad_at_one_port = $(1).lib differs from the block at $(word 1,$(HANDOFF_CORNERS)) in 2 of its port figures, at 1 of

handoff-check-bad: $(HANDOFF_WORK)/checks/$(bad_typical).txt $(HANDOFF_WORK)/checks/$(bad_fast).txt \
		$(HANDOFF_WORK)/checks/block_$(bad_slow).txt $(HANDOFF_WORK)/sdc/$(bad_slow).original $(HANDOFF_SDCS) \
		$(HANDOFF_WORK)/views/func.sdc $(HANDOFF_DIR)/$(DESIGN)_$(word 3,$(HANDOFF_CORNERS)).spef \
		tests/cases/check_views/scale_delays.tcl tests/cases/check_views/one_port.tcl tests/cases/handoff/second_corner.tcl \
		tests/cases/handoff/moved_budget.sed tests/cases/handoff/other_gds.py tests/cases/handoff/notch_shape.py
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/set/constraints $(HANDOFF_BAD)/views

	sed 's/^library ($(DESIGN)_$(bad_slow))/library ($(DESIGN)_$(bad_fast))/' \
		$(HANDOFF_DIR)/$(DESIGN)_$(bad_slow).lib > $(HANDOFF_BAD)/$(DESIGN)_$(bad_fast).lib
	@$(call handoff_bad_check,$(call handoff_bad_view,$(word 3,$(HANDOFF_CORNERS)),slow_as_fast,$(HANDOFF_BAD)/$(DESIGN)_$(bad_fast).lib,\
		$(HANDOFF_WORK)/checks/$(bad_typical).txt),slow_as_fast,$(HANDOFF_BAD)/$(DESIGN)_$(bad_fast).lib differs from the block)

	tclsh tests/cases/check_views/scale_delays.tcl $(HANDOFF_DIR)/$(DESIGN)_$(bad_slow).lib \
		$(HANDOFF_BAD)/$(DESIGN)_$(bad_slow).lib 0.9
	@$(call handoff_bad_check,$(call handoff_bad_view,$(word 1,$(HANDOFF_CORNERS)),scaled,$(HANDOFF_BAD)/$(DESIGN)_$(bad_slow).lib),scaled,$(HANDOFF_BAD)/$(DESIGN)_$(bad_slow).lib differs from the block)

	tclsh tests/cases/check_views/one_port.tcl $(HANDOFF_DIR)/$(DESIGN)_$(bad_slow).lib $(HANDOFF_BAD)/one_port.lib 'egr_data[37]' 0.9
	@$(call handoff_bad_check,$(call handoff_bad_view,$(word 1,$(HANDOFF_CORNERS)),one_port,$(HANDOFF_BAD)/one_port.lib),one_port,$(call bad_at_one_port,$(HANDOFF_BAD)/one_port))
	grep -q '^differs: egr_data\[37\] late' $(HANDOFF_BAD)/one_port.log

	tclsh tests/cases/check_views/one_port.tcl $(HANDOFF_DIR)/$(DESIGN)_$(bad_slow).lib $(HANDOFF_BAD)/lost_arcs.lib 'ing_data[37]' drop
	@$(call handoff_bad_check,$(call handoff_bad_view,$(word 1,$(HANDOFF_CORNERS)),lost_arcs,$(HANDOFF_BAD)/lost_arcs.lib),lost_arcs,$(call bad_at_one_port,$(HANDOFF_BAD)/lost_arcs))
	grep -q '^differs: ing_data\[37\] setup: view none' $(HANDOFF_BAD)/lost_arcs.log

	@$(call handoff_bad_check,$(call handoff_bad_view,$(word 1,$(HANDOFF_CORNERS)),slow_after_fast,$(HANDOFF_DIR)/$(DESIGN)_$(bad_slow).lib,\
		$(HANDOFF_WORK)/checks/$(bad_fast).txt),slow_after_fast,$(HANDOFF_DIR)/$(DESIGN)_$(bad_slow).lib gives)

	@$(call handoff_bad_check, \
		HANDOFF_STEP=view HANDOFF_MODE=func HANDOFF_CORNER=$(word 3,$(HANDOFF_CORNERS)) HANDOFF_DEF=$(HANDOFF_DIR)/$(DESIGN).def \
		HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$(word 3,$(HANDOFF_CORNERS)).spef HANDOFF_SDC=$(HANDOFF_WORK)/views/func.sdc \
		HANDOFF_WORK=$(HANDOFF_BAD)/views HANDOFF_LIB=$(HANDOFF_BAD)/second_corner.lib \
		$(HANDOFF_RUN) tests/cases/handoff/second_corner.tcl,second_corner,the session for the $(word 3,$(HANDOFF_CORNERS)) view holds)
	test ! -e $(HANDOFF_BAD)/second_corner.lib

	ln -s $(abspath $(HANDOFF_DIR))/$(DESIGN).v $(HANDOFF_CORNERS:%=$(abspath $(HANDOFF_DIR))/$(DESIGN)_%.spef) $(HANDOFF_BAD)/set/
	cp constraints/func.sdc $(HANDOFF_BAD)/set/constraints/original.sdc
	sed -f tests/cases/handoff/moved_budget.sed $(HANDOFF_DIR)/constraints/func.sdc > $(HANDOFF_BAD)/set/constraints/moved.sdc
	! cmp -s $(HANDOFF_DIR)/constraints/func.sdc $(HANDOFF_BAD)/set/constraints/moved.sdc
	@$(foreach case,original moved,$(call handoff_bad_check, \
		cd $(HANDOFF_BAD)/set && HANDOFF_STEP=time HANDOFF_MODE=func HANDOFF_CORNER=$(word 1,$(HANDOFF_CORNERS)) \
		HANDOFF_NETLIST=$(DESIGN).v HANDOFF_SPEF_PATTERN=$(DESIGN)_%CORNER%.spef HANDOFF_SDC=constraints/$(case).sdc \
		HANDOFF_ALONE=1 HANDOFF_FIGURES=$(abspath $(HANDOFF_BAD))/$(case).alone \
		HANDOFF_AGAINST=$(abspath $(HANDOFF_WORK))/sdc/$(bad_slow).original \
		$(HANDOFF_TIMER) $(CURDIR)/scripts/handoff_sdc.tcl,$(case)_sdc,constraints/$(case).sdc) &&) true

	python3 tests/cases/handoff/other_gds.py $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_DIR)/$(DESIGN).def \
		$(HANDOFF_BAD)/report.json
	@$(call handoff_bad_check, \
		HANDOFF_REPORT=$(HANDOFF_BAD)/report.json HANDOFF_STEP=layout HANDOFF_FILE=$(HANDOFF_DIR)/$(DESIGN).gds \
		tclsh scripts/handoff_report.tcl,other_gds,$(HANDOFF_DIR)/$(DESIGN).gds)

	$(CHECK_PYTHON) tests/cases/handoff/notch_shape.py $(HANDOFF_BAD)/notch_shape.gds
	@$(call handoff_bad_check,$(CHECK_PYTHON) scripts/handoff_notch.py $(HANDOFF_BAD)/notch_shape.gds,notch_shape,$(HANDOFF_BAD)/notch_shape.gds draws 1 shapes inside the notch)
	@echo "handoff: the checks refuse the slow view as the fast one, scaled delays, one port scaled, one port without arcs, the slow view after the fast one, a second corner in the writer, the repository's SDC, a moved budget, another GDS and a wire in the notch"

# GRADE
# The grade script goes with its outputs. It is run again into the work folder, and the outputs
# that the layout used must equal that run's.
$(HANDOFF_DIR)/grade/grade.tcl: flow/grade.tcl
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/grade/grade.sdc $(HANDOFF_DIR)/grade/clock_trunk_ndr.tcl: $(HANDOFF_DIR)/grade/%: build/grade/% $(HANDOFF_DIR)/grade/grade.log
	cmp $< $(HANDOFF_WORK)/grade/$*
	cp $< $@

$(HANDOFF_DIR)/grade/grade.log: flow/grade.tcl build/grade/grade.sdc
	@mkdir -p $(@D)
	tclsh flow/grade.tcl $(HANDOFF_WORK)/grade > $@.new
	mv $@.new $@

$(HANDOFF_DIR)/grade_report.rst: $(HANDOFF_DIR)/$(DESIGN).def scripts/grade_report.tcl
	$(MAKE) --no-print-directory grade-report GRADE_DEF=$< CHECKS_DIR=$(HANDOFF_WORK)/checks
	cp $(HANDOFF_WORK)/checks/grade/$(DESIGN).rst $@

# PINS AND NOTCH
$(HANDOFF_DIR)/pins.csv: $(HANDOFF_DIR)/$(DESIGN).def scripts/handoff_pins.py
	python3 scripts/handoff_pins.py $< > $@.new
	mv $@.new $@

# Nothing of the block may lie in the notch, and the GDS gives each layer's clearance to each of
# its two inner edges. The signal layers must keep HANDOFF_NOTCH_CLEARANCE, the clearance that the
# routing band gives rounded down. The check must first refuse a small layout with a Metal4 wire
# 0.4 um from the notch.
HANDOFF_NOTCH_CLEARANCE := 7.5
HANDOFF_NOTCH_LAYERS := Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
handoff_notch = $(CHECK_PYTHON) scripts/handoff_notch.py $(1) --minimum $(HANDOFF_NOTCH_CLEARANCE) --layers $(HANDOFF_NOTCH_LAYERS)

$(HANDOFF_DIR)/notch.txt: $(HANDOFF_DIR)/$(DESIGN).gds scripts/handoff_notch.py tests/cases/handoff/notch_near.py
	@mkdir -p $(HANDOFF_WORK)/notch_near
	$(CHECK_PYTHON) tests/cases/handoff/notch_near.py $(HANDOFF_WORK)/notch_near/notch_near.gds
	@$(call handoff_notch,$(HANDOFF_WORK)/notch_near/notch_near.gds) > $(HANDOFF_WORK)/notch_near/notch.log 2>&1; status=$$?; \
	grep '^FAIL  ' $(HANDOFF_WORK)/notch_near/notch.log || tail -n 20 $(HANDOFF_WORK)/notch_near/notch.log; \
	test $$status -ne 0 && grep -q '^FAIL  .* within $(HANDOFF_NOTCH_CLEARANCE)[0-9]* um of the notch: Metal4 0.400 um from the west edge' \
		$(HANDOFF_WORK)/notch_near/notch.log
	$(call run_check,$(HANDOFF_WORK)/logs/notch.log,$(call handoff_notch,$<))
	cp $(HANDOFF_WORK)/logs/notch.log $@

# EQUIVALENCE
# The routed netlist is proved equal to the RTL by the project's own target, which never starts
# a synthesis or a layout from here. Only a proof is recorded.
$(HANDOFF_DIR)/equivalence.txt: $(HANDOFF_DIR)/$(DESIGN).v
	@mkdir -p $(HANDOFF_WORK)/logs
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$< -o $(SYNTH_NETLIST) \
		> $(HANDOFF_WORK)/logs/equivalence.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/logs/equivalence.log; echo "handoff: $< is not proved equal to the RTL"; exit 1; }
	{ echo "$(DESIGN).v sha256 $$(sha256sum < $< | cut -d' ' -f1)"; \
	  echo "proved equal to the RTL of commit $$(git log -1 --format=%h -- rtl) with $$(git status --porcelain -- rtl | wc -l) files of rtl/ changed in the working tree, by make equivalence, exit 0"; } > $@.new
	mv $@.new $@
	@cat $@

# FIGURES AND NOTES
$(HANDOFF_DIR)/figures.rst: $(HANDOFF_BLOCKS) $(HANDOFF_FIGURES) $(HANDOFF_SDC_RUNS) $(HANDOFF_SIGNOFF)/report.json \
		scripts/handoff_report.tcl
	HANDOFF_STEP=figures HANDOFF_OUT=$@ HANDOFF_BLOCK_PATTERN=$(HANDOFF_WORK)/checks/block_%MODE%_%CORNER%.txt \
		HANDOFF_VIEWS_PATTERN=$(HANDOFF_WORK)/checks/%MODE%_%CORNER%.txt \
		HANDOFF_SDC_PATTERN=$(HANDOFF_WORK)/sdc/%MODE%_%CORNER%.%SIDE% $(handoff_report)

$(HANDOFF_DIR)/integration.rst: doc/integration.rst
	cp $< $@

$(HANDOFF_DIR)/drop_in_differences.rst: doc/drop_in_differences.rst
	cp $< $@

# DROP-IN
# A set of a new release must drop into the chip that integrated the base set with no change at
# the chip's level. The chip's own clock tree is balanced on release 1.2's latency, so the clock
# insertion delay is held to DROPIN_LATENCY_BASE and every other item to DROPIN_BASE. The sets are
# read as they stand and none is rebuilt, so build/handoff is compared only after make handoff has
# written it. Clock arrivals are measured once for each content of a set's netlist, extraction and
# SDC, and kept in DROPIN_LATENCY.
DROPIN_BASE ?= build/handoff-1.6
DROPIN_LATENCY_BASE ?= build/handoff-1.2

# From release 1.5 the chip balances core_clk on the figures of flow/config.mk (Baize-SGW
# integration notes, sections Release 1.5 against release 1.4 and Release 1.6 against release
# 1.5), and hclk stays on the latency base.
DROPIN_REBALANCED ?= $(shell sed -n 's/^export CLOCK_LATENCY = .*\(core_clk:[0-9.:]*\).*/\1/p' flow/config.mk)
DROPIN_NEW ?= build/handoff
DROPIN_ACCEPTED ?= doc/drop_in_differences.rst
DROPIN_WORK := build/handoff-work/dropin
DROPIN_LATENCY := $(DROPIN_WORK)/latency
dropin_compare = python3 scripts/dropin_compare.py --base $(strip $(1)) --new $(strip $(2)) --work $(strip $(3)) \
	--accepted $(strip $(4)) --latency-base $(strip $(or $(5),$(DROPIN_LATENCY_BASE))) \
	--latency $(DROPIN_LATENCY) --sessions 2 $(foreach item,$(if $(filter none,$(6)),,$(DROPIN_REBALANCED)),--rebalanced $(item))

.PHONY: handoff-dropin handoff-dropin-state handoff-dropin-bad

handoff-dropin:
	$(call dropin_compare,$(DROPIN_BASE),$(DROPIN_NEW),$(DROPIN_WORK),$(DROPIN_ACCEPTED))

# Writes every antenna figure and rail that moved the wrong way into DROPIN_ACCEPTED, which states
# them as changes for the chip to check. Run it only once each difference has been read.
handoff-dropin-state:
	$(call dropin_compare,$(DROPIN_BASE),$(DROPIN_NEW),$(DROPIN_WORK),$(DROPIN_ACCEPTED)) --state $(DROPIN_ACCEPTED) || true
	$(call dropin_compare,$(DROPIN_BASE),$(DROPIN_NEW),$(DROPIN_WORK),$(DROPIN_ACCEPTED))

# Each bad copy, links but for the one file changed, must fail its own item and name what changed.
# Copies of the new set: a buffer at the core_clk root with the extraction left as it was, one
# pin's gate area halved, and one ingress budget moved. The copy with the halved gate area must
# pass its antenna item once a table names the pin with both figures. A latency base that does not
# exist must fail the clock insertion delay, and so must the new set held to release 1.2's core_clk
# figures without the rebalanced ones.
#
# The hclk copy is made from release 1.3's set (DROPIN_HCLK_SET), because its point is the second
# base. With the first buffer of the hclk tree one size smaller, hclk at the slow corner stays
# within 50 ps of that set but not of release 1.2's 0.856 ns, so it must fail against
# DROPIN_LATENCY_BASE and pass with that set as the latency base. On release 1.4's set the same
# change moves hclk by 19 ps only and stays within 50 ps of release 1.2's. The set predates the
# rebalanced core_clk, so both comparisons leave those figures out.
DROPIN_BAD := build/handoff-work/dropin-bad
DROPIN_HCLK_SET ?= build/handoff-1.3
DROPIN_CASES := root_buffer gate_area budget no_latency_base no_rebalance
dropin_bad_check = $(call dropin_compare,$(DROPIN_BASE),$(DROPIN_BAD)/$(1),$(DROPIN_BAD)/$(1).work,$(DROPIN_ACCEPTED),$(3),$(4)) \
	> $(DROPIN_BAD)/$(1).log 2>&1; status=$$?; \
	grep '^FAIL  ' $(DROPIN_BAD)/$(1).log || tail -n 20 $(DROPIN_BAD)/$(1).log; \
	test $$status -ne 0 && grep -q '^FAIL  $(2)' $(DROPIN_BAD)/$(1).log

handoff-dropin-bad: tests/cases/dropin/root_buffer.py tests/cases/dropin/half_gate_area.py tests/cases/dropin/ingress_budget.sed \
		tests/cases/dropin/hclk_buffer.sed
	@rm -rf $(DROPIN_BAD) && mkdir -p $(DROPIN_BAD)
	$(foreach case,$(DROPIN_CASES),cp -rs $(abspath $(DROPIN_NEW))/. $(DROPIN_BAD)/$(case) &&) true
	mkdir $(DROPIN_BAD)/hclk_buffer && cp -rs $(abspath $(DROPIN_HCLK_SET))/. $(DROPIN_BAD)/hclk_buffer

	rm $(DROPIN_BAD)/root_buffer/$(DESIGN).v
	python3 tests/cases/dropin/root_buffer.py $(DROPIN_NEW)/$(DESIGN).v $(DROPIN_BAD)/root_buffer/$(DESIGN).v core_clk sg13g2_buf_8
	@$(call dropin_bad_check,root_buffer,clock insertion delay against $(DROPIN_LATENCY_BASE)[a-z ]*: .* beyond 50 ps: .*core_clk at slow_1p08V_125C)

	rm $(DROPIN_BAD)/hclk_buffer/$(DESIGN).v
	sed -f tests/cases/dropin/hclk_buffer.sed $(DROPIN_HCLK_SET)/$(DESIGN).v > $(DROPIN_BAD)/hclk_buffer/$(DESIGN).v
	! cmp -s $(DROPIN_HCLK_SET)/$(DESIGN).v $(DROPIN_BAD)/hclk_buffer/$(DESIGN).v
	@$(call dropin_bad_check,hclk_buffer,clock insertion delay against $(DROPIN_LATENCY_BASE)[a-z ]*: .*hclk at slow_1p08V_125C [0-9.]* ns against 0.856 ns,,none)
	$(call dropin_compare,$(DROPIN_BASE),$(DROPIN_BAD)/hclk_buffer,$(DROPIN_BAD)/hclk_buffer_own.work,$(DROPIN_ACCEPTED),$(DROPIN_HCLK_SET),none) \
		> $(DROPIN_BAD)/hclk_buffer_own.log 2>&1 || true
	grep '^pass  clock insertion delay against $(DROPIN_HCLK_SET): ' $(DROPIN_BAD)/hclk_buffer_own.log

	rm $(DROPIN_BAD)/gate_area/$(DESIGN).lef
	python3 tests/cases/dropin/half_gate_area.py $(DROPIN_BASE)/$(DESIGN).lef $(DROPIN_NEW)/$(DESIGN).lef \
		$(DROPIN_BAD)/gate_area/$(DESIGN).lef 'ahb_haddr[0]' $(DROPIN_BAD)/accepted.rst $(wildcard $(DROPIN_ACCEPTED))
	@$(call dropin_bad_check,gate_area,antenna against $(DROPIN_BASE): 1 figure of 1 pin moved the wrong way .* first ahb_haddr\[0\] ANTENNAGATEAREA)
	$(call dropin_compare,$(DROPIN_BASE),$(DROPIN_BAD)/gate_area,$(DROPIN_BAD)/gate_area_accepted.work,$(DROPIN_BAD)/accepted.rst) \
		> $(DROPIN_BAD)/gate_area_accepted.log 2>&1 || true
	grep '^pass  antenna against $(DROPIN_BASE): .* but the [0-9]* accepted' $(DROPIN_BAD)/gate_area_accepted.log

	rm $(DROPIN_BAD)/budget/constraints/func.sdc
	sed -f tests/cases/dropin/ingress_budget.sed $(DROPIN_NEW)/constraints/func.sdc > $(DROPIN_BAD)/budget/constraints/func.sdc
	! cmp -s $(DROPIN_NEW)/constraints/func.sdc $(DROPIN_BAD)/budget/constraints/func.sdc
	@$(call dropin_bad_check,budget,standalone SDC against $(DROPIN_BASE): 1 difference.*ing_data\[12\].*: 3.1 to 3.0 in the new set)

	@$(call dropin_bad_check,no_rebalance,clock insertion delay against $(DROPIN_LATENCY_BASE): .*core_clk at slow_1p08V_125C,,none)

	@$(call dropin_bad_check,no_latency_base,clock insertion delay against $(DROPIN_BAD)/missing: can.t read,$(DROPIN_BAD)/missing)
	@echo "handoff-dropin: the comparison refuses a buffer at the core_clk root, a smaller first buffer of the hclk tree against $(DROPIN_LATENCY_BASE), a halved gate area, a moved ingress budget, a missing latency base and core_clk held to release 1.2's figures, and accepts the gate area once it is listed and the hclk copy against $(DROPIN_HCLK_SET)"
