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

**Core ring.** The core ring's two 10 um lines stand 5 um apart on both
ring layers in every release, which keeps the kit's recommended rule TM2.bR
(5 um beside a TopMetal2 line over 5 um wide, over a run of more than
50 um). The sign-off's DRC runs the kit's main deck, which leaves the
recommended rules out, so every sign-off configuration also runs the
project's deck for TM2.bR (signoff/rules/topmetal2_wide.drc), and its drawn
bad case runs in CI. Each release's whole sign-off on its layout is
`make RELEASE=... signoff SIGNOFF_ARGS=--record` on a clean clone with the
locked files beside it, unless the row says otherwise:

| release | layout | whole sign-off | setup (ns) | hold, fast (ns) | power (mW) | TM2.bR markers |
|---|---|---|---|---|---|---|
| 1.0 | ring-1.0 | SIGNOFF PASS, signoff-24, commit 4ca8708 | +1.370 | +0.130 | 50.30 (peak window) | 0 |
| 1.1 | ring-1.1 | SIGNOFF PASS, signoff-30, commit 4ca8708 (`signoff run` alone, on the build whose own checks passed in signoff-28) | +1.442 | +0.162 | 50.67 (peak window) | 0 |
| 1.2 | ring-1.2 (revision 0x02's patch on ring-1.1) | SIGNOFF PASS, signoff-33, in the working tree at commit fe8dee6 (documents aside) | +1.442 | +0.162 | 50.67 (peak window) | 0 |
| 1.3 | ring-1.3b (8 ns) | SIGNOFF PASS, signoff-35, commit f01bb52 | +0.026 | +0.120 | 62.75 (peak window) | 0 |
| 1.4 | ring-1.4 | SIGNOFF PASS, signoff-32, commit fe8dee6 | +0.677 | +0.155 | 54.39 (second shot; goal 55.04) | 0 |
| 1.5 | ring-1.5 | SIGNOFF PASS, signoff-26, commit 4ca8708; counted SRAM energy 59.98 against 63.50 mW | +0.853 | +0.154 | 54.93 (second shot; goal 55.04) | 0 |
| 1.6 | ring-1.6 | SIGNOFF PASS, signoff-27, commit 4ca8708 | +0.627 | +0.152 | 54.39 (second shot) | 0 |
| 1.7 | ring-1.7b | SIGNOFF PASS, signoff-29, commit 3e73ae0 | +0.645 | +0.157 | 53.80 (second shot) | 0 |

The release runs (`make RELEASE=... signoff-release`) were not run on these
layouts. The release paragraphs below describe each release and its first
sign-off, on a layout that these supersede. The record of the ring is
runs/core_ring.rst, and the run table is runs/runs.rst.

**Release 1.0** is commit 9aa1c6b, layout route-8. `make signoff
SIGNOFF_ARGS=--record` on a clean clone of that commit built the layout to
GDS with seal ring and fill and the hand-off views, ran the project's own
checks and simulations on them, and ran the whole sign-off in all four modes
at every corner: **SIGNOFF PASS** (signoff-3), with every own check passing
and every bad case refused. The release run `signoff run
signoff/edm_chip.toml --release` on the same build passed as well
(release-1). No item is open in signoff/pending. Records are in
runs/signoff.rst, runs/hold.rst and runs/ir.rst.

**Release 1.1** is the base-layer revision of 1.0 that a tape-out would
take: the same RTL, outline, pads and limits, with 42 clusters of spare
cells (798 cells, 1.3% of the cell area) for metal-only fixes, an ECO that
judges hold on parasitics extracted as the sign-off extracts them, and the
kit's stricter antenna rules checked on the GDS. It is layout route-9,
built with `make RELEASE=1.1 ...` in `build/release_1.1` beside 1.0, with
its own sign-off configuration (signoff/edm_chip_1_1.toml) that freezes the
ports, pins, pin order and outline to 1.0's final layout. `make RELEASE=1.1
signoff SIGNOFF_ARGS=--record` on a clean clone of commit 95814d7 gave
**SIGNOFF PASS** (signoff-5), and the release run on the same build passed
as well (release-2). Every own check of that run passed and every bad case
was refused, except that the stricter antenna check, which the run starts
beside the rest, did not start: two makes refreshed the same stage stamp at
once. It was run by itself on the same build and passed, and the recipe was
mended. `make RELEASE=1.1 signoff` with the mended recipe, on the same build
at commit 283645b, then exited cleanly with SIGNOFF PASS, 31 passed, the
record check included, and every own check and bad case (signoff-6,
runs/signoff.rst).

**Release 1.2** is revision 0x02, the first change after tape-out, made as
a metal-only patch of release 1.1's layout with its spare cells.
`TRIG_IGNORED` now counts only the triggers ignored while `CTRL.enable` is
1, and `ID` reads revision 0x02 (0xED0A0209). rtl/ and tb/ stay as
released: the RTL, model and testbench changes are patches in eco/ that make
applies to a copy, and the layout change is a patch file of 14 pin moves on
4 spares, routed on Metal1 to Metal3 only. It is built with `make
RELEASE=1.2 ...` in `build/release_1.2` from release 1.1's final layout,
whose checksums are now recorded, and its configuration
(signoff/edm_chip_1_2.toml) holds the base layers, pins, outline and every
layer from Via3 up to release 1.1's DEF. Only the Metal1, Via1, Metal2,
Via2 and Metal3 masks change. `make RELEASE=1.2 signoff SIGNOFF_ARGS=--record`
on a clean clone of commit fbbf343 gave **SIGNOFF PASS** (signoff-9) in
one invocation that exited with 0, with every own check passing and every
bad case refused, the stricter antenna check beside it included; the
release run on the same build passed as well, 31 passed with the record
check (release-3).

**Release 1.3** is the 125 MHz speed grade of revision 0x02: the same
function cycle for cycle, pads, outline, macros and limits, laid out afresh
with `adc_clk` and `host_clk` at 8.0 ns. It is built with `make RELEASE=1.3
...` in `build/release_1.3`, with its own configuration
(signoff/edm_chip_1_3.toml) and design file (grade/design.json). `make
RELEASE=1.3 signoff SIGNOFF_ARGS=--record` on a clean clone of commit
7455877 gave **SIGNOFF PASS** (signoff-11) in one invocation that exited
with 0, every own check passing and every bad case refused, and the release
run on the same build passed, 31 passed with the lock and record checks
(release-4). Setup is met by +0.052 ns and fast hold by +0.104 ns, so the
layout runs to 125.8 MHz. That run's mutant draw kept two control mutants
that the bench catches at 10 ns, within the bar; release 1.3's own bench
patch adds a run that catches both (commit 98f62b5). On a clean clone of
that commit the same layout gave **SIGNOFF PASS** again, 30 passed with the
lock check and 17 of 20 control mutants (signoff-12), and the release run
on the same build passed, 31 passed (release-5).

**Release 1.4** is the low-power layout of revision 0x02 at 100 MHz, for
battery-powered instruments: the same function cycle for cycle, pads,
outline, macros and limits, laid out afresh. It is built with `make
RELEASE=1.4 ...` in `build/release_1.4`, with its own configuration
(signoff/edm_chip_1_4.toml) and design file (lowpower/design.json). It is
judged in frame 2's second shot of the workload, where both channels read,
add and write every bin while a fit runs. There it draws 54.73 mW against
release 1.2's 57.59 mW, under its goal of 55.04 mW. `make RELEASE=1.4 signoff
SIGNOFF_ARGS=--record` on a clean clone of commit 7747780, with the locked
files beside it, gave **SIGNOFF PASS** (signoff-15) in one invocation that
exited with 0, every own check passing and every bad case refused, 30
passed with the lock check. The release run on the same build passed, 31 passed with the lock and record checks (release-6). `make RELEASE=1.3 signoff` passed
again with the lock, which now holds release 1.3's bench patch
(signoff-13), and releases 1.0 to 1.3 rebuilt at commit fa467d2 equal to
their records (1.3's GDS by its content digest). `make RELEASE=1.4 signoff`
passed again with the lock that now holds 1.4's bench patch (signoff-16, a
clean clone of commit 043ac00, exit 0), and 1.4's final DEF, netlist and GDS
digest from two clean builds are now its record.

**Release 1.6** is revision 0x03 at 100 MHz, laid out afresh with release
1.4's flow settings on release 1.0's outline and pins. It mends three faults
of the earlier revisions: a memory BIST run from the pin met the units'
live accesses to the SRAMs, a weak echo beside a stronger one was fitted at
the stronger one and classed background, and a buffer read in the first
cycles after capture went idle missed the shot's last sample. `ID` reads
0xED0A0309. It is built with `make RELEASE=1.6 ...` in `build/release_1.6`,
with its own configuration (signoff/edm_chip_1_6.toml) and design file
(revision3/design.json). `make RELEASE=1.6 signoff
SIGNOFF_ARGS=--record` on a clean clone of commit 3f6a201, with the locked
files beside it, gave **SIGNOFF PASS** (signoff-19), 30 passed, in one
invocation that exited with 0, every own check passing and every bad case
refused.
The release run `signoff run signoff/edm_chip_1_6.toml --release` on the
same build passed as well, 31 passed with the lock and record checks
(release-7). Release 1.6 keeps revision 0x03's own-echo mask, which looks
only at the nearest maximum on each side; release 1.7 mends it.

**Release 1.7** is revision 0x04 at 100 MHz, laid out afresh with release
1.6's flow settings on release 1.0's outline and pins. It mends the
own-echo mask of revision 0x03: a weak echo is now fitted on its own echo
whenever any bin of its window exceeds its peak in magnitude, whatever lies
between them, so weaker maxima between, a stronger echo at the frame's ends
or just beyond 47 bins, and an undershoot no longer move it. The fits start
at *F* + 1,536 (report word 3), and `ID` reads 0xED0A0409. It is built with
`make RELEASE=1.7 ...` in `build/release_1.7`, with its own configuration
(signoff/edm_chip_1_7.toml) and design file (revision4/design.json).
`make RELEASE=1.7 signoff SIGNOFF_ARGS=--record` on a clean clone of commit
df77252, with the locked files beside it, gave **SIGNOFF PASS**
(signoff-21), 30 passed, in one invocation that exited with 0, every own
check passing and every bad case refused. The release run `signoff run
signoff/edm_chip_1_7.toml --release` on the same build passed as well, 31
passed with the lock and record checks (release-8). Its control mutants
left one survivor of a new kind (mutant 92), which the bench of commit
825a2c8 catches with an edge-lag case; the sign-off's function groups on
that commit passed with 17 of 20 control mutants caught (runs/signoff.rst).

**Release 1.5** is the single-port derivative, a cheaper part for the same
board: release 1.7's function (revision 0x04), pins, pad order, clocks and
limits, with each measurement buffer in one single-port 1024x64 SRAM (seven
SRAMs instead of nine) and a die of 2,379 x 2,640 um, 19.7% smaller. It is
built with `make RELEASE=1.5 ...` in `build/release_1.5`, with its own
configuration (signoff/edm_chip_1_5.toml) and design file
(derivative/design.json). `make RELEASE=1.5 signoff SIGNOFF_ARGS=--record`
on a clean clone of commit 90e52fc, with the locked files beside it, gave
**SIGNOFF PASS** (signoff-23), 30 passed, in one invocation that exited
with 0, every own check passing and every bad case refused. Its power goal
of 55.04 mW in the second shot, open on the earlier layouts, is met at
54.94 mW, so signoff/pending is empty. The sign-off's power check still
weights each state of an SRAM clock pin by the product of its enables'
separate duties and under-counts every release's SRAMs; the own check that
counts the SRAM energy edge by edge (`make RELEASE=1.5 macro-power-goal`)
passes as well, at 60.00 mW against 63.50 mW. The release run `signoff
run signoff/edm_chip_1_5.toml --release` on the same build, with
signoff/pending as at commit 6c11415, passed as well, 31 passed with the
lock and record checks (release-9). The layouts of
revisions 0x02 and 0x03 (sp-2, sp-3) and sp-5, whose clock slew failed,
are superseded. Revision 0x04 changes no layout input of releases 1.0 to
1.4 and 1.6: release 1.7 reads the flow's configuration through a file of
its own (revision4/config.mk), and release 1.5's tree hook and its stamp
variable are its own. At commit 6c11415 the final layouts of releases 1.0
and 1.6 stayed up to date by content and equal to their records.

**RTL freeze** is declared at commit 421a906, and the outline is frozen with
it: the die of 2,961 x 2,640 um meets the limits' die area goal of
7,817,040 um2, and the outline script refuses a die that would exceed it.
`make signoff` still builds and signs off release 1.0: on a clean clone of
commit e751c15 it gave SIGNOFF PASS again with every own check passing
(signoff-4), and 1.0's final DEF and routed netlist were equal by SHA-256
to those built at 9aa1c6b (runs/signoff.rst). Releases 1.1 and 1.2 go
beside it. With release 1.2 in place, `make signoff` gave SIGNOFF PASS
again at commit fbbf343 (signoff-7) and `make RELEASE=1.1 signoff` on a
clean clone of f9089f4 (signoff-8), each with the record check, every own
check and every bad case; 1.0's and 1.1's final DEF and routed netlist were
equal by SHA-256 to their records in every build (runs/signoff.rst).

Figures of release 1.0 come from commit 9aa1c6b: the layout route-8, the
whole sign-off signoff-3 and the release run release-1 that ran on it from a
clean clone.
The functional power and IR figures of all three releases were first taken
over the whole workload run (run averages). They were measured again in the
workload's peak window on the released layouts, at commit 59065e6
(runs/ir.rst): 50.3 mW (1.0) and 50.7 mW (1.1, 1.2), with at most 0.32%
drop, 0.40% at 1.25 times the peak. That window is frame 2's first shot,
where the accumulators only write their bins, so it is not the peak: in the
second shot, where they also read every bin, release 1.2 draws 57.6 mW with
a drop of 0.35% (0.43% at 1.25 times), measured at commit 34fe098 (run
record runs/power_1_4.rst, section Start figure). The released
configurations keep the first shot, and "peak window" below means it.

| target (specification) | measured | source |
|---|---|---|
| about 32,000 cells, `LANES` 7 to 12 nearest to it | 32,080 logic cells at `LANES` = 9, 7,139 registers | sign-off size check, signoff-3 |
| 100 MHz core, 20 MHz ring, 25 MHz scan shift | periods 10, 50 and 40 ns timed in every mode | sign-off sdc and slack, signoff-3 |
| setup and hold in every mode at the slow and fast corners, extracted, 5% OCV, uncertainty 300/50 ps | setup +1.396 ns (func and bist, slow); hold +0.390 ns slow, +0.131 ns fast, in func, shift, capture and bist | sign-off slack, signoff-3 |
| hold closed in shift and functional modes at both corners (project bar: +0.10 ns at the fast corner) | shift and func +0.390 / +0.131 ns (slow / fast) | sign-off slack, signoff-3; ten worst paths in runs/hold.rst |
| port budgets (ADC 4.5 ns, host 5.0 ns, ring 20 ns, 10 pF loads) | pass, port skew 0.10 ns | sign-off sdc, electrical, clocks, signoff-3 |
| core clock insertion at most 3.5 ns | 2.31 ns (2.11 ns at the port registers by sign-off) | own check-targets and sign-off clocks, signoff-3 |
| macros clocked 0.5 to 0.8 ns before their registers | 0.55 to 0.65 ns at the slow corner | ECO stage figures, route-8 |
| report latency at most 10,240 cycles, the same for every frame | 10,240 in every report, spread 0 | sign-off bench and goals, signoff-3 |
| fit time within 8,192 cycles | 6,240 cycles at 9 lanes, 7,800 at 7 lanes | sign-off bench (workload run), `make lanes7` in CI |
| static IR drop at most 2% per rail at 1.25 times peak functional power | VDD 0.31%, VSS 0.32% in the workload's peak window (limit 1.6%), 50.3 mW; released as 0.16% at the run average of 31.9 mW (signoff-3) | sign-off power and ir (`--only power,ir`, build/signoff/power_window) on the released layout |
| static IR drop at most 2% per rail at 1.25 times shift power with random fill | VDD 0.19%, VSS 0.17% (14.5 mW) | own `ir-shift`, signoff-3 build |
| hold buffers under 8% of cell area, 3% budget at SRAM inputs | 2.68%, of which 0.89% at SRAM inputs | own `check-targets`, signoff-3 build |
| 52% starting utilization | 52.0% (56.7% final) | own `check-targets`, signoff-3 build |
| die within the frozen outline's 7,817,040 um2 | 7,817,040 um2 | sign-off goals, signoff-3 |
| eight chains balanced within 5% | 892 to 893 registers a chain | own `check-targets`, signoff-3 build |
| at most 30% of scan registers clocked on one shift edge | 1,969 of 7,137 (27.6%, group 2), one group an edge, counted at the clock pins in simulation | own `final-sims`, signoff-3 build |
| scan flush, four-state start-up, BIST of all nine macros on the final netlist | pass without delays, and scan and BIST pass with the layout's SDF at slow and fast; each bad case refused | own `final-sims` and `timed-sims`, signoff-3 build |
| routing on Metal1 to TopMetal1, no overflow, no router markers | 0 overflow, 0 markers, routing check pass | route-8, sign-off routing, signoff-3 |
| DRC clean with seal ring and fill, LVS clean | 0 violations; LVS 28 of 28 | sign-off drc and lvs, signoff-3 |
| equivalence and crossings of the final netlist | pass (equiv, rtl, crossings 13 of 13) | signoff-3 |
| coverage 90% of lines and branches | 99.4% of lines, 99.1% of branches | sign-off coverage, signoff-3 |
| mutants: 85% of 30 over all modules, 70% of 20 in control | 86.7% (26 of 30), 85% (17 of 20) | sign-off mutants, signoff-3 |

### Release 1.0

The release is the design at commit 9aa1c6b. `make handoff` builds its
views from a clean checkout into `build/handoff`: GDS with seal ring and
fill, the final netlist with and without physical-only cells, the LEF
abstract, Liberty at the slow, typical and fast corners, SPEF, SDF at the
slow and fast corners, and the SDC of each of the four modes, with a
manifest that gives each view's corner or mode, the commit and a SHA-256
checksum. The integration notes (doc/integration.rst) describe the views,
what each was checked against and what it leaves out, the pinout, the modes,
and the scan, BIST and reset procedures.

### Release 1.1

Release 1.1 is layout route-9, built by `make RELEASE=1.1 ...` into
`build/release_1.1`; `make RELEASE=1.1 handoff` writes its views and
manifest. What changed from 1.0:
- Spare cells: 42 clusters after global placement and the scan stitch, each
  with NAND2, NOR2, AND2, OR2, inverters, XOR2, a 2:1 mux, an AND-OR, a
  buffer, two plain flip-flops with reset and an antenna diode, every input
  tied to a tie cell of its own cluster (eight inputs at most) and every
  output open. `make RELEASE=1.1 spare-check` lists the clusters and refuses
  a spare that is not tied within its cluster, drives a net or has left its
  place; its four bad rows are refused. The specification (section Spare
  cells) gives the kinds and the grid, and the integration notes the
  procedure of a metal-only fix.
- The ECO judges hold on parasitics extracted with the kit's cut resistance
  and each corner's capacitance scale, as the sign-off does; on route-9 it
  read +0.158 ns where the sign-off reads +0.155 ns. Before the ECO
  the layout was at -0.067 ns in shift mode by that extraction, so the ECO
  added more hold buffers than 1.0's (3.72% of cell area against 2.68%).
- The kit's stricter antenna rules run on the GDS (`make antenna-strict`),
  with a bad case that must be refused. Neither release needed a repair.
- Ports, pins, pin order and outline are frozen to 1.0's final layout in
  1.1's sign-off configuration.

Figures of release 1.1 come from commit 95814d7: the layout route-9, its
whole sign-off signoff-5 (`make RELEASE=1.1 signoff SIGNOFF_ARGS=--record`
on a clean clone) and the release run release-2 on the same build.

| target (specification) | release 1.1 measured | source |
|---|---|---|
| setup and hold in every mode at the slow and fast corners, extracted, 5% OCV | setup +1.454 ns (func and bist, slow); hold +0.417 ns slow, +0.155 ns fast, in every mode | sign-off slack, signoff-5 |
| port budgets, skew at port registers | pass, port skew 0.11 ns | sign-off sdc, electrical, clocks, signoff-5 |
| core clock insertion at most 3.5 ns | 2.67 ns (2.33 ns at the port registers by sign-off); 0.16 ns of the rise from 1.0's 2.31 ns is the sign-off-like extraction of 1.1's figures, the rest a different tree after a shift of a few microns in placement (runs/clock_arrival.rst) | own `check-targets` and sign-off clocks, signoff-5 |
| static IR drop at most 2% at 1.25 times peak functional power | VDD 0.32%, VSS 0.32% in the peak window (limit 1.6%), 50.7 mW; released as 0.17% at the run average of 32.2 mW (signoff-5) | sign-off power and ir (`--only power,ir`, build/release_1.1/signoff/power_window) on the released layout |
| static IR drop at most 2% at 1.25 times shift power | VDD 0.18%, VSS 0.17% (14.7 mW) | own `ir-shift`, signoff-5 build |
| hold buffers under 8% of cell area, 3% budget at SRAM inputs | 3.72%, of which 0.83% at SRAM inputs | own `check-targets`, signoff-5 build |
| 52% starting utilization | 52.0% of synthesized logic, 52.2% with spares (57.2% final) | own `check-targets` and `spare-check`, signoff-5 build |
| spare cells, about 1 to 2% of cell area, every register within about 200 um of a cluster, ties of eight inputs at most | 42 clusters, 798 cells, 10,592 um2 (1.30%); farthest register 190 um; largest tie fanout 8 | own `spare-check`, signoff-5 build |
| the kit's stricter antenna rules | no violation, worst ratio 199.4 against 200 (1.0: 199.8) | own `antenna-strict`, signoff-5 build |
| ports, pins, pin order and outline of release 1.0 | 0 changes in each | sign-off frozen, signoff-5 |
| chains within 5%, at most 30% of scan registers on one shift edge | 892 to 893 a chain; 1,969 of 7,137 (27.6%) | own `check-targets` and `final-sims`, signoff-5 build |
| scan flush, start-up, BIST on the final netlist, timed scan and BIST at slow and fast | pass, each bad case refused | own `final-sims` and `timed-sims`, signoff-5 build |
| DRC clean with seal ring and fill, LVS clean | 0 violations; LVS 28 of 28 | sign-off drc and lvs, signoff-5 |
| equivalence, crossings, coverage, mutants | pass; 99.4% lines, 99.1% branches; mutants 86.7% and 85% | signoff-5 |

### Release 1.2

Release 1.2 is revision 0x02, built by `make RELEASE=1.2 ...` into
`build/release_1.2` from release 1.1's final layout; `make RELEASE=1.2
handoff` writes its views and manifest, with the SPEF, timing models and SDF
extracted as the sign-off extracts. What changed from 1.1 (runs/eco_1_2.rst):
- Function: `TRIG_IGNORED` counts only triggers ignored while `CTRL.enable`
  is 1, and `ID` reads 0xED0A0209. The interface note has a Revisions section
  for the host, and the integration notes say what firmware must allow for.
- RTL, model and testbench: patches in eco/ applied to a copy under
  `build/release_1.2/source`, which eco/design.json names; rtl/ and tb/ are
  unchanged, so 1.0 and 1.1 rebuild as released. The bench keeps eleven runs:
  the triggers run checks triggers while disabled, while capture is busy,
  during BIST with `enable` at 1 and at 0 and around a write-clear, and the
  registers run checks the ID. `make RELEASE=1.2 revision-0x01-bad` and
  `revision-0x01-netlist-bad` show that these checks fail on revision 0x01:
  on the released RTL, and on release 1.1's synthesized and final netlists,
  only the triggers and registers runs fail, with the expected messages.
- Layout: eco/revision_0x02.eco moves 14 pins on 4 spares of clusters 17 and
  18 and names 11 nets. A scripted stage checks 1.1's DEF against its record,
  applies the patch, routes only those nets on Metal1 to Metal3 with every
  other net held, and splices them into 1.1's DEF. `cfg_enable` and the
  ID-read select keep their wiring and gain a branch. No cell is added,
  removed, moved or resized.
- Masks: a per-layer XOR of 1.1's and 1.2's GDS finds differences on
  Metal1, Via1, Metal2, Via2 and Metal3 and the fill of Metal2 and Metal3
  only; every base layer and every layer from Via3 up is unchanged (`make
  RELEASE=1.2 eco-masks`).

Figures of release 1.2 come from commit fbbf343: `make RELEASE=1.2 signoff
SIGNOFF_ARGS=--record` on a clean clone (signoff-9) and the release run on
the same build (release-3).

| target (specification) | release 1.2 measured | source |
|---|---|---|
| setup and hold in every mode at the slow and fast corners, extracted, 5% OCV | setup +1.454 ns; hold +0.417 ns slow, +0.155 ns fast, in every mode | sign-off slack, signoff-9 |
| patched paths meet setup and hold, fast hold at least +0.10 ns | worst setup +2.719 ns (slow, `rsp_rdata[8]`); worst hold +0.355 ns fast and +1.082 ns slow (`cfg_enable` to `trig_ignored`), every mode | sign-off timing reports, signoff-9; `make RELEASE=1.2 eco-paths` |
| metal-only: base layers, ports, pins, pin order, outline, and Via3 to TopMetal2 as in 1.1 | 13 of 13 frozen items with 0 changes; cells added, removed, resized, moved 0; nets rerouted 11 of 11 in the patch | sign-off frozen and goals, signoff-9 |
| equivalence of the patched netlist with revision 0x02 | equiv and rtl pass against the resynthesized revision and its RTL | signoff-9; `make RELEASE=1.2 eco-equivalence` |
| static IR drop at most 2% at 1.25 times peak functional and shift power | peak window VDD 0.32%, VSS 0.32% (50.7 mW; released as 0.17% at the run average of 32.2 mW, signoff-9); shift VDD 0.18%, VSS 0.17% | sign-off power and ir (`--only power,ir`, build/release_1.2/signoff/power_window), own `ir-shift`, signoff-9 build |
| the kit's stricter antenna rules | no violation, worst 199.4 against 200 as in 1.1; new nets under 50 except the patched AND's inputs at 52.1 | own `antenna-strict`, signoff-9 build |
| scan chains, order and per-edge share as in 1.1 | 892 to 893 a chain, 1,969 of 7,137 (27.6%) on one edge; scan, start-up, BIST and timed runs pass | own `final-sims`, `timed-sims`, `check-targets`, signoff-9 build |
| DRC clean with seal ring and fill, LVS clean | 0 violations; LVS 28 of 28 | sign-off drc and lvs, signoff-9 |
| coverage, mutants, bench within 40 s | 99.4% lines, 99.1% branches; mutants 86.7% and 85%; bench 23 s alone, 31.7 s in signoff-9 on the shared machine | signoff-9 |

### Release 1.3

Release 1.3 is built by `make RELEASE=1.3 ...` into `build/release_1.3`
from revision 0x02's RTL, synthesized at 8.0 ns and placed on release 1.0's
outline, pads and pins; `make RELEASE=1.3 handoff` writes its views with
every constraint at 8.0 ns, extracted as the sign-off extracts. The run
record is runs/grade_125.rst. What changed from 1.2:
- Constraints: one setting, `CORE_PERIOD` (10.0 by default), gives the core
  clock and every bound of one core period, in both crossing directions and
  on the asynchronous inputs, in every mode that has them. Release 1.3 sets
  8.0 in its flow and in its modes' variables. Releases 1.0 to 1.2 are timed
  at 10 ns as before, and their final DEF and netlist still equal their
  records (signoff-10).
- Clock: the macros are clocked 0.9 ns ahead of their registers (0.84 to
  0.98 ns after the tree), an offset that the specification derives from
  the 1024x32 read, the macro input setup and the write hold.
- Host outputs: each carries three delay cells, and the ECO chooses their
  masters from one-corner timing of the routed layout on the sign-off's
  parasitics, aiming 15 ps above the project's hold bar because that timing
  read one output 11 ps above the sign-off. The flow's own repairs leave these paths out, because with
  both corners in one session the forwarded clock's latency mixes the
  corners. The sign-off and the hand-off SDC time them as every other path.
- Spare clusters as in 1.1, and no RTL patch: synthesis, the clock offset
  and the port delays closed 8 ns.
- Bench: the locked testbench with revision 0x02's patch, and a patch of
  release 1.3 that only adds the run `close_echoes`, which catches two
  control mutants that the noisy runs miss at 8 ns (runs/grade_125.rst,
  section Mutants at 8 ns).
- Timed BIST takes the period as a simulation argument and runs at 8.0 ns
  at slow and fast; a macro read stretched to 9 ns must fail there.
- Every configuration takes power and IR drop in the workload's peak window.

Figures of release 1.3 come from commit 7455877, layout grade-3: `make
RELEASE=1.3 signoff SIGNOFF_ARGS=--record` on a clean clone (signoff-11) and
the release run on the same build (release-4). The bench, coverage and
mutant figures come from commit 98f62b5, where the same layout was signed
off again with release 1.3's bench patch (signoff-12) and its release run
(release-5).

| target (release 1.3) | measured | source |
|---|---|---|
| setup at 8.0 ns, func and bist, slow corner, extracted, 5% OCV, 300 ps | +0.052 ns (`host_data[15]`); core +0.087 ns (`adc_meas[10]` to its register); Fmax 125.8 MHz against 117.0 MHz for 1.2's layout | sign-off slack, signoff-11 |
| hold in every mode, fast and slow, 50 ps; project bar +0.10 ns fast | +0.104 ns fast (`host_data[3]`, func and bist), +0.150 ns in the core and in shift and capture; +0.378 ns slow | sign-off slack and goals, signoff-11 |
| shift and capture at 40 ns | setup +2.13 ns slow, hold as above | sign-off slack, signoff-11 |
| crossings and asynchronous inputs bounded to 8.0 ns | every bound 8 ns (max_delays_ns 8), crossings 13 of 13 | sign-off sdc, crossings and goals, signoff-11 |
| ports: ADC 4.5 ns, host 5.0 ns, ring 20 ns, 10 pF; skew at port registers | pass; port skew 0.10 ns | sign-off sdc, electrical, clocks, signoff-11 |
| core clock insertion at most 3.5 ns | 2.76 ns (2.37 ns at the port registers by sign-off) | own `check-targets` and sign-off clocks, signoff-11 |
| report latency 10,240 cycles (81.92 us), fit at most 8,192 | 10,240 in every report, spread 0; fit 6,240 cycles | sign-off bench and goals, signoff-11 |
| static IR drop in the peak window at 125 MHz, 1.6% (2% at 1.25 times) | 0.40% at 62.8 mW | sign-off power and ir, signoff-11 |
| static IR drop at 1.25 times shift power | VDD 0.18%, VSS 0.18% (15.4 mW) | own `ir-shift`, signoff-11 build |
| starting utilization 52% +/- 0.5% on the released outline; die area | 52.0% (52.3% with spares, 57.1% final); die 7,817,040 um2 | own `check-targets`, sign-off goals, signoff-11 |
| hold buffers under 8% of cell area, 3% at SRAM inputs | 3.35%, of which 0.45% at SRAM inputs | own `check-targets`, signoff-11 build |
| eight chains within 5%, at most 30% on one shift edge | 892 to 893 a chain; 1,969 of 7,137 (27.6%) | own `check-targets` and `final-sims`, signoff-11 build |
| spare clusters 1 to 2%, every register within 200 um, tie fanout 8 | 40 clusters, 760 cells, 1.24%; farthest register 188 um; tie fanout 8; bad rows refused | own `spare-check`, signoff-11 build |
| Metal1 to TopMetal1, no overflow; DRC with seal ring and fill; LVS; stricter antenna rules | overflow 0, router markers 0; DRC 0; LVS 28 of 28; no antenna violation, worst 199.8 against 200 | grade-3, sign-off routing, drc, lvs, signoff-11; own `antenna-strict` |
| pin for pin with release 1.0 | ports, pins, pin order and outline, 0 changes each | sign-off frozen, signoff-11 |
| coverage 90%; mutants 85% of 30, 70% of 20; bench within 40 s | 99.4% lines, 99.1% branches; mutants 86.7% (26 of 30) and 85% (17 of 20), against 75% in signoff-11 before the run `close_echoes`; 12 runs in 27.5 s (32.6 s and once 43.2 s in other runs on the loaded machine) | sign-off coverage, mutants and bench, signoff-12 |
| scan, start-up, BIST on the final netlist; timed scan at 40 ns and timed BIST at 8.0 ns, slow and fast | pass, each bad case refused, the 9 ns read refused at 8.0 ns | own `final-sims` and `timed-sims`, signoff-11 build |
| power at 100 and 125 MHz (peak window, typical corner) | 50.7 mW (1.2, signoff-10) and 62.8 mW (1.3) | sign-off power, signoff-10 and signoff-11 |

### Release 1.4

Release 1.4 is built by `make RELEASE=1.4 ...` into `build/release_1.4`
from revision 0x02's RTL with release 1.4's own RTL patch, placed on release
1.0's outline, pads and pins with release 1.1's spare clusters; `make
RELEASE=1.4 handoff` writes its views at 10 ns, extracted as the sign-off
extracts. The run record is runs/power_1_4.rst. What changed from 1.2:
- Window: release 1.4's bench patch (add-only) prints frame 2's second
  shot, the same 255 cycles as the released window one shot later, where
  both channels read, add and write each bin while frame 1 is fitted. Its
  power goal and IR use that window; `make RELEASE=1.4 power-windows` also
  gives the first shot and the run average.
- Start figure: release 1.2's layout in the three windows, by part, by
  unit (`make RELEASE=1.4 power-units`) and by clock gate, with each gate's
  open and change shares and each macro's used reads (`make RELEASE=1.4
  power-activity`). Goal: 57.589 mW less 10% of 25.395 mW of clock,
  register and logic power, 55.049 mW, held as 55.04 mW.
- Clock tree: leaves aim at 0.2 ns of slew at the slow corner (106 ps at
  typical against 150 ps), and each clock gate is moved to the median of
  its registers before the tree is built.
- Power recovery on global routes down to a floor of 0.5 ns, the ECO on
  the sign-off's parasitics at 0.30 ns and with slew, capacitance and
  fanout repaired inside 20% of each limit.
- RTL patch (lowpower/release_1.4_rtl.patch, applied after revision 0x02's):
  327 register bits of the register file, BIST, peak search, report and SRAM
  wrappers move behind gates that open only when they may change, each with
  its closing condition asserted. The port trace of every bench run equals
  revision 0x02's at every output change (`make RELEASE=1.4 port-trace`,
  with its bad case), and the mutant draw caught 27 of 30 and 17 of 20 with
  no new survivor; survivor 29 is proved equivalent (`make RELEASE=1.4
  proof-29`).

Figures of release 1.4 come from commit 7747780, layout lp-8: `make
RELEASE=1.4 signoff SIGNOFF_ARGS=--record` on a clean clone (signoff-15),
and the power windows and worst paths of the same layout built in the
working tree (final DEF equal by SHA-256, runs/power_1_4.rst).

| target (release 1.4) | measured | source |
|---|---|---|
| power in the second shot, typical corner, 100 MHz, at most 1.2's figure less 10% of its clock, register and logic power (goal 55.04 mW) | 54.73 mW against 57.59 mW for 1.2 (clock 5.23, registers 12.55, logic 4.75, macros 16.12, pads 16.08) | sign-off power and goals, signoff-15; start figure at commit 34fe098 |
| power in the first shot and the run average | 47.52 mW and 29.30 mW, against 50.67 mW and 32.36 mW for 1.2 | sign-off power, `make RELEASE=1.4 power-windows` on lp-8 and `power-start` |
| setup at 10.0 ns, func and bist, slow, extracted, 5% OCV, 300 ps; goal +0.30 ns | +0.830 ns (1.2's layout: +1.34 ns) | sign-off slack and goals, signoff-15 |
| hold in every mode, fast and slow, 50 ps; project bar +0.10 ns fast | +0.165 ns fast, +0.362 ns slow, in every mode | sign-off slack and goals, signoff-15 |
| crossings and asynchronous inputs bounded to 10.0 ns | every bound 10 ns, crossings 13 of 13 | sign-off sdc, crossings and goals, signoff-15 |
| ports: ADC 4.5 ns, host 5.0 ns, ring 20 ns, 10 pF; skew at port registers | pass; port skew 0.37 ns | sign-off sdc, electrical, clocks, signoff-15 |
| core clock insertion at most 3.5 ns | 3.14 ns (2.71 ns at the port registers by sign-off); clock slew 110 ps at typical against 150 ps | own `check-targets` and sign-off clocks, signoff-15 |
| report latency 10,240 cycles, fit at most 8,192 | 10,240 in every report, spread 0; fit 6,240 cycles | sign-off bench and goals, signoff-15 |
| static IR drop in the second shot, 1.6% (2% at 1.25 times) | 0.33% at 54.7 mW | sign-off power and ir, signoff-15 |
| static IR drop at 1.25 times shift power with random fill; shift power beside 1.2's | VDD 0.20%, VSS 0.18%; 14.90 mW against 14.70 mW for 1.2 | own `ir-shift`, signoff-15 build and signoff-10 build |
| starting utilization 52% +/- 0.5% on the released outline | 52.0% (52.3% with spares, 56.9% final); die 7,817,040 um2 | own `check-targets`, sign-off goals, signoff-15 |
| hold buffers under 8% of cell area, 3% at SRAM inputs | 3.56%, of which 0.77% at SRAM inputs | own `check-targets`, signoff-15 build |
| eight chains within 5%, at most 30% on one shift edge, every new gate in its shift-slot group | 892 to 893 a chain; 1,970 of 7,138 (27.6%); scan flush of every chain passes | own `check-targets` and `final-sims`, signoff-15 build |
| spare clusters 1 to 2%, every register within 200 um, tie fanout 8 | 39 clusters, 741 cells, 1.22%; farthest register 189 um; tie fanout 8; bad rows refused | own `spare-check`, signoff-15 build |
| Metal1 to TopMetal1, no overflow; DRC with seal ring and fill; LVS; stricter antenna rules | overflow 0, router markers 0; DRC 0; LVS 28 of 28; no antenna violation, worst 199.6 against 200 | lp-8, sign-off routing, drc, lvs, signoff-15; own `antenna-strict` |
| pin for pin with release 1.0 | ports, pins, pin order and outline, 0 changes each | sign-off frozen, signoff-15 |
| coverage 90%; mutants 85% of 30, 70% of 20; bench within 12 runs and 40 s | 99.3% lines, 98.9% branches; mutants 90% (27 of 30) and 85% (17 of 20), no new survivor; 11 runs in 37.3 s (30.3 s in release-6) | sign-off coverage, mutants and bench, signoff-15 |
| function of revision 0x02 cycle for cycle; ID 0xED0A0209 | every output equal at every change in all 11 bench runs; bad case refused | own `port-trace`, signoff-15 build and CI |
| scan, start-up, BIST on the final netlist; timed scan at 40 ns, timed BIST at 10 ns, slow and fast | pass, each bad case refused | own `final-sims` and `timed-sims`, signoff-15 build |

### Release 1.5

Release 1.5 is built by `make RELEASE=1.5 ...` into `build/release_1.5`
from release 1.4's RTL with release 1.5's own RTL patch
(derivative/release_1.5_rtl.patch), revision 0x03's single-port patches
(derivative/revision_0x03_rtl.patch and _tb.patch) and revision 0x04's
patches (revision4/), on an outline that derivative/outline.tcl derives
from its synthesis. `make RELEASE=1.5
handoff` writes its views at 10 ns, extracted as the sign-off extracts. The
run record is runs/derivative_1_5.rst, and its layout picture
runs/edm_chip_1_5.png. What changed from 1.4:
- Memories: each measurement buffer is one RM_IHPSG13_1P_1024x64_c2_bm_bist
  behind a wrapper. Word *k* holds bin 2*k* in bits 31..0 and bin 2*k*+1 in
  bits 63..32. The accumulator reads a pair in a read slot and writes its
  sums three cycles later in a write slot; the slots follow the clock from
  reset, so at the shortest trigger period the tail of one shot and the head
  of the next never meet. A ring read of a buffer waits until both
  accumulation pipelines are empty. Each half of a word has its own BIST
  flag, so flags 0 to 3 keep their meaning. RTL assertions check one access
  a cycle, the slots, that no sample is dropped or added, and the ring wait.
- Function: revision 0x04, as release 1.7. Every output equals release
  1.7's RTL at every change in the eleven runs of 1.4's bench (`make
  RELEASE=1.5 port-trace`, with a bad case that moves a write slot). A BIST
  run that waits for a shot ends a cycle sooner than on release 1.7, since
  the single-port accumulator writes the shot's last bins a cycle sooner.
  The run `drain` of release 1.5's bench patch, which reads the buffers in
  every cycle of the accumulator's tail, is part of the revision run
  `revision4`.
- Outline: the west pad row holds the die at 2,640 um, the core takes the
  497 rows under it, and 52% of 598,748 um2 of cells and 981,916 um2 of
  macros made it 1,618.08 um wide; the die is 2,379 x 2,640 um
  (6,280,560 um2, the goal on `die_area_um2`). Revision 0x04's 605,252 um2
  of cells keep the goal's width at 52.2% starting utilization, within the
  floorplan check's half percent (`derivative-outline-bad` shows the
  refusal past it). Pads keep their sides and
  order; doc/bond_pads_1_5.rst gives the new bond pad centres, generated
  from the final DEF and held to it by `make RELEASE=1.5 bond-pads-check`.
- Scan: the accumulator and the correlator lanes trade shift-clock groups,
  since the accumulator lost 146 registers.
- Flow: release 1.4's settings. The spare search takes a register that
  global placement left over a macro at the macro's edge.
- Own checks added: the seven macros (`macro-check`), the BIST check with a
  half-aware stuck-cell model and its bad case with the half flags swapped
  (`bist-halves-bad`), the counted SRAM energy (`macro-power-goal`), and
  the proofs of mutants 99 and 103 (`proof-99`, `proof-103`).

Figures of release 1.5 come from commit 90e52fc, layout sp-6: `make
RELEASE=1.5 signoff SIGNOFF_ARGS=--record` on a clean clone (signoff-23);
the bench, coverage and mutants with the bench of commit 825a2c8 come from
`make RELEASE=1.5 function` on a clean clone of commit 9659381. The power
windows, unit tables and worst paths of runs/derivative_1_5.rst are those
of sp-2 at revision 0x02 (signoff-18, commit ea5752b).

| target (release 1.5) | measured | source |
|---|---|---|
| die area at most the derived outline, 6,280,560 um2; beside release 1.4's | 2,379 x 2,640 um, 6,280,560 um2, against 7,817,040 um2 (-19.7%) | sign-off goals, signoff-23 |
| starting utilization 52% +/- 0.5% on the new outline | 52.2% on the goal's core (58.2% final) | own `check-targets`, signoff-23 build |
| seven SRAMs, `u_meas_b0` and `u_meas_b1` on the 1P 1024x64 | the seven of derivative/macros.txt, by instance and master; 1.0's nine refused | own `macro-check`, signoff-23 build |
| function: every output equal to release 1.7's RTL at every change in the eleven runs of 1.4's bench; the revision's run passes and fails on the RTL before it | 11 runs equal, bad case refused; 12 runs pass; `revision4` fails on the single-port RTL of revision 0x03 on inputs 1 and 2, the three echoes and the undershoot, `revision3` on that of revision 0x02 on the echo pairs and the BIST wait; window check 1,871 candidates, 0 wrong | own `port-trace`, `revision-0x04-bad`, `revision-0x03-bad`, `window-check`; sign-off bench, signoff-23 |
| power in the second shot at most 55.04 mW (1.4's goal) | 54.94 mW by the sign-off's check, which under-counts SRAMs; counted, 60.00 mW against the same goal counted, 63.50 mW | sign-off power and goals, signoff-23; own `macro-power-goal` |
| setup at 10.0 ns, func and bist, slow, extracted, 5% OCV, 300 ps; goal +0.30 ns | +0.697 ns | sign-off slack and goals, signoff-23 |
| hold in every mode, fast and slow, 50 ps; project bar +0.10 ns fast | +0.157 ns fast, in every mode | sign-off slack and goals, signoff-23 |
| crossings and asynchronous inputs bounded to 10.0 ns | every bound 10 ns, crossings 13 of 13 | sign-off sdc, crossings and goals, signoff-23 |
| ports: ADC 4.5 ns, host 5.0 ns, ring 20 ns, 10 pF | pass; port skew 0.45 ns | sign-off sdc, electrical, clocks, signoff-23 |
| core clock insertion at most 3.5 ns | 3.17 ns; clock slew 136 ps at typical against 150 ps | own `check-targets` and sign-off clocks, signoff-23 |
| report latency 10,240 cycles, fit at most 8,192 | 10,240 in every report, spread 0; fit 6,240 cycles | sign-off bench and goals, signoff-23 |
| static IR drop in the second shot, 1.6% (2% at 1.25 times) | 0.29% at 54.9 mW | sign-off power and ir, signoff-23 |
| static IR drop at 1.25 times shift power with random fill | VDD 0.16%, VSS 0.22%; shift power 15.60 mW | own `ir-shift`, signoff-23 build |
| hold buffers under 8% of cell area, 3% at SRAM inputs | 2.76%, of which 0.43% at SRAM inputs | own `check-targets`, signoff-23 build |
| eight chains within 5%, at most 30% on one shift edge | 885 to 886 a chain; 26.1% in group 2 | own `check-targets` and `final-sims`, signoff-23 build |
| spare clusters 1 to 2%, every register within 200 um, tie fanout 8 | 38 clusters, 1.29% of the logic; farthest register 179 um; tie fanout 8 | own `spare-check`, signoff-23 build |
| Metal1 to TopMetal1, no overflow; DRC with seal ring and fill; LVS; stricter antenna rules | overflow 0, router markers 0; DRC 0; LVS 28 of 28; no antenna violation, worst 199.9 against 200 | sp-6, sign-off routing, drc, lvs, signoff-23; own `antenna-strict` |
| pin for pin: ports and pin order of 1.0's final DEF | ports and pin order, 0 changes each; pins and outline change by design | sign-off frozen, signoff-23 |
| coverage 90%; mutants 85% of 30, 70% of 20; bench within 12 runs | 99.28% lines, 98.89% branches; mutants 90% (27 of 30) and 80% (16 of 20) with the bench of 825a2c8 (75%, 15 of 20, in signoff-23), survivors in runs/mutants.rst; 12 runs in 41 s with other runs beside them | sign-off coverage, mutants and bench, function groups at 9659381 and signoff-23 |
| scan, start-up, BIST on the final netlist; timed scan at 40 ns, timed BIST at 10 ns, slow and fast | pass, each bad case refused; BIST 10,257 cycles | own `final-sims` and `timed-sims`, signoff-23 build |

### Release 1.6

Release 1.6 is built by `make RELEASE=1.6 ...` into `build/release_1.6`
from release 1.4's RTL with revision 0x03's patches
(revision3/revision_0x03_rtl.patch, _tb.patch and _sim.patch), on release
1.0's outline, pads and pins with release 1.1's spare clusters and release
1.4's flow settings; `make RELEASE=1.6 handoff` writes its views at 10 ns,
extracted as the sign-off extracts. The run record is
runs/revision_0x03.rst, and its layout picture runs/edm_chip_1_6.png. What
changed from 1.4, each in section Revision 0x03 of the specification:
- BIST: the sequencer's quiet state waits until no shot is in capture, the
  accumulator's pipelines are empty, processing is idle and no ring access
  to a memory is under way; a frame open at the request is dropped as when
  `CTRL.enable` is cleared. Every SRAM wrapper asserts that no functional
  access comes within a cycle of a change of `BIST_EN` or while it is high.
  A run requested while the units are idle is cycle for cycle as before.
- Fits: a candidate whose nearest local maximum on a side lies within 47
  bins and is stronger is fitted on its own echo, up to the lowest bin
  between them (section Lane samples). The peak search follows the last
  maximum and the running minimum after it, and the correlator streams
  zero the samples outside.
- Buffer reads: a ring read waits until the accumulator's pipelines are
  empty, as release 1.5's does, so the host rule of releases 1.0 to 1.4 is
  not needed.
- Area and scan: the peak search's list entries and reference halves take
  load-enabled clock gates, which keeps the starting utilization at 52.4%
  on release 1.0's core, and the last two correlator lanes move to
  shift-clock group 3, which keeps group 2 at 26.0%.
- Bench: release 1.6's bench patch adds the run `revision3` (buffer reads
  from a cycle before capture goes idle to ten after, echo pairs at 8 and 10
  bins with ratios 5 to 100, and BIST requested during a shot, during the
  fits and at a shot's end), the new rule and BIST behaviour in the model,
  and revision 0x03's ID. `make RELEASE=1.6 revision-0x03-bad` runs it on
  release 1.4's RTL, where it fails on each fault; release 1.5 has the same
  check on its RTL of revision 0x02.

Figures of release 1.6 come from commit 3f6a201, layout r3-3: `make
RELEASE=1.6 signoff SIGNOFF_ARGS=--record` on a clean clone (signoff-19).

| target (release 1.6) | measured | source |
|---|---|---|
| die within release 1.0's frozen outline, 7,817,040 um2; ports, pins and pin order of 1.0 | 2,961 x 2,640 um; ports, pins, pin order and outline unchanged | sign-off frozen and goals, signoff-19 |
| starting utilization 52% +/- 0.5% | 52.4% (57.4% final) | own `check-targets`, signoff-19 build |
| function: revision 0x03; the locked bench and the revision's run pass; the run fails on release 1.4's RTL on each fault | 12 runs pass; `revision3` fails on release 1.4's RTL on the buffer reads, the echo pairs and the BIST wait | sign-off bench, signoff-19; own `revision-0x03-bad` |
| power in the second shot at most 55.04 mW (release 1.4's goal) | 54.40 mW (release 1.4: 54.73 mW) | sign-off power and goals, signoff-19 |
| setup at 10.0 ns, func and bist, slow, extracted, 5% OCV, 300 ps; goal +0.30 ns | +0.762 ns | sign-off slack and goals, signoff-19 |
| hold in every mode, fast and slow, 50 ps; project bar +0.10 ns fast | +0.143 ns fast, in every mode | sign-off slack and goals, signoff-19 |
| crossings and asynchronous inputs bounded to 10.0 ns | every bound 10 ns, crossings 13 of 13 | sign-off sdc, crossings and goals, signoff-19 |
| ports: ADC 4.5 ns, host 5.0 ns, ring 20 ns, 10 pF | pass; port skew 0.32 ns | sign-off sdc, electrical, clocks, signoff-19 |
| core clock insertion at most 3.5 ns | 3.11 ns; clock slew 100 ps at typical against 150 ps | own `check-targets` and sign-off clocks, signoff-19 |
| report latency 10,240 cycles, fit at most 8,192 | 10,240 in every report, spread 0; fit 6,240 cycles | sign-off bench and goals, signoff-19 |
| static IR drop in the second shot, 1.6% (2% at 1.25 times) | 0.33% at 54.4 mW | sign-off power and ir, signoff-19 |
| static IR drop at 1.25 times shift power with random fill | VDD 0.16%, VSS 0.18%; shift power 15.10 mW | own `ir-shift`, signoff-19 build |
| hold buffers under 8% of cell area, 3% at SRAM inputs | 3.58%, of which 0.78% at SRAM inputs | own `check-targets`, signoff-19 build |
| eight chains within 5%, at most 30% on one shift edge | 916 to 917 a chain; 26.0% in group 2 | own `check-targets` and `final-sims`, signoff-19 build |
| spare clusters 1 to 2%, every register within 200 um, tie fanout 8 | 43 clusters, 817 cells, 1.32%; farthest register 176 um; tie fanout 8 | own `spare-check`, signoff-19 build |
| Metal1 to TopMetal1, no overflow; DRC with seal ring and fill; LVS; stricter antenna rules | overflow 0, router markers 0; DRC 0; LVS 28 of 28; no antenna violation, worst 199.5 against 200 | r3-3, sign-off routing, drc, lvs, signoff-19; own `antenna-strict` |
| coverage 90%; mutants 85% of 30, 70% of 20; bench within 12 runs and 40 s | 99.3% lines, 98.9% branches; mutants 90% (27 of 30) and 85% (17 of 20), survivors of the earlier kinds (runs/mutants.rst); 12 runs in 32.4 s of simulator time | sign-off coverage, mutants and bench, signoff-19; runs/signoff.rst |
| scan, start-up, BIST on the final netlist; timed scan at 40 ns, timed BIST at 10 ns, slow and fast | pass, each bad case refused; BIST 10,257 cycles | own `final-sims` and `timed-sims`, signoff-19 build |

### Release 1.7

Release 1.7 is built by `make RELEASE=1.7 ...` into `build/release_1.7`
from release 1.4's RTL with revision 0x03's patches and revision 0x04's
(revision4/revision_0x04_rtl.patch, _tb.patch and _sim.patch), on release
1.0's outline, pads and pins with release 1.1's spare clusters and release
1.6's flow settings, read through revision4/config.mk; `make RELEASE=1.7
handoff` writes its views at 10 ns, extracted as the sign-off extracts. The
run record is runs/revision_0x04.rst, and its layout picture
runs/edm_chip_1_7.png. What changed from 1.6, each in section Revision 0x04
of the specification:
- Fits: every bin of a candidate's window whose magnitude exceeds the
  candidate's peak bounds its fits, at the bin of smallest value before the
  nearest such bin on each side, the one nearer the candidate on a tie
  (section Lane samples).
- Peak search: after its list is complete it reads each candidate's window
  as 48 pairs, folds two bins a cycle into one running minimum and rotates
  the list, 56 cycles a candidate from *F* + 1,046. The fits start at *F* +
  1,536, which report word 3 gives; the report still leaves at *F* +
  10,240. Its bins, list values and minimum are 25 bits wide, which keeps
  the starting utilization at 52.2% on release 1.0's core.
- Bench: the run `revision4` runs `revision3`'s parts and then the echo
  cases: the reported inputs 1 and 2, three echoes in a row checked against
  a lone echo, a weak echo after an undershoot, and noisy pairs at 8 and 10
  bins with ratios 5 to 100. `make RELEASE=1.7 revision-0x04-bad` runs it
  on release 1.6's RTL, where it fails on each case, and release 1.5 has
  the same check on its RTL of revision 0x03. `make RELEASE=1.7
  window-check` runs the peak search alone on 302 frames against the rule,
  with revision 0x03's peak search as its bad case.

Figures of release 1.7 come from commit df77252, layout r4-2: `make
RELEASE=1.7 signoff SIGNOFF_ARGS=--record` on a clean clone (signoff-21);
the bench, coverage and mutants with the bench of commit 825a2c8 come from
`make RELEASE=1.7 function` on a clean clone of that commit.

| target (release 1.7) | measured | source |
|---|---|---|
| die within release 1.0's frozen outline, 7,817,040 um2; ports, pins and pin order of 1.0 | 2,961 x 2,640 um; ports, pins, pin order and outline unchanged | sign-off frozen and goals, signoff-21 |
| starting utilization 52% +/- 0.5% | 52.2% (57.2% final) | own `check-targets`, signoff-21 build |
| function: revision 0x04; the locked bench and the revision's run pass; the run fails on release 1.6's RTL on each reported case | 12 runs pass; `revision4` fails on release 1.6's RTL on inputs 1 and 2, the three echoes and the undershoot; the window check passes 1,871 candidates and refuses revision 0x03's peak search | sign-off bench, signoff-21; own `revision-0x04-bad`, `window-check` |
| power in the second shot at most 55.04 mW (release 1.4's goal) | 53.70 mW (release 1.6: 54.40 mW) | sign-off power and goals, signoff-21 |
| setup at 10.0 ns, func and bist, slow, extracted, 5% OCV, 300 ps; goal +0.30 ns | +0.436 ns | sign-off slack and goals, signoff-21 |
| hold in every mode, fast and slow, 50 ps; project bar +0.10 ns fast | +0.153 ns fast, in every mode | sign-off slack and goals, signoff-21 |
| crossings and asynchronous inputs bounded to 10.0 ns | every bound 10 ns, crossings 13 of 13 | sign-off sdc, crossings and goals, signoff-21 |
| ports: ADC 4.5 ns, host 5.0 ns, ring 20 ns, 10 pF | pass; port skew 0.33 ns | sign-off sdc, electrical, clocks, signoff-21 |
| core clock insertion at most 3.5 ns | 3.13 ns; clock slew 139 ps at typical against 150 ps | own `check-targets` and sign-off clocks, signoff-21 |
| report latency 10,240 cycles, fit at most 8,192 | 10,240 in every report, spread 0; fit 6,240 cycles; at 7 lanes 10,240 and 7,800 | sign-off bench and goals, signoff-21; runs/revision_0x04.rst |
| static IR drop in the second shot, 1.6% (2% at 1.25 times) | 0.31% at 53.7 mW | sign-off power and ir, signoff-21 |
| static IR drop at 1.25 times shift power with random fill | VDD 0.20%, VSS 0.18%; shift power 14.60 mW | own `ir-shift`, signoff-21 build |
| hold buffers under 8% of cell area, 3% at SRAM inputs | 3.89%, of which 0.91% at SRAM inputs | own `check-targets`, signoff-21 build |
| eight chains within 5%, at most 30% on one shift edge | 902 to 904 a chain; 26.3% in group 3 | own `check-targets` and `final-sims`, signoff-21 build |
| spare clusters 1 to 2%, every register within 200 um, tie fanout 8 | 42 clusters, 798 cells, 1.40%; farthest register 188 um; tie fanout 8 | own `spare-check`, signoff-21 build |
| Metal1 to TopMetal1, no overflow; DRC with seal ring and fill; LVS; stricter antenna rules | overflow 0, router markers 0; DRC 0; LVS 28 of 28; no antenna violation, worst 198.4 against 200 | r4-2, sign-off routing, drc, lvs, signoff-21; own `antenna-strict` |
| coverage 90%; mutants 85% of 30, 70% of 20; bench within 12 runs and 40 s | 99.27% lines, 98.88% branches; mutants 90% (27 of 30) and 85% (17 of 20) with the bench of 825a2c8 (80%, 16 of 20, in signoff-21), survivors in runs/mutants.rst; 12 runs in 42 s with other runs beside them | sign-off coverage, mutants and bench, function groups at 825a2c8 and signoff-21 |
| scan, start-up, BIST on the final netlist; timed scan at 40 ns, timed BIST at 10 ns, slow and fast | pass, each bad case refused; BIST 10,257 cycles | own `final-sims` and `timed-sims`, signoff-21 build |

### Closed
- Specification, interface, integration notes with the hand-off, and review
  table (rows DR, SR and LR, each with the run that covers it).
- RTL of every unit at full size, with unit testbenches; RTL freeze.
- Reference model and top-level testbench: eleven runs, 24 s, including a
  BIST run with a stuck memory cell; coverage and mutant bars met.
- Constraints for the four modes, and every clock crossing listed and
  checked.
- Synthesis, floorplan within the frozen outline, pad ring with one
  TopMetal1 pin per signal port, macro strips, power grid joined to all
  twelve core supply pads, scan insertion and stitching, placement, clock
  trees with the SRAMs clocked ahead of their registers, routing, the ECO
  stage with hold repaired to 0.15 ns on extracted wires, GDS with seal ring
  and fill, hand-off views with their manifest.
- Scan, start-up and BIST simulations on the final netlist, scan and BIST
  also with the layout's SDF at both corners, and the count of registers
  clocked on each shift edge.
- `make signoff`: the whole flow to GDS, the own checks with their bad cases,
  and the whole sign-off in every mode; the release run.
- Release 1.1 beside 1.0: spare clusters with their check, the ECO on the
  sign-off's parasitics, the stricter antenna check on both releases, the
  traces of the off-grid markers and of the hold gap, the survivors of the
  control draw explained, and the sign-off and release run of 1.1.
- Release 1.2 (revision 0x02) as a metal-only patch of 1.1: the start
  record of 1.1, the RTL and testbench patches with the bench's new cases
  failing on revision 0x01, the patch file and its routing below Metal4,
  the mask XOR, the patched paths, the spare check with used spares, the
  hand-off on the sign-off's extraction, and its sign-off and release run.
- Release 1.3, the 125 MHz grade of revision 0x02: the core-period
  setting, with 1.0 to 1.2 rebuilt equal to their records and 1.2 signed
  off again with the locked bench and the power window; the start figure of
  1.2's layout at 8 ns; synthesis and layout at 8 ns on 1.0's outline; the
  macros' clock offset; the host outputs balanced by the ECO; the timed
  BIST at 8 ns with its 9 ns bad case; the power window in every
  configuration; the bench run that catches the mutants surviving at 8 ns;
  the hand-off; its sign-off and release run.
- Release 1.4, the low-power part of revision 0x02: the records of 1.3
  (SHA-256 of its final DEF and netlist, a content digest of its GDS) from
  two clean builds; the second-shot window in 1.4's bench patch; the start
  figure of 1.2's layout in three windows, by part and by unit, with the
  clock gates' activity and the macros' used reads; the goal derived from
  it; the clock tree's slew aim, power recovery with a floor, the ECO's
  setup margin and design rules, the clock gates placed at their registers;
  the RTL patch of new gates with its closing conditions asserted, its
  mutant draw, the port trace of every bench run against revision 0x02 and
  the proof of survivor 29; the hand-off; its sign-off (signoff-15) and
  release run (release-6), with 1.0 to 1.3 rebuilt equal to their records
  (runs/power_1_4.rst, runs/signoff.rst).
  `make RELEASE=1.3 signoff` passed with the lock that now holds 1.3's bench
  patch (signoff-13).
- Release 1.5, the single-port derivative (signed off at revision 0x04):
  release 1.4's records from two clean builds and its sign-off with the
  lock that holds its bench patch (signoff-16); the specification of the
  slot rule, the ring read that waits for the accumulator and the outline
  derivation, with the correction of the two-port section; the RTL patch
  with its assertions, each seen to fire on a bad variant; the bench's
  drain run; the port trace against release 1.4; the half-aware stuck-cell
  model with its bad case; the mutant draw and the proofs of its two new
  survivors; the outline, floorplan and layout sp-2; the bond pad table; the
  counted SRAM energy that stands in for the power goal; the hand-off; the
  review rows R15-1 to R15-5; releases 1.0 to 1.4 rebuilt equal to their
  records (runs/derivative_1_5.rst, runs/signoff.rst).
- Property proofs of mutants 95 and 102 (`make proof-95`, `make proof-102`,
  each with a bad case), and the trace of the core clock's later arrival in
  1.1 (runs/clock_arrival.rst).
- Revision 0x03, releases 1.6 and 1.5: the specification of the three mends
  (own-echo mask, BIST waiting for idle units, buffer reads waiting for the
  accumulator) and its review (rows R16-1 to R16-10); the RTL patches for
  both parts with the SRAM wrappers' assertions; the bench patches with the
  run `revision3` and its failure on the RTL before the revision on every
  fault; release 1.6's build, design file and configuration; release 1.5's
  outline kept at its die goal within the utilization tolerance; layouts
  r3-3 and sp-3; releases 1.0 to 1.4 rebuilt equal to their records;
  release 1.6's sign-off (signoff-19), records and release run (release-7);
  release 1.5's sign-off, open on its power goal (signoff-20)
  (runs/revision_0x03.rst, runs/signoff.rst).
- Revision 0x04, releases 1.7 and 1.5: the specification of the own-echo
  mask over every bin of the window, by magnitude, and its review (rows
  R17-1 to R17-7, with rows R16-1, R16-2 and R16-6 mended); the RTL patch
  with the window reads and the 25-bit peak search; the bench patch with
  the run `revision4`, its failure on the RTL before the revision on every
  reported case, and the edge-lag case that catches mutant 92; the peak
  search's window check; release 1.7's build, design file and
  configuration; release 1.5's far clock leaves; layouts r4-2 and sp-6;
  releases 1.0 and 1.6 up to date by content and equal to their records;
  release 1.7's sign-off (signoff-21), records and release run (release-8);
  release 1.5's sign-off (signoff-23) and release run (release-9)
  (runs/revision_0x04.rst, runs/signoff.rst).
- The interface and integration notes give the core reset's minimum against
  `ring_clk`, when `CTRL.bist_start` is taken, template writes during the
  fits, which buffer a frame fills, the edges of `STATUS` bit 2 and of
  `FRAMES`, the data of a refused answer, the first ring edge and trigger
  sample after the resets, `host_data` between reports, when the tracker
  takes its settings, the ring reset's minimum, a core reset just after a
  shot, which access a core reset answers with error, reports under the
  BIST display, and the frame that a BIST start drops.
- The core ring's lines 5 um apart for the kit's recommended rule TM2.bR in
  every release, the project's deck for that rule in every sign-off with its
  drawn bad case in CI, release 1.7's far clock leaves, every release
  rebuilt with its records renewed, and the whole sign-off on the new
  layouts (runs/core_ring.rst, runs/signoff.rst).
- Release 1.3's whole sign-off on ring-1.3b, with the ECO's host balance
  aiming 15 ps above the hold bar (signoff-35, runs/core_ring.rst,
  runs/signoff.rst).

### Open
signoff/pending is empty, and every release passed its whole sign-off on
its layout (table above). The release runs were not run on these layouts.
These weaknesses are known and listed:
- Of the kit's recommended rules, the project checks only TM2.bR, with its
  own deck. The sign-off's DRC leaves the recommended rules out, so any
  other of them is checked by nothing here.
- The sign-off's power check weights each state of an SRAM clock pin by the
  product of its enables' separate duties. The wrappers' enables are
  correlated, so it under-counts the SRAMs of every release: in the second
  shot by 8.46 mW in release 1.4 and 5.16 mW in release 1.5, counted edge by
  edge from the trace (runs/derivative_1_5.rst, section Power). The released
  power figures of releases 1.0 to 1.4 carry that error; the integration
  notes give the counted figures for sizing a supply. Release 1.5 meets its
  goal by the sign-off's figure on sp-6, and the own check that counts its
  SRAM energy passes too; that check sets the goal on counted energy from
  release 1.4's own correction, because release 1.2's layout, on which the
  goal was derived, has release 1.4's macros and equal macro figures; it
  was not counted on release 1.2's trace itself.
- In releases 1.0 to 1.4 a ring read of a measurement or reference buffer
  that executes in the first five cycles after capture goes idle returns a
  bin without the last shot's sample, or undefined data. The host must read
  `STATUS` and see capture idle before it reads a buffer (integration notes,
  section Host rules). From revision 0x03 (releases 1.5 to 1.7) the chip
  waits for the accumulator itself.
- In releases 1.0 to 1.4 a BIST run started from the pin during a shot or
  a frame's processing meets the units' accesses to the SRAMs; the host
  starts BIST there only while `STATUS` bits 0 to 3 read 0. From revision
  0x03 the chip waits for the units.
- Release 1.6 keeps revision 0x03's echo mask, which looks only at the
  nearest local maximum on each side, within 47 bins, with bins 0 and 2,047
  never maxima. A stronger echo beyond a weaker one, one just over 47 bins
  away, or one cut by the window's end still reaches a weak candidate's
  window there (review rows R16-1, R16-2 and R16-6). Revision 0x04
  (releases 1.5 and 1.7) mends it.
- Revision 0x04 cuts only bins that exceed the candidate's peak in
  magnitude. An undershoot or a flank that stays within the peak stays in
  the window, and a broad, slow undershoot can still move the background
  template that way (runs/revision_0x04.rst, section Not covered).
- The noisy echo pairs of run `revision4` judge the weak echo's lag and
  range (two bins) and print its class without judging it: at 20 shots and
  20 counts of noise the specification's own rule gives class 2 in about 5%
  of such fits and a range more than a bin off in about 7%, with the weak
  echo fitted on its own samples. The noise-free cases judge class, lag and
  range in full.
- The stronger of two echoes of the same shape 8 or 10 bins apart at a
  ratio of 5 comes out as background at lag -1 in revisions 0x02 to 0x04
  (runs `revision3` and `revision4`, which print the stronger echo's class
  and do not judge it). Its range is within a bin of its own.
- The bench's runs `revision3` and `revision4` place no trigger and no
  ring memory access exactly on a BIST start edge (review rows R16-4 and
  R16-5); the specification gives the outcome and the RTL follows it.
- Release 1.5's port trace against release 1.7 compares the eleven runs of
  release 1.4's bench and leaves out `revision4`, in which a BIST run that
  waits for a shot ends a cycle sooner on the single-port part.
- The workload's first-shot window (frame 2's first shot, the peak window
  of releases 1.0 to 1.3) starts at *F* + 1,553 of frame 1 in revision
  0x04, after the fit start (*F* + 1,536) but 7 cycles before the first tap
  cycle, so the fits' taps run through all but its first 7 of 255 cycles.
  The second-shot window in which releases 1.4 to 1.7 take their power
  starts at *F* + 4,153, well inside the taps.
- The bench of releases 1.5 and 1.7 took 44 s in all in signoff-21, over
  the 40 s that the sign-off asks, with another sign-off and a CI run beside
  it; `revision4` alone simulates about 0.8 million cycles.
- Two whole sign-offs side by side with a layout and a third sign-off run
  beside them exhausted the machine's memory, and the kernel ended release
  1.5's first sign-off of revision 0x04 (runs/signoff.rst).
- Release 1.6's bench patch changes one line of the released bench's
  `edges` run: its weak-echo scene checked that the background template
  peaked on the prism's flank, which revision 0x03 forbids, and now checks
  that it fits at the weak echo's own bin.
- Revision 0x03 also gives the peak search's list entries and reference
  halves their own load-enabled clock gates, logic outside the three mends,
  to stay within the frozen dies' utilization. Revision 0x04 likewise keeps
  the peak search's bins, list values and running minimum in 25 bits, which
  hold any frame (an assertion checks every bin read), so that release 1.5
  stays within half a percent of 52%.
- Mutant 98 of release 1.7's control draw (the compare against the peak
  stuck at 0 above the candidate, in the logic of the minimum's valid flag)
  is equivalent by an argument from the window step (runs/mutants.rst), not
  by a proof.
- Release 1.5's port-trace bad case, a write slot a cycle late, is refused
  because the RTL's own slot assertion stops ten of the eleven runs, not by
  a difference at a port. A slot parity flipped from reset changed no port
  in any run, as the specification says it must not.
- The drain run reads only buffer 0; reading buffer 1 needs a kept frame,
  which needs the templates loaded, about 0.5 ms more of simulated time.
- Release 1.5's clock tree has 1,550 buffers for 6,871 sinks against
  release 1.4's 1,420 for 7,029, all the extra above the leaves. On sp-2 it
  draws 0.07 mW more than release 1.4's; on sp-1 the tree builder made
  1,578 and drew 0.50 mW more. The tree builder was not steered, so the
  figure follows the placement.
- The proof of mutant 99 rests on three assumptions that the chip
  guarantees (processing never reads the filling buffer, BIST strobes only
  with `bist_en`, no functional access during BIST), each shown needed; the
  proofs take out the RTL's own assertions, as for mutant 29.
- Release 1.5's twelve bench runs took 27.4 s of simulation in signoff-18,
  with a rebuild of releases 1.0 to 1.4 beside it; the eleven runs of 1.4's
  bench took 24.7 to 28.9 s on release 1.5's RTL in the working tree under
  a load of 12 to 21.
- The frozen check of release 1.5 reads release 1.0's DEF, so its
  configuration also names the two-port 1024x32 view, which release 1.5
  does not use.
- Release 1.4's power rests on one layout: moving from lp-4 to lp-6 the
  RTL patch saved 1.70 mW in its units, but a new placement cost 0.9 mW in
  the clock and logic of others, and placing the gates at their registers
  won most of it back. The margin under the goal is 0.31 mW, about a third
  of that spread, so a later layout change can lose it.
- Each correlator stream reads its bins in even and odd pairs, so a stream
  that starts on an even bin reads one word in 64 that it never delivers
  (about 0.05 mW in the second shot). Release 1.4 leaves it, as it would
  take separate enables for the two macros of a buffer in the stream logic.
- Release 1.4's bench patch cannot watch a gated clock, since the bench may
  not reach inside the design. The closing conditions are asserted in the
  RTL instead, and every bench run evaluates them; an assertion checks the
  net that drives a gate, so a gate whose enable pin is tied past that net
  would not be seen by it (the port trace and the gate table would).
- In scan capture, a register behind release 1.4's BIST, peak search or
  SRAM wrapper gates holds where the tied gate would have reloaded it, from
  states that the function never reaches. Test patterns must come from the
  gated netlist.
- Release 1.4's bench took 37.3 s of its 40 s in signoff-15, with the
  machine busy beside it (1.3's DRC, a rebuild of 1.0 to 1.3 and two power
  runs), and 30.3 s in release-6; its gate assertions cost about a tenth of
  the run time.
- Release 1.4's skew at the port registers is 0.37 ns, against 0.10 ns in
  release 1.3, since its gates sit at their registers and its tree aims at
  slower edges; the port budgets pass in every mode.
- Recovery on global routes spent about 0.6 ns of release 1.4's worst setup
  slack for 0.07 mW; the bar of 0.30 ns holds with over twice its margin.
- The proof of mutant 29 takes out the BIST sequencer's own gate
  assertions, which the proof's reader does not take, and rests on the SRAM
  wrappers' fail pulse arriving while the sequencer's gate is open.
- Release 1.3's fast hold at the host outputs is +0.120 ns against the
  project's bar of +0.10 ns, and its setup +0.026 ns (signoff-35). The ECO
  chooses each output's delay cells on its own timing of the routed layout,
  which read `host_data[7]` 11 ps above the sign-off on ring-1.3, so it
  aims 15 ps above the bar. Both margins rest on the sign-off's
  extraction, with no crosstalk analysis.
- The locked bench's noisy runs depend on the core period, since the ring
  keeps 50 ns. At 8 ns they missed control mutants 91 and 105, which they
  catch at 10 ns. Release 1.3's run `close_echoes` catches both; releases
  1.0 to 1.2 keep the locked bench, which catches them at their 10 ns.
- Release 1.3's bench has twelve runs, the sign-off's maximum, in 27.5 s of
  simulation in signoff-12; one run on a machine with every core busy took
  43.2 s, over the 40 s bar.
- The whole runs signoff-10 and signoff-11 ran in clean clones with no
  locked files beside them, so their lock group was not applicable. The
  lock check passed in the working tree for all four configurations at the
  same commit, and in the release run release-4.
- A trial build of 1.3 at commit eec87f7 exported 1.3's flow modes hook
  into its build of release 1.0, the frozen start, whose DEF then differed
  from 1.0's record. Commit 7455877 fixed it, and signoff-11's frozen start
  equals the record.
- Seven mutants survive in every release, and no testbench run can see
  them. In the draw over all modules, the shift-slot decode and the test
  input of the core reset mux act only in test mode, and two BIST registers
  without reset (`bist_re_q` of the history macro and `bist_mode_q`) are
  cleared by the clock running through every reset; the netlist scan and
  BIST simulations cover the test paths. In the control draw, `armed` in the
  register file inverted after a taken request, `ring_issue` stuck at 1
  where it loads `ring_is_ref`, and the inverted candidate compare that
  writes `res_valid` change internal registers but never a port. `make
  proof-95` and `make proof-102` prove the first two equal to the real
  design at every output of their units, under stated assumptions, and each
  bad case finds the difference. `make proof-110` stops undecided at its
  20-minute cap and fails, so 110 rests on the argument from the schedule
  and the side-by-side simulations (runs/mutants.rst).
- Release 1.2's write-clear case assumes that a clear is carried out on the
  same `adc_clk` edge as a read strobed at the same ring phase, which the
  specification does not state. The bench measures that edge with reads and
  then checks that a trigger on it is counted after the clear. A design
  whose clear lands one edge before its reads would not be caught.
- Release 1.2's ID-read select (`_05623_`) was found by its function over
  16,384 random vectors, not by a proof; the equivalence of the patched
  netlist with revision 0x02's RTL is the proof that the patch is right.
- The stricter antenna report lists gates from a quarter of the limit up, so
  of release 1.2's new nets only the two inputs of the patched AND gate
  appear (52.1 against 200); the others are below 50 and their exact ratios
  are not recorded.
- The rtl check proves the final netlist against the RTL only in part: the
  lanes' multiplier products, 202 of its 23,891 compare points in signoff-3
  and 228 in release-1, rest on 64 random runs of 20,000 cycles. The equiv
  check proves the final netlist against the synthesized one in full.
- Sign-off timing has no crosstalk analysis. The fast-corner hold margin
  (+0.130 ns in 1.0, +0.162 ns in 1.1, signoff-24 and signoff-30) is the
  project's allowance for
  it. The router's own coupling estimate flags the nets from the `rst_n` and
  `test_mode` pads into the core, which we have not changed (runs/hold.rst).
- Release 1.0's ECO judged hold on its own extraction, which reads about
  30 ps above the sign-off's at the fast corner; the cause is the
  database's cut resistance, a tenth of the kit's (runs/hold_trace.rst).
  Release 1.1's ECO judges on the sign-off's parasitics; 1.0 stays as
  released. The route stage's figures, `make hold-paths` and the hand-off
  views of 1.0 and 1.1 still extract with the database's cut resistance.
- Both IR analyses take each pad cell as an ideal connection between its
  supply pins, so the resistance of the pad ring's own rails is not counted.
- The stricter antenna rules pass on both releases with no margin: the worst
  gate is at 199.8 (1.0) and 199.4 (1.1) against the limit of 200, as the
  router's repair works to the limit (runs/antenna.rst). The check's bad
  case is a small layout built from the kit's cells, not a copy of the
  chip, because the deck takes nearly an hour on the whole chip.
- The kit's off-grid table reports 2,020 Metal1 pin markers, all inside the
  kit's output pad clamps and single-port SRAM bit-line drivers; the
  sign-off DRC takes those cells as black boxes. Nothing the flow draws
  raises one (runs/offgrid.rst).
- The hand-off SPEF, timing models and SDF of releases 1.0 and 1.1 rest on
  one extraction with the database's 2 ohm cuts and nominal capacitance.
  On release 1.1 they read the ports' hold 30 to 71 ps better and the worst
  setup 115 ps better than the sign-off-like extraction
  (runs/handoff_extraction.rst); they stay as released. Release 1.2's views
  are extracted as the sign-off extracts, one corner a session. In every
  release the nets between pads and bond pads carry no extracted wire (see
  tools/README.rst), and the timing models cover functional mode only.
- The timed simulations carry no OCV derate and no crosstalk, and time the
  macros only at their pins; the scan run is one pattern and one capture at
  the shift period, not at speed.
- A fix that uses a spare flop leaves it unscanned. The spare cluster contents
  are written twice, in the insertion script and in its check.

## Running

The test command is

    make ci

It runs the sign-off command's groups lock, design, bench, coverage and
mutants, the flow through global placement from a clean build, the
equivalence check of the placed netlist against the RTL, the early sign-off on
the placed design, the floorplan and scan check, and the project's own
simulations on the placed netlist, the drawn case of the TM2.bR deck,
release 1.3's bench at 8 ns (the
lock, design and bench groups of its configuration), release 1.4's
bench, its port trace against revision 0x02 and the bad cases of its power
tables, release 1.6's bench, release 1.7's bench, its run `revision4` on
release 1.6's RTL and the peak search's window check with its bad case,
and release 1.5's bench, its port trace against release 1.7 with its bad
case and its run `revision4` on its RTL of revision 0x03. Each own check is
also run on a bad case that it must refuse. Revision 0x03's runs on the RTL
before it and release 1.7's run on mutant 92 run with the sign-offs. The
five releases' checks run three at a time, each release in its own build
folder. A clean clone of commit 3c4cb3c passed `.ci/run` in 16.1 minutes
on this machine (15 cores) with a sign-off and other checks beside it, and one of 76a3a13
in 22.9 minutes with nothing beside it. Before that, with the releases one after another, a clean
clone of commit 6c11415 passed `.ci/run` in 32.2 minutes on this machine
(15 cores) with release 1.5's release run and function groups beside it,
one of 825a2c8 in 33.1 minutes with two sign-off runs beside it, and one of
df77252 in 29.0 minutes with two sign-offs beside it.

`make signoff` rebuilds everything from a clean checkout: the layout to GDS
with seal ring and fill and the hand-off views with their manifest, the scan
(with the per-edge clock count), start-up and BIST simulations on the final
netlist, the timed scan and BIST simulations at slow and fast, the
shift-mode IR drop and the insertion, hold-buffer, utilization and scan
targets (each with its bad case), the hold path record, the drawn case of
the TM2.bR deck, then the whole sign-off and the IR drop maps. It took 54 minutes on this machine, 17 of
them before the sign-off and most of the rest in the sign-off's DRC.
`make RELEASE=1.1 signoff` does the same for release 1.1 in
`build/release_1.1`, after building 1.0's final layout for the frozen
check, and adds the spare check and the stricter antenna check (about 55
minutes on one thread, run beside the rest), each with its bad case. It
took 65 minutes. `make RELEASE=1.1 signoff-release` then runs the release
bars on that build. `make RELEASE=1.2 signoff` builds release 1.1's layout
and GDS first, then the patch, its GDS and views, and adds to 1.1's checks
the patched paths, the mask XOR, the patch stage's bad cases, the bench's
failures on revision 0x01 and the proofs of mutants 95 and 102. `make
RELEASE=1.3 signoff` builds release 1.0's final layout for the frozen check
and release 1.3's layout, GDS and views at 8 ns, and runs the same checks
as 1.1's with the timed BIST at 8.0 ns and its 9 ns bad case; it took 85
minutes in signoff-11. `make RELEASE=1.4 signoff` does the same for
release 1.4 at 10 ns and adds the port trace, the proof of mutant 29 and
the bad cases of the power tables; it took 91 minutes in signoff-15, with
other runs beside it. `make RELEASE=1.5 signoff` builds release 1.0's final
layout for the frozen check and release 1.5's layout, GDS and views, and
adds the port trace against release 1.7, the runs `revision3` and
`revision4` on its RTL before each revision, the window check, the
outline's bad case, the BIST check with the half flags
swapped, the seven macros, the bond pad
table, the proofs of mutants 99 and 103 and, after the sign-off, the
counted SRAM energy against the power goal. `make RELEASE=1.6 signoff`
builds release 1.0's final layout for the frozen check and release 1.6's
layout, GDS and views, and adds to release 1.4's checks the run
`revision3` on release 1.4's RTL; it took 93 minutes in signoff-19, with release 1.5's sign-off and a CI
run beside it. `make RELEASE=1.7 signoff` does the same for release 1.7
with the run `revision4` on release 1.6's RTL, `revision3` on release
1.4's and the window check; it took 104 minutes in signoff-21, with
release 1.5's sign-off and a CI run beside it. Run one whole sign-off at a
time where the machine has 48 GB: two side by side with more beside them
ran out of memory (signoff-22 and signoff-28). `make records-check` holds the final DEF and netlist
of releases 1.0 to 1.4, 1.6 and 1.7 to their records and the GDS of 1.3,
1.4, 1.6 and 1.7 to their digests, once each is built. `make RELEASE=1.3 grade-start` times release 1.2's
layout at 8 ns, and `make RELEASE=1.3 grade-paths` sorts a layout's
endpoints by unit.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make eco`, `make final`, `make gds`,
`make handoff`, `make picture`, `make equivalence`, `make early`,
`make check-floorplan`, `make bench`, `make final-sims`, `make timed-sims`,
`make hold-paths`, `make ir-maps`, `make own-checks`, `make
topmetal2-wide` (the kit's recommended rule TM2.bR on a release's GDS),
`make proof-95`,
`make proof-102` and `make proof-110` (`make help` lists them). The layout stages to the final DEF take about
three minutes, and the fill of the GDS another nine.

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD, KLayout, Verilator and Python 3, and for the proofs SymbiYosys,
Yosys with its ABC and the Yices solver. The synthesis, layout, simulation
and equivalence tools and the step each one runs are listed in
[tools/README.rst](tools/README.rst). `build/` holds every result; it is not
committed, and `make` rebuilds it from the committed files.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | reference model, top-level testbench, SRAM models with a stuck cell, pad cell models for simulation |
| tests/ | unit testbenches, the peak search's window bounds against the rule (tests/peak/), and test inputs the project writes (tests/cases/) |
| constraints/ | one SDC per mode (func, shift, capture, bist) |
| flow/ | flow settings and the floorplan, pad ring, grid, scan, clock, routing, ECO, fill and hand-off scripts, and the check of a revision's bench runs on the RTL before it |
| tools/ | everything that names a particular tool |
| scripts/ | the floorplan and scan check, the own sign-off checks and their make include, the hand-off manifest, the IR drop maps, the GDS digest, the marker list of a KLayout report, release 1.4's power table by unit, clock-gate activity and port trace, and release 1.5's bond pad table and counted SRAM energy |
| sim/ | netlist simulations: scan flush with the per-edge clock count, start-up, BIST, lane count, shift power, and the timed scan and BIST runs |
| signoff/ | sign-off configuration, the specification's limits, the deck for the kit's recommended rule TM2.bR (signoff/rules/), open items |
| eco/ | release 1.2: the RTL, testbench and start-up patches, the patch file, the patch stage and its checks |
| grade/ | release 1.3: design file, settings, host output delays and their balance in the ECO, endpoint classes, and the bench patch |
| lowpower/ | release 1.4: design file, settings, RTL and bench patches, clock gate placement and power recovery hooks, power windows, activity and port trace rules |
| derivative/ | release 1.5: design file, settings, outline script, RTL and bench patches with revision 0x03's single-port patches, the clock leaf hook, half-aware stuck-cell model, macro list, bench, macro and power checks |
| revision3/ | release 1.6 and revision 0x03: design file, settings, RTL, bench and start-up patches |
| revision4/ | release 1.7 and revision 0x04: design file, settings and the layout's configuration file, RTL, bench and start-up patches, the peak search's window check and the records of release 1.7 |
| proofs/ | property proofs of mutant survivors |
| doc/ | specification and notes |
| runs/ | run table, records, sign-off figures (signoff.csv) and layout pictures |
