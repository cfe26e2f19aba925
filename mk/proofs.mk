# PROOFS
# Every proof in tb/proofs must pass on the RTL. A sed script tests/cases/proofs/NAME/FILE.sed
# breaks rtl/FILE.v in a copy, and proof NAME must fail on that copy. Only PASS passes a proof and
# only FAIL passes a broken copy, so a proof that stops undecided or does not run fails both ways.
PROOFS_WORK ?= build/proofs
PROOF_NAMES := $(basename $(notdir $(wildcard tb/proofs/*.sby)))
PROOF_BREAKS := $(patsubst tests/cases/proofs/%.sed,%,$(wildcard tests/cases/proofs/*/*.sed))

.PHONY: proofs
proofs: $(PROOF_NAMES:%=proof-%) $(foreach break,$(PROOF_BREAKS),broken-$(subst /,.,$(break)))

# Runs proof $(1) from folder $(2) in work folder $(3) and wants verdict $(4).
define run_proof
@rm -rf $(3) && mkdir -p $(dir $(3))
@cd $(2) && sby -f -d $(abspath $(3)) $(1).sby > /dev/null 2>&1; \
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
define broken_rules
.PHONY: broken-$(subst /,.,$(1))
broken-$(subst /,.,$(1)): tests/cases/proofs/$(1).sed
	@rm -rf $$(PROOFS_WORK)/broken/$(1) && mkdir -p $$(PROOFS_WORK)/broken/$(1)
	@sed -f $$< rtl/$(notdir $(1)).v > $$(PROOFS_WORK)/broken/$(1)/$(notdir $(1)).v
	@! cmp -s rtl/$(notdir $(1)).v $$(PROOFS_WORK)/broken/$(1)/$(notdir $(1)).v \
		|| { echo "FAIL  proof $(dir $(1)): $$< changes nothing in rtl/$(notdir $(1)).v"; exit 1; }
	@sed -e 's#^\.\./\.\./rtl/$(notdir $(1))\.v$$$$#$(notdir $(1)).v#' \
		-e 's#^\.\./\.\./rtl/#$(CURDIR)/rtl/#' \
		-e 's#^\([a-z_]*\.sv\)$$$$#$(CURDIR)/tb/proofs/\1#' \
		tb/proofs/$(patsubst %/,%,$(dir $(1))).sby > $$(PROOFS_WORK)/broken/$(1)/$(patsubst %/,%,$(dir $(1))).sby
	$$(call run_proof,$(patsubst %/,%,$(dir $(1))),$$(PROOFS_WORK)/broken/$(1),$$(PROOFS_WORK)/broken/$(1)/run,FAIL,on $$<)
endef

$(foreach name,$(PROOF_NAMES),$(eval $(call proof_rules,$(name))))
$(foreach break,$(PROOF_BREAKS),$(eval $(call broken_rules,$(break))))
