# RELEASE 1.4 STAGES
.PHONY: power-start

spare-check spare-check-bad: $(BUILD_DIR)/place/spare_cells.tsv $(BUILD_DIR)/place/scan_chains.tsv

# START FIGURE
# Release 1.2's final layout in release 1.4's power window, by the sign-off's
# power and IR checks.
power-start:
	$(MAKE) --no-print-directory RELEASE=1.2 final
	signoff run $(SIGNOFF_CONFIG) --only power,ir -D layout=build/release_1.2 -j 8 --out $(BUILD_DIR)/signoff/start_1_2
