# RELEASE 1.5 BENCH AND CHECKS

.PHONY: bist-halves-bad

# BIST MODELS
# The measurement buffers' macro takes a core that sticks one bit of either
# half, so that the BIST runs keep the names of release 1.4's halves.
RELEASE_STUCK_CELLS := derivative/edm_sram_1p_halves_stuck_cell.sv

build/sim/bist_models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v: $(SRAM_DIR)/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v derivative/bench.mk
	mkdir -p $(dir $@)
	sed -e 's/SRAM_1P_behavioral_bm_bist #(/edm_sram_1p_halves_stuck_cell #(/' $< > $@
	test $$(grep -c 'edm_sram_1p_halves_stuck_cell #(' $@) -eq 2

# BIST HALVES SWAPPED
# The low and high fail flags of u_meas_b0 trade their loads in the netlist
# under test, so that a stuck cell in the low half raises the high flag. The
# flags' own output pins keep their nets. SIM_NETLIST gets sim/sim.mk's
# default here, because this file is read first, and SIM_BUILD is only used
# in the recipe for the same reason.
SIM_NETLIST ?= $(BUILD_DIR)/place/placed.v
BIST_HALVES_BAD = $(SIM_BUILD)/bist_halves_bad
BIST_FLAG_LO := u_core\.u_accum\.u_meas_b0\.bist_fail\[0\]
BIST_FLAG_HI := u_core\.u_accum\.u_meas_b0\.bist_fail\[1\]

bist-halves-bad: $(SIM_NETLIST) | bench-models
	mkdir -p $(BIST_HALVES_BAD)
	sed -e '/\.Q(\\$(BIST_FLAG_LO) )/b' -e '/\.Q(\\$(BIST_FLAG_HI) )/b' \
	  -e 's/\\$(BIST_FLAG_LO) /\\swapped_flag /g' \
	  -e 's/\\$(BIST_FLAG_HI) /\\$(subst \,,$(BIST_FLAG_LO)) /g' \
	  -e 's/\\swapped_flag /\\$(subst \,,$(BIST_FLAG_HI)) /g' $(SIM_NETLIST) > $(BIST_HALVES_BAD)/netlist.v
	diff $(SIM_NETLIST) $(BIST_HALVES_BAD)/netlist.v | grep '^>' | grep -v '^> *wire ' > $(BIST_HALVES_BAD)/loads.txt || true
	cat $(BIST_HALVES_BAD)/loads.txt
	grep -q '$(BIST_FLAG_LO) ' $(BIST_HALVES_BAD)/loads.txt
	grep -q '$(BIST_FLAG_HI) ' $(BIST_HALVES_BAD)/loads.txt
	@$(call simulate,bist_tb,$(STUCK_MODELS) $(BIST_HALVES_BAD)/netlist.v sim/bist_tb.sv,+stuck_macro=u_meas_b0_lo +expect_flag=0,$(BIST_HALVES_BAD)/stuck_u_meas_b0_lo.log); \
	  grep -E 'BIST done|expected|stuck cell' $(BIST_HALVES_BAD)/stuck_u_meas_b0_lo.log; \
	  if grep -qx 'BIST FAIL' $(BIST_HALVES_BAD)/stuck_u_meas_b0_lo.log; then echo "The BIST check refused the swapped half flags, as it must."; \
	  else echo "The BIST check did not refuse the swapped half flags."; exit 1; fi
