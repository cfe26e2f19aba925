# PROOFS
# Every proof in tb/proofs must pass on the RTL. A sed script tests/cases/proofs/NAME/FILE.sed
# breaks rtl/FILE.v in a copy, and proof NAME must fail on that copy. A further copy of the same
# file is named FILE.LABEL.sed. Only PASS passes a proof and only FAIL passes a broken copy, so a
# proof that stops undecided or does not run fails both ways.
PROOFS_WORK ?= build/proofs
PROOF_NAMES := $(basename $(notdir $(wildcard tb/proofs/*.sby)))
PROOF_BREAKS := $(patsubst tests/cases/proofs/%.sed,%,$(wildcard tests/cases/proofs/*/*.sed))

.PHONY: proofs
proofs: $(PROOF_NAMES:%=proof-%) $(foreach break,$(PROOF_BREAKS),broken-$(subst /,.,$(break)))

# Runs proof $(1) from folder $(2) in work folder $(3) and wants verdict $(4). sby would otherwise
# join make's job slots, and a proof's second engine would wait for a free slot while the first
# runs; each proof runs its engines side by side on two slots of its own instead.
define run_proof
@rm -rf $(3) && mkdir -p $(dir $(3))
@cd $(2) && env -u MAKEFLAGS sby -j 2 -f -d $(abspath $(3)) $(1).sby > /dev/null 2>&1; \
	verdict=$$(cut -d' ' -f1 $(abspath $(3))/status 2>/dev/null); \
	if [ "$$verdict" = "$(4)" ]; then echo "pass  proof $(1) $(5): $(4) as it should"; \
	else echo "FAIL  proof $(1) $(5): $${verdict:-no verdict}, wanted $(4) (see $(3)/logfile.txt)"; exit 1; fi
endef

define proof_rules
.PHONY: proof-$(1)
proof-$(1):
	$$(call run_proof,$(1),tb/proofs,$$(PROOFS_WORK)/$(1),PASS,on the RTL)
endef

# A broken copy runs in a folder of its own, with the proof's other files taken from tb/proofs.
broken_file = $(firstword $(subst ., ,$(notdir $(1))))

define broken_rules
.PHONY: broken-$(subst /,.,$(1))
broken-$(subst /,.,$(1)): tests/cases/proofs/$(1).sed $$(call proof_references,$(patsubst %/,%,$(dir $(1))))
	@rm -rf $$(PROOFS_WORK)/broken/$(1) && mkdir -p $$(PROOFS_WORK)/broken/$(1)
	@sed -f $$< rtl/$(call broken_file,$(1)).v > $$(PROOFS_WORK)/broken/$(1)/$(call broken_file,$(1)).v
	@! cmp -s rtl/$(call broken_file,$(1)).v $$(PROOFS_WORK)/broken/$(1)/$(call broken_file,$(1)).v \
		|| { echo "FAIL  proof $(dir $(1)): $$< changes nothing in rtl/$(call broken_file,$(1)).v"; exit 1; }
	@sed -e 's#^\.\./\.\./rtl/$(call broken_file,$(1))\.v$$$$#$(call broken_file,$(1)).v#' \
		-e 's#^\.\./\.\./rtl/#$(CURDIR)/rtl/#' \
		-e 's#^\([a-z_]*\.sv\)$$$$#$(CURDIR)/tb/proofs/\1#' \
		-e 's#^\([a-z_0-9]*_reference\.v\)$$$$#$$(abspath $$(PROOF_REFERENCE_DIR))/\1#' \
		tb/proofs/$(patsubst %/,%,$(dir $(1))).sby > $$(PROOFS_WORK)/broken/$(1)/$(patsubst %/,%,$(dir $(1))).sby
	$$(call run_proof,$(patsubst %/,%,$(dir $(1))),$$(PROOFS_WORK)/broken/$(1),$$(PROOFS_WORK)/broken/$(1)/run,FAIL,on $$<)
endef

# RELEASE REFERENCE
# A proof whose .sby lists NAME_reference.v compares the RTL with module NAME_reference, which is
# rtl/NAME.v of release 1.4 taken from git on every run, with its module renamed. Every module that
# the old text instantiates is renamed too, so the proof lists a reference for each of them. Such a
# proof runs from a copy of its .sby in the work folder, so that no copy of the old RTL enters
# tb/proofs.
PROOF_REFERENCE_COMMIT := 0414562
PROOF_REFERENCE_DIR = $(PROOFS_WORK)/reference
REFERENCE_PROOFS := $(basename $(notdir $(shell grep -l '^[a-z_0-9]*_reference\.v$$' tb/proofs/*.sby)))
proof_references = $(addprefix $(PROOF_REFERENCE_DIR)/,$(shell grep '^[a-z_0-9]*_reference\.v$$' tb/proofs/$(1).sby))

.PHONY: proof-reference-text
proof-reference-text:

$(PROOF_REFERENCE_DIR)/%_reference.v: proof-reference-text
	@mkdir -p $(dir $@)
	@git show $(PROOF_REFERENCE_COMMIT):rtl/$*.v > $@.text \
		|| { echo "FAIL  proof reference: no rtl/$*.v at $(PROOF_REFERENCE_COMMIT)"; exit 1; }
	@sed 's/^\(module \|[[:space:]]*\)\(sgw_[a-z0-9_]*\)\([[:space:]]\)/\1\2_reference\3/' $@.text > $@
	@grep -q '^module $*_reference[[:space:]]' $@ \
		|| { echo "FAIL  proof reference: rtl/$*.v at $(PROOF_REFERENCE_COMMIT) has no module $*"; exit 1; }

define reference_proof_rules
.PHONY: proof-$(1)
proof-$(1): $$(call proof_references,$(1))
	@rm -rf $$(PROOFS_WORK)/$(1).sby.d && mkdir -p $$(PROOFS_WORK)/$(1).sby.d
	@sed -e 's#^\.\./\.\./rtl/#$(CURDIR)/rtl/#' \
		-e 's#^\([a-z_]*\.sv\)$$$$#$(CURDIR)/tb/proofs/\1#' \
		-e 's#^\([a-z_0-9]*_reference\.v\)$$$$#$$(abspath $$(PROOF_REFERENCE_DIR))/\1#' \
		tb/proofs/$(1).sby > $$(PROOFS_WORK)/$(1).sby.d/$(1).sby
	$$(call run_proof,$(1),$$(PROOFS_WORK)/$(1).sby.d,$$(PROOFS_WORK)/$(1),PASS,on the RTL)
endef

$(foreach name,$(filter-out $(REFERENCE_PROOFS),$(PROOF_NAMES)),$(eval $(call proof_rules,$(name))))
$(foreach name,$(REFERENCE_PROOFS),$(eval $(call reference_proof_rules,$(name))))
$(foreach break,$(PROOF_BREAKS),$(eval $(call broken_rules,$(break))))

# SRAM INPUTS
# Every data and control input of the SRAM macros is traced in the elaborated RTL to the flops
# behind it, and none may have an asynchronous clear or set. A copy whose image banks clear their
# read stage asynchronously must fail.
SRAM_INPUTS_WORK ?= build/sram-inputs
SRAM_INPUTS_BAD := tests/cases/proofs/bank_edges/sgw_image_bank.sed
SRAM_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
sram_inputs = python3 scripts/sram_inputs.py --top $(DESIGN) --work $(1) --macros 13 \
	$(SRAM_LIBERTY:%=--liberty %) $(2) > $(1).log 2>&1

.PHONY: sram-inputs sram-inputs-bad
sram-inputs:
	@mkdir -p $(SRAM_INPUTS_WORK)
	@$(call sram_inputs,$(SRAM_INPUTS_WORK)/rtl,$(RTL_SOURCES)); status=$$?; \
		grep -E '^(FAIL|sram inputs)' $(SRAM_INPUTS_WORK)/rtl.log || tail -n 20 $(SRAM_INPUTS_WORK)/rtl.log; exit $$status

sram-inputs-bad: $(SRAM_INPUTS_BAD)
	@rm -rf $(SRAM_INPUTS_WORK)/bad && mkdir -p $(SRAM_INPUTS_WORK)/bad
	@sed -f $< rtl/sgw_image_bank.v > $(SRAM_INPUTS_WORK)/bad/sgw_image_bank.v
	@! $(call sram_inputs,$(SRAM_INPUTS_WORK)/bad/run,$(patsubst rtl/sgw_image_bank.v,$(SRAM_INPUTS_WORK)/bad/sgw_image_bank.v,$(RTL_SOURCES)))
	@grep -q '^FAIL  u_image_bank_0.u_macro: .* A_MEN image_banks\[0\].u_image_pipeline.read_valid' $(SRAM_INPUTS_WORK)/bad/run.log
	@grep -q '^FAIL  sram inputs: 4 of 13 macros' $(SRAM_INPUTS_WORK)/bad/run.log
	@echo "sram inputs: fails on image banks whose read stage is cleared asynchronously"
