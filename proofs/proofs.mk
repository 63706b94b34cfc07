BUILD_DIR ?= build
PROOF_BUILD := $(BUILD_DIR)/proofs

# MUTANT MITERS
# A mutant is a patch in tests/cases/mutant_N, applied to a copy of one RTL
# file whose module is then renamed with the suffix _mutant, so that the miter
# holds the real and the mutant unit side by side.
PROOF_95_UNIT := edm_regs
PROOF_95_RTL := edm_clock_reset edm_clock_mux edm_reset_mux edm_sync edm_clock_gate edm_regs

PROOF_102_UNIT := edm_accum
PROOF_102_RTL := edm_regs edm_accum edm_sram_meas edm_sram_ref edm_clock_gate edm_sync

PROOF_110_UNIT := edm_corr
PROOF_110_RTL := edm_corr edm_corr_lane edm_corr_pick edm_corr_scale edm_corr_stream edm_frac_div \
  edm_sram_corr edm_sram_template edm_clock_gate

PROOF_NUMBERS := 95 102 110
PROOF_BAD_NUMBERS := 95 102

.PHONY: proofs proofs-bad $(PROOF_NUMBERS:%=proof-%) $(PROOF_BAD_NUMBERS:%=proof-%-bad)

proofs: $(PROOF_NUMBERS:%=proof-%)
proofs-bad: $(PROOF_BAD_NUMBERS:%=proof-%-bad)

$(PROOF_BUILD)/mutant_%/sources.f: tests/cases/mutant_%/mutant.patch proofs/miter_%.sv proofs/mutant_%.sby \
    proofs/cells.sv proofs/macros.sv proofs/proofs.mk $(wildcard rtl/*.sv)
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(PROOF_$*_RTL:%=rtl/%.sv) proofs/cells.sv proofs/macros.sv proofs/miter_$*.sv proofs/mutant_$*.sby $(@D)/
	$(if $(wildcard tests/cases/mutant_$*/*.f),cp $(wildcard tests/cases/mutant_$*/*.f) $(@D)/)
	cp rtl/$(PROOF_$*_UNIT).sv $(@D)/rtl/
	patch -p1 -F 0 -s --no-backup-if-mismatch -d $(@D) < tests/cases/mutant_$*/mutant.patch
	sed 's/^module $(PROOF_$*_UNIT) /module $(PROOF_$*_UNIT)_mutant /' $(@D)/rtl/$(PROOF_$*_UNIT).sv \
	  > $(@D)/$(PROOF_$*_UNIT)_mutant.sv
	grep -q '^module $(PROOF_$*_UNIT)_mutant ' $(@D)/$(PROOF_$*_UNIT)_mutant.sv
	! cmp -s rtl/$(PROOF_$*_UNIT).sv $(@D)/rtl/$(PROOF_$*_UNIT).sv
	cd $(@D) && ls *.sv > sources.f.tmp && mv sources.f.tmp sources.f

# PROOFS
# The cover statements run first, so that a proof over a miter that never
# reaches the mutated state cannot pass.
$(PROOF_NUMBERS:%=proof-%): proof-%: $(PROOF_BUILD)/mutant_%/sources.f
	proofs/run_proof.sh $(PROOF_BUILD)/mutant_$* $* reach
	proofs/run_proof.sh $(PROOF_BUILD)/mutant_$* $* proof

# BAD CASES
# Each miter with one assumption dropped, from tests/cases/mutant_N, must
# show a difference. Mutant 110 has none, because its first result write
# lies some 3,800 steps deep, beyond the reach of the time cap.
$(PROOF_BAD_NUMBERS:%=proof-%-bad): proof-%-bad: $(PROOF_BUILD)/mutant_%/sources.f
	proofs/run_proof.sh $(PROOF_BUILD)/mutant_$* $* bad

# RELEASE 1.4
# Mutant 29 of release 1.4's draw lies in the BIST sequencer as the release
# patches it, so its miter takes the RTL from the release's patched copy. The
# unit's own gate checks are cut from both copies, because the SystemVerilog
# reader does not take their implication. They drive no logic.
PROOF_29_UNIT := edm_bist
PROOF_29_RTL := edm_bist edm_clock_gate edm_sync
PROOF_29_SOURCE := $(BUILD_DIR)/source/rtl

.PHONY: proof-29 proof-29-bad

ifeq ($(RELEASE),1.4)
$(PROOF_BUILD)/mutant_29/sources.f: tests/cases/mutant_29/mutant.patch tests/cases/mutant_29/free_bist_mode.f \
    proofs/miter_29.sv proofs/mutant_29.sby proofs/cells.sv proofs/proofs.mk $(BUILD_DIR)/source/applied.txt
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(PROOF_29_RTL:%=$(PROOF_29_SOURCE)/%.sv) proofs/cells.sv proofs/miter_29.sv proofs/mutant_29.sby \
	  tests/cases/mutant_29/free_bist_mode.f $(@D)/
	cp $(PROOF_29_SOURCE)/$(PROOF_29_UNIT).sv $(@D)/rtl/
	patch -p1 -F 0 -s --no-backup-if-mismatch -d $(@D) < tests/cases/mutant_29/mutant.patch
	sed 's/^module $(PROOF_29_UNIT) /module $(PROOF_29_UNIT)_mutant /' $(@D)/rtl/$(PROOF_29_UNIT).sv \
	  > $(@D)/$(PROOF_29_UNIT)_mutant.sv
	grep -q '^module $(PROOF_29_UNIT)_mutant ' $(@D)/$(PROOF_29_UNIT)_mutant.sv
	! cmp -s $(PROOF_29_SOURCE)/$(PROOF_29_UNIT).sv $(@D)/rtl/$(PROOF_29_UNIT).sv
	sed -i '/^  \/\/ GATE CHECKS$$/,/^endmodule/{/^endmodule/!d}' $(@D)/$(PROOF_29_UNIT).sv $(@D)/$(PROOF_29_UNIT)_mutant.sv
	! grep -q 'assert property' $(@D)/$(PROOF_29_UNIT).sv $(@D)/$(PROOF_29_UNIT)_mutant.sv
	cd $(@D) && ls *.sv > sources.f.tmp && mv sources.f.tmp sources.f

proof-29: $(PROOF_BUILD)/mutant_29/sources.f
	proofs/run_proof.sh $(PROOF_BUILD)/mutant_29 29 reach
	proofs/run_proof.sh $(PROOF_BUILD)/mutant_29 29 proof

proof-29-bad: $(PROOF_BUILD)/mutant_29/sources.f
	proofs/run_proof.sh $(PROOF_BUILD)/mutant_29 29 bad
else
proof-29 proof-29-bad:
	@echo "Mutant 29 lies in release 1.4's RTL, so it runs as make RELEASE=1.4 $@."
	@exit 1
endif

# RELEASE 1.5
# Mutants 99 and 103 of release 1.5's draw lie in its accumulator.
include proofs/proofs_1_5.mk
