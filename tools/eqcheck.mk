# EQUIVALENCE
EQCHECK_DIR := build/baize_sgw/eqcheck
EQUIVALENCE_NETLIST ?= $(SYNTH_NETLIST)
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: equivalence

# Proves netlist $(2) equal to the RTL files $(3) in folder $(1), with the synthesis stages $(4) as
# hints. The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs copied one level below.
define prove_equal
rm -rf $(1)
mkdir -p $(1)/in
gatesyn ref --top baize_sgw $(if $(LANES),-G LANES=$(LANES)) \
	--lib $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	--lib $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	--remove-port scan_out --findings $(1)/in/ref.findings \
	-o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 \
	|| { tail -n 20 $(1)/ref.log; exit 1; }
perl -0pe 's/(module\s+baize_sgw\s*\([^;]*?)\bscan_out\s*,\s*/$$1/s; s/(module\s+baize_sgw\s*\([^;]*?),\s*scan_out\s*\)/$$1)/s; s/\boutput\s+\[15:0\]\s+scan_out\s*;/wire [15:0] scan_out;/' \
	$(2) > $(1)/in/baize_sgw.v
! grep -Eq 'output\s+\[15:0\]\s+scan_out' $(1)/in/baize_sgw.v
cp -r $(4) $(1)/in/stages
sed 's|@KIT@|$(KIT_LIBS)|g' tools/eqcheck/baize_sgw.yaml > $(1)/job.yaml
cd "$$(realpath $(1))" && eqcheck --config job.yaml
endef

equivalence: $(SYNTH_NETLIST) $(EQUIVALENCE_NETLIST) tools/eqcheck/baize_sgw.yaml
	$(call prove_equal,$(EQCHECK_DIR),$(EQUIVALENCE_NETLIST),$(RTL_SOURCES),$(SYNTH_DIR)/stages)

# RELEASE 1.2
# The RTL of release 1.3 is release 1.2's patched RTL with the base revision 0x03 and the metal
# revision 0x00. The proof takes that RTL from release 1.2's commit, applies its patch, sets the
# two constants and proves the synthesized netlist of rtl/ equal to it. The bad case proves a
# copy of that netlist with one gate changed, which must fail.
RELEASE_12_COMMIT := 4a01562
RELEASE_12_DIR := build/equivalence-1.2
RELEASE_12_SOURCES = $(addprefix $(RELEASE_12_DIR)/src/,$(RTL_SOURCES))

.PHONY: equivalence-1.2 equivalence-1.2-bad

$(RELEASE_12_DIR)/src/rtl/files.f:
	rm -rf $(RELEASE_12_DIR)/src && mkdir -p $(RELEASE_12_DIR)/src
	git archive $(RELEASE_12_COMMIT) rtl eco/egress_idle/rtl.patch | tar -x -C $(RELEASE_12_DIR)/src
	cd $(RELEASE_12_DIR)/src && patch -p1 --no-backup-if-mismatch < eco/egress_idle/rtl.patch
	sed -i "s/\.VALUE (8'h01)/.VALUE (8'h00)/" $(RELEASE_12_DIR)/src/rtl/baize_sgw.v
	sed -i "s/BASE_REVISION = 8'h02;/BASE_REVISION = 8'h03;/" $(RELEASE_12_DIR)/src/rtl/sgw_ahb.v
	grep -q "\.VALUE (8'h00)" $(RELEASE_12_DIR)/src/rtl/baize_sgw.v
	grep -q "BASE_REVISION = 8'h03;" $(RELEASE_12_DIR)/src/rtl/sgw_ahb.v

EQUIVALENCE_12_NETLIST ?= $(SYNTH_NETLIST)
EQUIVALENCE_12_OUT ?= proof

equivalence-1.2: $(RELEASE_12_DIR)/src/rtl/files.f $(SYNTH_NETLIST) tools/eqcheck/baize_sgw.yaml
	$(call prove_equal,$(RELEASE_12_DIR)/$(EQUIVALENCE_12_OUT),$(EQUIVALENCE_12_NETLIST),$(RELEASE_12_SOURCES),$(SYNTH_DIR)/stages)

equivalence-1.2-bad: $(RELEASE_12_DIR)/src/rtl/files.f $(SYNTH_NETLIST) tests/cases/proofs/changed_gate.py
	python3 tests/cases/proofs/changed_gate.py $(SYNTH_NETLIST) $(RELEASE_12_DIR)/changed_gate.v 'u_ahb.rdata_q[9]'
	! $(MAKE) --no-print-directory equivalence-1.2 EQUIVALENCE_12_NETLIST=$(RELEASE_12_DIR)/changed_gate.v EQUIVALENCE_12_OUT=bad
	grep 'Verdict: .*(exit 1)' $(RELEASE_12_DIR)/bad/eqcheck.log
	@echo "equivalence-1.2: fails on the netlist with one gate changed"
