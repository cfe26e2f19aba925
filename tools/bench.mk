# TESTBENCH IN POPPY
# Every run that design.json lists, with the first clock's period, from a copy of tests/cases.
# BENCH_CASE names a sed script tests/cases/bench/CASE/FILE.sed, which is applied to
# tests/cases/CASE/FILE.hex in that copy. A run passes only when its last line is its own
# BENCH PASS, so a crash, a time-out, a BENCH FAIL or a run that prints nothing fails it.
BENCH_WORK ?= build/bench
BENCH_CASE ?=
BENCH_TIMEOUT_S ?= 300
BENCH_ROOT = $(BENCH_WORK)/root
BENCH_CASE_FILE = $(BENCH_ROOT)/$(patsubst tests/cases/bench/%.sed,tests/cases/%.hex,$(BENCH_CASE))

.PHONY: bench
bench:
	@rm -rf $(BENCH_WORK) && mkdir -p $(BENCH_ROOT)/tests
	@cp -r tests/cases $(BENCH_ROOT)/tests/
ifneq ($(BENCH_CASE),)
	@test -f $(BENCH_CASE_FILE) || { echo "BENCH FAIL no file $(BENCH_CASE_FILE) for $(BENCH_CASE)"; exit 1; }
	@sed -i -f $(BENCH_CASE) $(BENCH_CASE_FILE)
	@! cmp -s $(BENCH_CASE_FILE) $(patsubst $(BENCH_ROOT)/%,%,$(BENCH_CASE_FILE)) \
		|| { echo "BENCH FAIL $(BENCH_CASE) changes nothing"; exit 1; }
endif
	@printf '%s\n' $(abspath $(SIM_MODELS) $(RTL_SOURCES) tb/baize_sgw_tb.sv) > $(BENCH_WORK)/files.f
	@python3 -c 'import json; design = json.load(open("design.json")); \
		period = design["clocks"][0]["period_ns"]; \
		[print(run.replace("+", "").replace(" ", ","), run, "+period_ns=%s" % period) for run in design["bench"]["plusargs"]]' \
		> $(BENCH_WORK)/runs.txt
	@failed=""; \
	while read -r name plusargs; do \
		( cd $(BENCH_ROOT) && timeout $(BENCH_TIMEOUT_S) $(POPPY_RUN) -f ../files.f +incdir+$(CURDIR)/tb \
			-DFUNCTIONAL --top baize_sgw_tb $$plusargs ) > $(BENCH_WORK)/$$name.log 2>&1 < /dev/null; \
		status=$$?; \
		last=$$(grep -v '^[[:space:]]*$$' $(BENCH_WORK)/$$name.log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
			echo "pass  $$name"; \
		else \
			echo "FAIL  $$name: $${last:-no output} (exit $$status)"; \
			failed="$$failed $$name"; \
		fi; \
	done < $(BENCH_WORK)/runs.txt; \
	test -s $(BENCH_WORK)/runs.txt || failed=" no runs in design.json"; \
	if [ -z "$$failed" ]; then echo "BENCH PASS"; else echo "BENCH FAIL$$failed"; exit 1; fi

# UNIT TESTBENCH OF THE EGRESS UNIT
# sgw_egress alone with its two buffer SRAMs, one run per seed. A run passes only when its last
# line is BENCH PASS. RTL_SOURCES may name a copy of the RTL.
EGRESS_BENCH_WORK ?= build/egress-bench
EGRESS_BENCH_SEEDS ?= 1 2 3
EGRESS_BENCH_TIMEOUT_S ?= 120
EGRESS_BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: egress-bench egress-bench-bad

egress-bench:
	@rm -rf $(EGRESS_BENCH_WORK) && mkdir -p $(EGRESS_BENCH_WORK)
	@printf '%s\n' $(abspath $(SIM_MODELS) $(RTL_SOURCES) tb/sgw_egress_tb.sv) > $(EGRESS_BENCH_WORK)/files.f
	@failed=""; \
	for seed in $(EGRESS_BENCH_SEEDS); do \
		( cd $(EGRESS_BENCH_WORK) && timeout $(EGRESS_BENCH_TIMEOUT_S) $(POPPY_RUN) -f files.f -DFUNCTIONAL \
			--top sgw_egress_tb +seed=$$seed +period_ns=$(EGRESS_BENCH_PERIOD) ) > $(EGRESS_BENCH_WORK)/seed$$seed.log 2>&1 < /dev/null; \
		status=$$?; \
		last=$$(grep -v '^[[:space:]]*$$' $(EGRESS_BENCH_WORK)/seed$$seed.log | grep -v '^poppy: ' | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
			echo "pass  seed=$$seed"; \
		else \
			echo "FAIL  seed=$$seed: $${last:-no output} (exit $$status)"; \
			failed="$$failed seed=$$seed"; \
		fi; \
	done; \
	test -n "$(strip $(EGRESS_BENCH_SEEDS))" || failed=" no seeds"; \
	if [ -z "$$failed" ]; then echo "EGRESS BENCH PASS"; else echo "EGRESS BENCH FAIL$$failed"; exit 1; fi

# Each patch of tests/cases/egress_bench breaks a copy of the RTL, and every seed must end in the
# bench's own BENCH FAIL on it. A patch that does not apply, or changes nothing, fails the target.
EGRESS_BAD_WORK := build/egress-bench-bad
EGRESS_BAD_PATCHES := $(sort $(wildcard tests/cases/egress_bench/*.patch))

egress-bench-bad:
	@rm -rf $(EGRESS_BAD_WORK) && mkdir -p $(EGRESS_BAD_WORK)
	@failed=""; \
	for patch in $(EGRESS_BAD_PATCHES); do \
		name=$$(basename $$patch .patch); \
		copy=$(EGRESS_BAD_WORK)/$$name; \
		mkdir -p $$copy && cp -r rtl $$copy/ || exit 1; \
		if ! patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $$copy < $$patch > $$copy/patch.log 2>&1; then \
			echo "FAIL  $$name: the patch does not apply ($$(head -n 1 $$copy/patch.log))"; \
			failed="$$failed $$name"; continue; \
		fi; \
		if diff -rq rtl $$copy/rtl > /dev/null; then \
			echo "FAIL  $$name: the patch changes nothing"; failed="$$failed $$name"; continue; \
		fi; \
		$(MAKE) --no-print-directory egress-bench EGRESS_BENCH_WORK=$$copy/bench \
			RTL_SOURCES="$(addprefix $$copy/,$(RTL_SOURCES))" > $$copy/bench.txt 2>&1; \
		caught=$$(grep -c '^FAIL  seed=[0-9]*: BENCH FAIL ' $$copy/bench.txt); \
		if [ "$$caught" -eq $(words $(EGRESS_BENCH_SEEDS)) ]; then \
			echo "fails $$name: $$(grep -m 1 '^FAIL  seed=' $$copy/bench.txt | cut -c 7- | cut -c 1-200)"; \
		else \
			echo "FAIL  $$name: $$caught of $(words $(EGRESS_BENCH_SEEDS)) runs end in BENCH FAIL"; \
			failed="$$failed $$name"; \
		fi; \
	done; \
	test -n "$(EGRESS_BAD_PATCHES)" || failed=" no patches in tests/cases/egress_bench"; \
	if [ -z "$$failed" ]; then echo "egress bench: fails on every broken copy"; else echo "egress bench: passes or cannot run on$$failed"; exit 1; fi
