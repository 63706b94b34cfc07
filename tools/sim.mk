# SIMULATION
# Poppy compiles and runs in one call, in four states with every register
# and memory unknown at the start, and exits 1 on $error. The kit's cell
# models run without their specify blocks, and its SRAM models need
# FUNCTIONAL for the model without timing checks.
POPPY := poppy
SIM_THREADS := 3

# A single shell command, so that a check can also be run where it must fail.
# $(call simulate,TOP,FILES,PLUSARGS,LOG)
simulate = $(POPPY) sim --top $(1) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 \
  -nospecify -DFUNCTIONAL $(2) $(3) > $(4) 2>&1

# TIMED SIMULATION
# The SDF is annotated below the testbench's dut, and the kit's cell models
# keep their specify blocks. The macro models (FUNCTIONAL) have none, and
# poppy times them at their pins from the SDF instead: clock to output and
# the checks at the pins, nothing inside the macro. Slow runs take the SDF's
# max values and fast runs its min values. Timing checks are written to a
# report and leave the registers as they are.
SDF_VALUE_slow := max
SDF_VALUE_fast := min

# laypnr leaves out of its timing the arcs that no check uses, those from the
# asynchronous resets among them, and writes them to the SDF as zero unless
# told to work them out.
export SDF_WRITE_ARGS := -compute_unused_arcs

# $(call simulate_timed,TOP,FILES,PLUSARGS,LOG,SDF,CORNER,VIOLATIONS)
simulate_timed = $(POPPY) sim --top $(1) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 \
  -DFUNCTIONAL -sdf_mtm $(SDF_VALUE_$(6)) -sdf $(1).dut=$(5) -tchk_report $(7) $(2) $(3) > $(4) 2>&1

# poppy prints one [sdf] line with its counts. Every cell, arc and check must
# be annotated and every macro matched. Wires may be left over only where
# they end at bond pads or antenna diodes (the router's and the spare
# clusters'), which the netlist leaves out.
# $(call check_sdf_annotation,LOG,SDF)
define check_sdf_annotation
	awk -v absent=$$(grep -Ec '^ *\(INTERCONNECT .*(IO_BOND_|ANTENNA_|spare_c[0-9]+_diode_)' $(2)) \
	  -v macros=$$(grep -c '(CELLTYPE "RM_' $(2)) ' \
	  function numbers(text, pattern, found) { \
	    if (!match(text, pattern)) { print "no \"" pattern "\" in the annotation line"; bad = 1; return "" } \
	    found = substr(text, RSTART, RLENGTH); gsub(/[^0-9]+/, " ", found); return found } \
	  /^\[sdf\] / { lines++; \
	    split(numbers($$0, "cells [0-9]+/[0-9]+ matched [(][0-9]+ not found, [0-9]+ CELLTYPE mismatch[)]"), cell, " "); \
	    split(numbers($$0, "IOPATH [0-9]+ [(][0-9]+ applied[)]"), arc, " "); \
	    split(numbers($$0, "[(][0-9]+ applied, [0-9]+ unresolved[)]"), wire, " "); \
	    split(numbers($$0, "TIMINGCHECK [0-9]+ [(][0-9]+ applied[)]"), check, " "); \
	    split(numbers($$0, "parse errors [0-9]+"), parse, " "); \
	    split(numbers($$0, "macro shells: [0-9]+/[0-9]+ matched"), macro, " "); \
	    printf "SDF cells %d of %d (%d not found, %d of another type), arcs %d of %d, checks %d of %d, ", \
	      cell[1], cell[2], cell[3], cell[4], arc[2], arc[1], check[2], check[1]; \
	    printf "wires %d with %d unresolved (%d to cells without a model), macros %d of %d\n", \
	      wire[1], wire[2], absent, macro[1], macros; \
	    if (cell[1] != cell[2] || cell[3] != 0 || cell[4] != 0 || arc[1] != arc[2] || check[1] != check[2] || \
	        wire[2] != absent || parse[1] != 0 || macro[1] != macro[2] || macro[2] != macros) bad = 1 } \
	  END { if (lines != 1) { print lines + 0, "annotation lines"; bad = 1 } exit bad }' $(1)
endef

# The report lists one violation a row, with its time in ps first. Those
# before FROM_NS are left out.
# $(call check_timing_violations,LOG,REPORT,FROM_NS)
define check_timing_violations
	{ grep -q '^\[tchk\] timing checks (report-only, unit 1ps)' $(1) || { echo "no timing summary in $(1)"; false; }; } \
	  && awk -v from=$(3) 'NR == 1 { header = ($$1 == "t"); next } \
	    $$1 >= from * 1000 { count++; if (count <= 10) print } \
	    END { if (!header) { print "no timing check report"; exit 1 } \
	      print count + 0, "timing violations from", from, "ns on"; exit (count > 0) }' $(2)
endef

# TRACES
# Unpacked arrays go into a trace only with this run option.
SIM_TRACE_ARRAYS := +vcd_arrays

# PORT TRACE
# The testbench of release 1.4 under its port recorder, built once for all
# runs. The kit's pad models need the simulator's own front end.
# $(call port_trace_build,OBJ_DIR,FILES,LOG)
port_trace_build = $(POPPY) verilate --binary --timing --timescale 1ns/1ps --threads 1 -j $(PORT_TRACE_JOBS) \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
  --top-module port_trace_top --Mdir $(1) -o port_trace $(2) > $(3) 2>&1
