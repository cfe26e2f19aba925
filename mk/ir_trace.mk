# STATIC DROP TRACE
# A diagnostic of sign-off's ir and power folders: the path of the drop at each peak, segment by
# segment, the cells on the peak's rail and the drop budget of each remedy.
IR_TRACE_SIGNOFF ?= build/signoff/$(DESIGN)
IR_TRACE_DEF ?= build/$(DESIGN)/final/$(DESIGN).def
IR_TRACE_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
IR_TRACE_OUT ?= build/ir-trace
IR_TRACE_PEAKS ?=
IR_TRACE_ARGS ?= --budget --lower 'image:0.0586' --lower '.:0.0586'
IR_TRACE_CASES := tests/cases/ir_trace

.PHONY: ir-trace ir-trace-bad
ir-trace:
	@mkdir -p $(IR_TRACE_OUT)
	python3 scripts/ir_trace.py $(IR_TRACE_SIGNOFF)/ir --power $(IR_TRACE_SIGNOFF)/power/instances.tsv \
		--def $(IR_TRACE_DEF) --lef $(IR_TRACE_LEF) $(foreach peak,$(IR_TRACE_PEAKS),--peak $(peak)) \
		$(IR_TRACE_ARGS) --json $(IR_TRACE_OUT)/trace.json > $(IR_TRACE_OUT)/trace.txt
	@echo "ir trace: $(IR_TRACE_OUT)/trace.txt"

# The same rail traces with its via stack, also where the current map breaks it into pieces off
# its centre line, and fails without its stack or where the DEF cuts it 0.5 um east of the stack.
ir-trace-bad:
	@mkdir -p $(IR_TRACE_OUT)/cases
	python3 scripts/ir_trace.py $(IR_TRACE_CASES)/one_stack --nets VDD --power $(IR_TRACE_CASES)/instances.tsv \
		--def $(IR_TRACE_CASES)/rail.def --lef $(IR_TRACE_LEF) > $(IR_TRACE_OUT)/cases/one_stack.txt
	python3 scripts/ir_trace.py $(IR_TRACE_CASES)/split_rail --nets VDD --power $(IR_TRACE_CASES)/instances.tsv \
		--def $(IR_TRACE_CASES)/rail.def --lef $(IR_TRACE_LEF) > $(IR_TRACE_OUT)/cases/split_rail.txt
	! python3 scripts/ir_trace.py $(IR_TRACE_CASES)/no_stack --nets VDD --power $(IR_TRACE_CASES)/instances.tsv \
		--def $(IR_TRACE_CASES)/rail.def --lef $(IR_TRACE_LEF) > $(IR_TRACE_OUT)/cases/no_stack.txt
	grep -q '^FAIL  VDD: the rail at y 7.56 um from 0.00 to 40.00 um has no via stack$$' $(IR_TRACE_OUT)/cases/no_stack.txt
	! python3 scripts/ir_trace.py $(IR_TRACE_CASES)/cut_rail --nets VDD --power $(IR_TRACE_CASES)/instances.tsv \
		--def $(IR_TRACE_CASES)/cut_rail.def --lef $(IR_TRACE_LEF) > $(IR_TRACE_OUT)/cases/cut_rail.txt
	grep -q '^FAIL  VDD: the rail at y 7.56 um from 26.50 to 40.00 um has no via stack$$' $(IR_TRACE_OUT)/cases/cut_rail.txt
	@echo "ir trace: traces the rail with its stack, whole or in the map's pieces, and fails without the stack or across a cut"
