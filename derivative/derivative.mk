# RELEASE 1.5 STAGES
spare-check spare-check-bad: $(BUILD_DIR)/place/spare_cells.tsv $(BUILD_DIR)/place/scan_chains.tsv
