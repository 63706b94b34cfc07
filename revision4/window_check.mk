# WINDOW BOUNDS OF THE PEAK SEARCH
# The peak search alone on the reported cases and 300 random frames, with
# echoes near both ends, plateaus, undershoots and negative baselines. Its
# list and window bounds must equal those that tests/peak/window_rule.py
# works out from the specification. The bad case runs the same frames on
# revision 0x03's peak search, which must be refused.
.PHONY: window-check window-check-bad

WINDOW_CHECK := $(BUILD_DIR)/window_check
window_check_files = $(KIT_MODELS) $(1)/rtl/edm_clock_gate.sv $(1)/rtl/edm_frac_div.sv $(1)/rtl/edm_peak.sv \
  tests/peak/peak_window_tb.sv

$(WINDOW_CHECK)/frames.txt: tests/peak/window_rule.py
	mkdir -p $(WINDOW_CHECK)
	python3 tests/peak/window_rule.py frames --frames $@

# $(call window_run,SOURCE,NAME)
define window_run
	$(call simulate,peak_window_tb,$(call window_check_files,$(1)),+frames=$(WINDOW_CHECK)/frames.txt +results=$(WINDOW_CHECK)/$(2).txt,$(WINDOW_CHECK)/$(2).log) \
	  || { tail -20 $(WINDOW_CHECK)/$(2).log; exit 1; }
	grep -qx 'PEAK WINDOW RUN DONE' $(WINDOW_CHECK)/$(2).log
endef

window-check: $(WINDOW_CHECK)/frames.txt $(RELEASE_SOURCE)/applied.txt
	$(call window_run,$(RELEASE_SOURCE),release)
	python3 tests/peak/window_rule.py check --frames $< --results $(WINDOW_CHECK)/release.txt

window-check-bad: $(WINDOW_CHECK)/frames.txt $(BUILD_DIR)/revision_0x04_before/source/applied.txt
	$(call window_run,$(BUILD_DIR)/revision_0x04_before/source,before)
	@if python3 tests/peak/window_rule.py check --frames $< --results $(WINDOW_CHECK)/before.txt \
	  > $(WINDOW_CHECK)/before_check.txt; then tail -1 $(WINDOW_CHECK)/before_check.txt; \
	  echo "The window check passed revision 0x03's peak search."; exit 1; \
	else tail -1 $(WINDOW_CHECK)/before_check.txt; echo "The window check refused revision 0x03's peak search, as it must."; fi
