# Bhiwandi-EDM

Bhiwandi-EDM is the multi-target range discriminator of a robotic total
station, in IHP SG13G2 at 100 MHz. It sits between the instrument's
dual-channel 12-bit, 100 MSPS ADC and its host processor. It sums the echo
windows of up to 4,096 laser shots into ping-pong SRAM buffers, keeps a
frame's eight strongest echoes, fits each against prism, foil and background
templates on nine correlator lanes, tracks up to 16 targets and sends a
118-word report a fixed 10,240 cycles after the frame's last sample. A
daisy-chained register ring configures it, and a memory BIST tests its nine
SRAMs. The chip is one flat level, `edm_chip`, with a 76-pad ring.

![Routed chip](runs/edm_chip.png)

The specification is [doc/plan.rst](doc/plan.rst), with the pins and
registers in [doc/interface.rst](doc/interface.rst), the board and host notes
in [doc/integration.rst](doc/integration.rst) and the review result in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL, the testbench and the flow through
global placement are complete and checked in CI. The flow also builds the
clock trees, routes, runs an ECO stage and streams a GDS with seal ring and
fill; sign-off's timing and layout groups have run on that routed chip, and
the whole sign-off in every mode has not yet run in one piece (see below).
Figures come from commit 944d283 and the runs named in the table (records in
runs/).

| target (specification) | measured | source |
|---|---|---|
| about 32,000 cells, `LANES` 7 to 12 nearest to it | 31,876 logic cells at `LANES` = 9 (buffers and ties aside) | first synthesis, runs/lanes.rst |
| 100 MHz, slow corner, placed, func WNS no worse than -0.5 ns | setup WNS +0.40 ns, TNS 0 | `make place`, build/place/timing.txt |
| report latency at most 10,240 cycles, the same for every frame | 10,240 in every report of every bench run | sign-off bench check |
| fit time within 8,192 cycles | 6,240 cycles at 9 lanes, 7,800 at 7 lanes | sign-off bench check (workload run), `make lanes7` |
| 52% starting utilization | 52.0% | `make check-floorplan` |
| eight chains balanced within 5%, no group over 30% | 8 chains of 890 flops each; groups 23.9, 24.8, 27.7, 23.6% | `make check-floorplan` |
| placed netlist equal to the RTL | proved (functional mode, scan held off) | `make eqcheck` |
| coverage 90% of lines and branches | 99.1% of lines, 98.1% of branches | sign-off coverage check |
| mutants: 85% of 30 over all modules, 70% of 20 in control | 83.3% (25 of 30), control bar met | sign-off mutant check, open in signoff/pending |
| scan flush through every chain, no unknown control output after reset, BIST of all nine macros | pass on the placed netlist | `make sim-checks` |
| setup and hold in every mode at the slow and fast corners, extracted, 5% OCV | setup +1.35 ns, hold +0.05 ns, all modes and corners | sign-off slack, electrical, clocks on route-4 (runs/signoff.rst) |
| core clock insertion at most 3.5 ns | 2.41 ns | route-4 (runs/cts.rst) |
| macros clocked 0.5 to 0.8 ns before their registers | 0.58 to 0.74 ns | route-4 (runs/cts.rst) |
| hold buffers under 8% of cell area | 1.33% | route-4 (runs/cts.rst) |
| routing with no overflow and no router markers | 0 and 0 | route-4 (runs/route.rst) |
| placement, grid, antenna, macros | pass | sign-off layout group on route-3 |
| routing check | fails: each pad port has two pins on TopMetal2, above the top signal layer | sign-off layout group on route-3, open |
| DRC clean, seal ring and fill | 16 metal density windows over the routed channel fail (M1 to M5 filler coverage, worst Metal2 at 17.3%) | sign-off drc on route-4, open |
| static IR drop at most 2% per rail, power | not judged: the workload ran on a netlist older than the FIT_CYCLES fix | open |
| LVS | not run yet | open |

### Closed
- Specification, interface, integration notes and review table.
- RTL of every unit at full size, with unit testbenches.
- Reference model and top-level testbench: ten runs pass the sign-off bench
  check in 25 s, with 99.1% line and 98.1% branch coverage.
- Every case of the second review has a directed check (see the review
  table); the class rule now keeps a weak echo at its own bin.
- Own simulations on the placed netlist: scan flush of all eight chains,
  four-state start-up, BIST of all nine macros with a planted fault for each,
  and the 7-lane workload.
- Constraints for the four modes, with the early sign-off passing (lock, sdc,
  constrained, exceptions).
- Synthesis, floorplan, pad ring, macro strips, power grid, scan insertion and
  stitching, global placement.
- Clock trees with the SRAMs clocked ahead of their registers, global and
  detailed routing, the ECO stage, GDS with seal ring and fill, hand-off
  views (`make handoff`); timing closed at sign-off on the routed chip.

### Open
- The whole sign-off in every mode in one run, and RTL freeze after it.
- Pad ports: one pin each on a layer the limits allow (routing check).
- Metal density in the routed channel (16 DRC windows on Metal1 to Metal5).
- Power and IR drop on the current netlist, LVS, gate-level simulation,
  equivalence and crossings of the final netlist.
- The mutant bar over all modules: 25 of 30 caught against 26 needed. The
  survivors act in scan shift, in the BIST read and compare path with
  fault-free memories, or in registers that the clock running through every
  reset clears; signoff/pending lists it.
- The project's own scripts on the final netlist (the scan, start-up and
  BIST simulations run on the placed netlist today), and the shift-mode IR
  drop, insertion delay and hold-buffer area scripts.

## Running

The test command is

    make ci

It runs the sign-off command's groups lock, design, bench, coverage and
mutants, the flow through global placement from a clean build, the
equivalence check of the placed netlist against the RTL, the early sign-off on
the placed design, the floorplan and scan check, and the project's own
simulations on the placed netlist. Each own check is also run on a bad case
that it must refuse.
It took 7.3 minutes on a clean clone of commit 944d283 on this machine (15
cores).

Other targets: `make synth`, `make floorplan`, `make place`, `make picture`,
`make eqcheck`, `make early`, `make check-floorplan`, `make bench`, and after
placement `make cts`, `make grt`, `make route`, `make eco`, `make final`,
`make gds` and `make handoff`. The routed stages take about ten minutes, most
of it the fill of the GDS.

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD, Verilator and Python 3. The synthesis, layout, simulation and
equivalence tools and the step each one runs are listed in
[tools/README.rst](tools/README.rst). `build/` holds every result; it is not
committed, and `make` rebuilds it from the committed files.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | reference model, top-level testbench, pad cell models for simulation |
| tests/ | unit testbenches, and test inputs the project writes (tests/cases/) |
| constraints/ | one SDC per mode (func, shift, capture, bist) |
| flow/ | flow settings and the floorplan, pad ring, grid, scan and report scripts |
| tools/ | everything that names a particular tool |
| scripts/ | the floorplan and scan check |
| signoff/ | sign-off configuration, the specification's limits, open items |
| doc/ | specification and notes |
| runs/ | run table and records |
