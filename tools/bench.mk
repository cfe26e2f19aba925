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
