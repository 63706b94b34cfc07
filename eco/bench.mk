# REVISION 0x01 AGAINST REVISION 0x02'S TESTBENCH
# The patched testbench must fail on revision 0x01 in its triggers and
# registers runs alone, with the messages in the failures table, and pass
# every other run. The released RTL is judged by the bench check, release
# 1.1's synthesized and final netlists by the gate simulation.
REVISION_0X01 := tests/cases/revision_0x01
REVISION_0X01_CONFIG := $(REVISION_0X01)/edm_chip_0x01.toml
REVISION_0X01_OUT := $(BUILD_DIR)/signoff/revision_0x01

.PHONY: revision-0x01-bad revision-0x01-netlist-bad

# $(call revision_0x01_bad,CHECK,ITEM_PREFIXES)
define revision_0x01_bad
	rm -rf $(REVISION_0X01_OUT)_$(1)
	signoff run $(REVISION_0X01_CONFIG) --only $(1) -j 4 --out $(REVISION_0X01_OUT)_$(1) || true
	python3 scripts/bench_failures.py --report $(REVISION_0X01_OUT)_$(1)/report.json --check $(1) \
	  --expected $(REVISION_0X01)/failures.tsv --sources $(2)
endef

revision-0x01-bad: eco-sources bench-models
	$(call revision_0x01_bad,bench,run)

revision-0x01-netlist-bad: eco-sources bench-models $(BASE_DIR)/synth/edm_chip.v $(BASE_DIR)/final/edm_chip.def
	$(call revision_0x01_bad,gatesim,synth final)
