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

![Placed chip](runs/placed.png)

The specification is [doc/plan.rst](doc/plan.rst), with the pins and
registers in [doc/interface.rst](doc/interface.rst), the board and host notes
in [doc/integration.rst](doc/integration.rst) and the review result in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL, the testbench and the flow through
global placement are complete; clock trees, routing, GDS and the whole
sign-off are open (see below). Figures are from commit STATUS_COMMIT unless a
row says otherwise.

| target (specification) | measured | source |
|---|---|---|
| about 32,000 cells, `LANES` 7 to 12 nearest to it | 31,876 logic cells at `LANES` = 9 (buffers and ties aside) | first synthesis, runs/lanes.rst |
| 100 MHz, slow corner, placed, func WNS no worse than -0.5 ns | setup WNS +0.40 ns, TNS 0 | `make place`, build/place/timing.txt |
| report latency at most 10,240 cycles, the same for every frame | 10,240 in every report of every bench run | sign-off bench check |
| fit time within 8,192 cycles | 6,240 cycles (`FIGURE fit_cycles`) | sign-off bench check, workload run |
| 52% starting utilization | 52.0% | `make check-floorplan` |
| eight chains balanced within 5%, no group over 30% | 8 chains of 890 flops each; groups 23.9, 24.8, 27.7, 23.6% | `make check-floorplan` |
| placed netlist equal to the RTL | proved (functional mode, scan held off) | `make eqcheck` |
| core clock insertion at most 3.5 ns | not measured yet (no clock tree) | open |
| hold in func and shift at both corners, hold buffers under 8% | not measured yet | open |
| static IR drop at most 2% per rail | not measured yet | open |
| DRC and LVS clean, seal ring and fill | not run yet | open |

### Closed
- Specification, interface, integration notes and review table.
- RTL of every unit at full size, with unit testbenches.
- Reference model and top-level testbench: ten runs pass the sign-off bench
  check in 21 s.
- Constraints for the four modes, with the early sign-off passing (lock, sdc,
  constrained, exceptions).
- Synthesis, floorplan, pad ring, macro strips, power grid, scan insertion and
  stitching, global placement.

### Open
- Clock trees, routing, GDS with seal ring and fill, the ECO stage and the
  whole sign-off in every mode.
- Coverage is not judged yet; mutants run in CI and their result is in
  signoff/pending.
- The project's own scripts on the final netlist (scan flush, start-up,
  BIST, shift IR drop, insertion, hold-buffer area).

## Running

The test command is

    make ci

It runs the sign-off command's groups lock, design, bench and mutants, the
flow through global placement from a clean build, the equivalence check of
the placed netlist against the RTL, the early sign-off on the placed design,
and the floorplan and scan check (with a bad floorplan that it must refuse).
It takes about five minutes plus the mutants on 15 cores.

Other targets: `make synth`, `make floorplan`, `make place`, `make picture`,
`make eqcheck`, `make early`, `make check-floorplan`, `make bench`.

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
