# TOOLS
# Synthesis is gatesyn, place and route laypnr (which runs the stock flow
# scripts and the flow's own hooks), equivalence eqcheck.
GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
EQCHECK := eqcheck

# Thread counts are pinned so that runs repeat.
TOOL_THREADS := 6

# SYNTHESIS
# $(call run_synthesis,OUT_DIR)
define run_synthesis
	mkdir -p $(1)
	SYNTH_THREADS=$(TOOL_THREADS) SYNTH_TOP=$(DESIGN_TOP) SYNTH_OUT=$(1) \
	SYNTH_SOURCES="$(DESIGN_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(SYNTH_LIB_FILES)" SYNTH_LEFS="$(SYNTH_LEF_FILES)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" \
	$(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { grep -E '^(ERROR|Warning)' $(1)/synth.log | head -20; exit 1; }
	grep -E 'FLOW-040|SDC-00' $(1)/synth.log || true
endef

# LAYOUT
# The stock flow's stages run on laypnr with the flow's configuration.
# A release may read the configuration through a file of its own.
LAYOUT_CONFIG ?= flow/config.mk
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(BUILD_DIR)/orfs \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOOL_THREADS)

LAYOUT_RESULTS := $(BUILD_DIR)/orfs/results/ihp-sg13g2/edm_chip/base
LAYOUT_LOGS := $(BUILD_DIR)/orfs/logs/ihp-sg13g2/edm_chip/base
LAYOUT_REPORTS := $(BUILD_DIR)/orfs/reports/ihp-sg13g2/edm_chip/base

# CLOCK TREE
# The tree builder turns a latency asked of a clock pin into skew
# (-latency_as_skew), which clocks the macros ahead of their registers.
# Leaves drive eight pins at most, the kit's fanout limit.
export CTS_ARGS := -sink_clustering_size 8 -latency_as_skew

# Releases 1.4 to 1.7 let the leaves aim at 0.2 ns of slew at the slow corner in
# place of the libraries' pace (84 ps), which left 1,412 tree cells for
# 1,675 and 106 ps at the typical corner against the 150 ps limit.
ifneq ($(filter $(RELEASE),1.4 1.5 1.6 1.7),)
export CTS_ARGS := -sink_clustering_size 8 -latency_as_skew -max_slew 0.2
endif

# GLOBAL ROUTE
# The router reports overflow after each global route (GRT-9010); the last
# report holds. No report means no overflow, and a later route that stored
# no congestion markers (GRT-1279) ended without overflow.
# $(call global_route_overflow,LOG) prints "overflow N".
define global_route_overflow
	awk '/GRT-9010/ && match($$0, /by [0-9]+ tracks/) { tracks = substr($$0, RSTART + 3, RLENGTH - 10) } \
	  /GRT-1279/ { tracks = 0 } \
	  END { print "overflow", tracks + 0 }' $(1)
endef

# DETAILED ROUTE
# Detailed routing is the longest step and gets the most threads.
ROUTE_THREADS := 8

# $(call detailed_route_markers,REPORT) prints "drc_markers N" from the
# router's marker report.
define detailed_route_markers
	echo "drc_markers $$(grep -c '^violation type' $(1) 2>/dev/null || true)"
endef

# EXTRACTION
# The extractor refuses a layout with opens, and counts the nets between
# pads and bond pads as open because they have only abutting pins. For
# timing it is told to warn (-for_timing), and for the hand-off SPEF to keep
# its result (-allow_connection_faults).
export EXTRACT_ARGS := -for_timing
export SPEF_EXTRACT_ARGS := -allow_connection_faults

# A script of plain OpenROAD commands, run by the layout tool.
# $(call run_layout_script,SCRIPT,LOG)
define run_layout_script
	$(LAYPNR) -exit -no_splash -threads $(TOOL_THREADS) $(1) > $(2) 2>&1 \
	  || { tail -20 $(2); exit 1; }
endef

# A constraint that names nothing is only a warning when the layout reads the
# constraints, so the log of that step is searched for it.
# $(call check_constraint_names,LOG)
define check_constraint_names
	! grep -E 'STA-[0-9]+\].*(not found|does nothing)' $(1)
endef

# EQUIVALENCE
# The reference is the RTL as gatesyn reads it, the candidate the last netlist
# of the layout. The check refuses links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below. It takes pad
# cells with pad attributes for boxes, which would stop the mode constants at
# the pads, so both sides get plain models of the pads in their place.
# $(call run_equivalence,NETLIST,WORK_DIR)
define run_equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	cp $(1) $(2)/in/net.v
	printf '%s\n' \
	  'module sg13g2_IOPadIn (input pad, output p2c, inout iovdd, iovss, vdd, vss); assign p2c = pad; endmodule' \
	  'module sg13g2_IOPadOut30mA (input c2p, output pad, inout iovdd, iovss, vdd, vss); assign pad = c2p; endmodule' \
	  $(foreach cell,Vdd Vss IOVdd IOVss,'module sg13g2_IOPad$(cell) (inout iovdd, iovss, vdd, vss); endmodule') \
	  > $(2)/in/pads.v
	$(GATESYN) ref --top $(DESIGN_TOP) $(foreach lib,$(SYNTH_LIB_FILES),--lib $(lib)) \
	  --threads $(TOOL_THREADS) -o $(2)/in/ref.v --findings $(2)/in/ref.findings \
	  $(DESIGN_FILES) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes', 'in/pads.v']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes', 'in/pads.v']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIB_FILES),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [adc_clk, ring_clk, scan_clk]"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['$(realpath $(BUILD_DIR)/synth/stages)']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: report.json"; \
	} > $(2)/job.yaml
	cd $(2) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.log; exit $$status
endef

space := $(subst ,, )
comma := ,

# The same, for a bad case that must stop: the status is the caller's.
# $(call try_layout_script,SCRIPT,LOG)
define try_layout_script
	$(LAYPNR) -exit -no_splash -threads $(TOOL_THREADS) $(1) > $(2) 2>&1
endef
