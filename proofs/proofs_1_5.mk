# RELEASE 1.5
# Mutants 99 and 103 of release 1.5's draw lie in the accumulator as the
# release patches it for the single-port buffers, so their miters take the RTL
# from the release's patched copy. The checks of the RTL are cut from every
# copy, because the SystemVerilog reader does not take their implication.
# They drive no logic.
PROOF_99_UNIT := edm_accum
PROOF_99_RTL := edm_accum edm_sram_meas edm_sram_ref edm_clock_gate

PROOF_103_UNIT := edm_accum
PROOF_103_RTL := edm_regs edm_accum edm_sram_meas edm_sram_ref edm_clock_gate edm_sync

PROOF_1_5_SOURCE := $(BUILD_DIR)/source/rtl
PROOF_1_5_NUMBERS := 99 103

.PHONY: $(PROOF_1_5_NUMBERS:%=proof-%) $(PROOF_1_5_NUMBERS:%=proof-%-bad)

ifeq ($(RELEASE),1.5)
$(PROOF_1_5_NUMBERS:%=$(PROOF_BUILD)/mutant_%/sources.f): $(PROOF_BUILD)/mutant_%/sources.f: \
    tests/cases/mutant_%/mutant.patch proofs/miter_%.sv proofs/mutant_%.sby proofs/cells.sv proofs/macros.sv \
    proofs/proofs_1_5.mk $(BUILD_DIR)/source/applied.txt
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(PROOF_$*_RTL:%=$(PROOF_1_5_SOURCE)/%.sv) proofs/cells.sv proofs/macros.sv proofs/miter_$*.sv \
	  proofs/mutant_$*.sby $(@D)/
	cp $(PROOF_1_5_SOURCE)/$(PROOF_$*_UNIT).sv $(@D)/rtl/
	patch -p1 -F 0 -s --no-backup-if-mismatch -d $(@D) < tests/cases/mutant_$*/mutant.patch
	sed 's/^module $(PROOF_$*_UNIT) /module $(PROOF_$*_UNIT)_mutant /' $(@D)/rtl/$(PROOF_$*_UNIT).sv \
	  > $(@D)/$(PROOF_$*_UNIT)_mutant.sv
	grep -q '^module $(PROOF_$*_UNIT)_mutant ' $(@D)/$(PROOF_$*_UNIT)_mutant.sv
	! cmp -s $(PROOF_1_5_SOURCE)/$(PROOF_$*_UNIT).sv $(@D)/rtl/$(PROOF_$*_UNIT).sv
	sed -i '/^  \/\/ \(PORT\|GATE\) CHECKS$$/,/^endmodule/{/^endmodule/!d}' $(@D)/*.sv
	! grep -q 'assert property' $(@D)/*.sv
	cd $(@D) && ls *.sv > sources.f.tmp && mv sources.f.tmp sources.f

$(PROOF_1_5_NUMBERS:%=proof-%): proof-%: $(PROOF_BUILD)/mutant_%/sources.f
	proofs/run_proof.sh $(PROOF_BUILD)/mutant_$* $* reach
	proofs/run_proof.sh $(PROOF_BUILD)/mutant_$* $* proof

# BAD CASES
# Each file tests/cases/mutant_N/drop_NAME.f drops one assumption of the
# miter, which must then show a difference.
$(PROOF_1_5_NUMBERS:%=proof-%-bad): proof-%-bad: $(PROOF_BUILD)/mutant_%/sources.f
	test -n "$(wildcard tests/cases/mutant_$*/drop_*.f)"
	for dropped in tests/cases/mutant_$*/drop_*.f; do \
	  folder=$(PROOF_BUILD)/mutant_$*/$$(basename $$dropped .f); \
	  rm -rf $$folder && mkdir -p $$folder || exit 1; \
	  cp $(PROOF_BUILD)/mutant_$*/*.sv $(PROOF_BUILD)/mutant_$*/sources.f proofs/mutant_$*.sby $$folder/ || exit 1; \
	  cp $$dropped $$folder/dropped.f || exit 1; \
	  echo "$$dropped: $$(cat $$dropped)"; \
	  proofs/run_proof.sh $$folder $* bad || exit 1; \
	done
else
$(PROOF_1_5_NUMBERS:%=proof-%) $(PROOF_1_5_NUMBERS:%=proof-%-bad):
	@echo "Mutants 99 and 103 lie in release 1.5's RTL, so they run as make RELEASE=1.5 $@."
	@exit 1
endif
