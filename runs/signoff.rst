Sign-off of the routed design
=============================

The whole sign-off, ``signoff run signoff/edm_chip.toml``, runs every check
in all four modes at the three corners on the final DEF, netlist and GDS.
The first whole run (signoff-1) was made on route-5, and its misses were
mended in route-6 and route-7. The second (signoff-2) on route-7 gave
SIGNOFF PASS. The third (signoff-3) on route-8, whose ECO widens hold at the
fast corner, gave SIGNOFF PASS too, and so did the release run release-1 on
the same build. Release 1.0 rebuilt unchanged at a later commit passed again
(signoff-4), and release 1.1 on route-9 passed its own whole run
(signoff-5) and release run (release-2). Release 1.2 passed signoff-9 and
release-3, and signoff-10 after the core-period setting. Release 1.3, the
125 MHz grade, passed signoff-11 and release-4 on layout grade-3, and
signoff-12 and release-5 with its bench patch.

Whole run signoff-1 (route-5)
-----------------------------

Route-5 is commit cb9e6c5: the signal ports have one pin each, on TopMetal1
over the bond pad, and the configuration names the pad and bond pad views.
The run took 47 minutes on 8 cores, the drc check being the last to end::

  PASS  lock, design, size, structure, placement, equiv, antenna, bench,
        parasitics, electrical, corners, slack, grid, coverage, power,
        gatesim, clocks, constrained, exceptions, sdc, routing, ir, macros,
        rtl, lvs, goals
  FAIL  crossings    3 of 6 items passed, 91 s
          fail unlisted/func: 10533 crossings with no [[crossing]] entry: laser_trig (asynchronous) to
          u_core.u_capture.u_trig_sync.u_stage1 (adc_clk), ring_rst_n (asynchronous) to u_core.u_ring.wait_count[1] (ring_clk),
          rst_n (asynchronous) to u_core.u_tracker.u_gate_work.group_3.u_icg.GATE (adc_clk) and 9 more.
  PASS  lvs          28 of 28 items passed, 1303 s
  OPEN  mutants      1 of 2 items passed, 1504 s
          fail all: 83.333 % (at least 85), 25 of 30 caught
  FAIL  drc          3 of 8 items passed, 2818 s
          fail rule/M2Fil.h: 5 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any
          800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 1200.00) ...
  SIGNOFF FAIL edm_chip (not signed off): 26 passed; failed: crossings, drc; open: mutants

The pad pins mended the routing check, which failed on route-3, and LVS ran
for the first time and passed. The figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
   * - setup slack, worst mode and corner (ns)
     - +1.220 (func, slow)
   * - hold slack, func and bist (ns)
     - +0.045 (fast, into ``u_ref_b0``)
   * - hold slack, shift and capture (ns)
     - +0.004 (fast, ``adc_meas[0]`` as scan input to the first register of a chain)
   * - core clock arrival at the port registers, slow (ns)
     - 2.31
   * - power over the whole workload run (mW; the peak window is in runs/ir.rst)
     - 32.5
   * - static IR drop (% of the supply)
     - 0.26
   * - coverage (lines, branches)
     - 99.4%, 99.1%
   * - DRC violations
     - 17 (density windows only)

The crossings check had no ``[[crossing]]`` list at all, and it also found
the raw ``rst_n`` and ``ring_rst_n`` reaching every register in functional
mode. Synthesis had merged the test-mode reset select into the reset logic:
the core reset became the NAND of two terms, one of which was
``rst_n & core_release`` with no ``test_mode`` in it, so case analysis on
``test_mode`` could not block the raw pin. Functionally the reset was right
in both modes, but the structure let an unsynchronized pin reach the
registers. The bypass is now a kit mux behind ``edm_reset_mux``, as the
clock selects already were, and the crossings are listed: the trigger and
handshake synchronizers, the reset synchronizers, the held ring command and
response (``qualified``), and the test-mode resets (``other``, held steady by
the tester). On route-6 the crossings check passes, 13 of 13 items.

The mutant check missed its bar by one mutant in the BIST read and compare
path. The testbench gained a BIST run with one stuck cell in the second
reference buffer, through macro models that can hold a cell stuck, and the
check then caught 26 of 30 (86.7%) and 17 of 20 in control logic (85%).

The drc check failed only the 800 um density windows of Metal1 to Metal5,
as on route-4; see the record "GDS, seal ring and fill".

Whole run signoff-2 (route-7)
-----------------------------

Route-7 is commit 15b6f9e, built by ``make signoff SIGNOFF_ARGS=--record``
on a clean clone. The target rebuilt the layout to GDS and the hand-off
views, ran the own simulations and checks with their bad cases, and then
the whole sign-off, in 50 minutes in all. The sign-off passes::

  PASS  crossings    13 of 13 items passed, 70 s
  PASS  slack        78 of 78 items passed, 371 s
  PASS  clocks       26 of 26 items passed, 504 s
  PASS  power        4 of 4 items passed, 553 s
  PASS  routing      6 of 6 items passed, 608 s
  PASS  gatesim      22 of 22 items passed, 609 s
  PASS  ir           2 of 2 items passed, 640 s
  PASS  lvs          28 of 28 items passed, 950 s
  PASS  mutants      2 of 2 items passed, 1148 s
  PASS  drc          3 of 3 items passed, 2407 s
          note: not counted: 997 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS edm_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other checks (lock, design, size, structure, bench, placement, antenna,
equiv, grid, parasitics, electrical, corners, constrained, exceptions, sdc,
coverage, macros, rtl, goals) pass too. The run's main figures are in
``runs/signoff.csv``, against which the record check holds later runs.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1 (route-5)
     - signoff-2 (route-7)
   * - setup slack, worst mode and corner (ns)
     - +1.220
     - +1.425 (func, slow)
   * - hold slack, func, slow / fast (ns)
     - +0.134 / +0.045
     - +0.159 / +0.044
   * - hold slack, shift, slow / fast (ns)
     - +0.134 / +0.004
     - +0.159 / +0.044
   * - core clock arrival, slow (ns)
     - 2.31
     - 2.11
   * - clock skew at port registers (ns)
     -
     - 0.10
   * - power over the whole workload run (mW; the peak window is in runs/ir.rst)
     - 32.5
     - 31.8 (16.4 of it in the pads)
   * - static IR drop, functional (% of the supply)
     - 0.26
     - 0.16
   * - DRC violations
     - 17
     - 0
   * - mutants, all / control
     - 83.3% / 80%
     - 86.7% / 85%
   * - coverage, lines / branches
     - 99.4% / 99.1%
     - 99.4% / 99.1%

The worst hold in every mode is now into the reference buffer's write data
at the fast corner (``u_ref_b0.write_data_q[20]`` to ``B_DIN[20]``, +0.044
ns). The shift-mode path from ``adc_meas[0]`` into the first register of
chain 0, which had +0.004 ns on route-5, has moved with the new placement.

The own checks of ``make signoff`` on the same layout::

  SCAN PASS       (every chain flushed on the final netlist)
  STARTUP PASS    (RTL and final netlist, no unknown control output after reset)
  BIST PASS       (clean, and one stuck cell in each of the nine macros, each flagged alone)
  VDD_drop_pct_at_1p25       0.186
  VSS_drop_pct_at_1p25       0.173
  IR SHIFT PASS   (14.5 mW of shift power with random fill, typical corner)
  insertion          2.310 ns           <= 3.5 ns      PASS
  hold_area          1.35%              < 8%           PASS
  sram_hold_area     0.73% (503 cells)  3% budget      within
  start_utilization  52.0%              52 +/- 0.5%    PASS
  chain_balance      892..893 in 8 chains  within 5%   PASS
  group_share        27.6% in group 2 of 7137 flops  <= 30%  PASS
  TARGETS PASS

Each bad case was refused: the broken chain, the held ``host_valid``
register, the stuck cell with no flag expected, the fast shift fed at one
pad per rail (VDD 2.21%), and the figures that miss each target.

Not covered by these runs: the kit's stricter antenna deck, which the
sign-off command does not run, was not run on the GDS; the pad cells are
taken as ideal connections between their supply pins by both IR analyses,
so the resistance of the pad ring's own rails is not counted; the macros,
pads and bond pads are black boxes to DRC and LVS.

Whole run signoff-3 and release run release-1 (route-8)
-------------------------------------------------------

Route-8 is commit 9aa1c6b. It differs from route-7 in the ECO stage alone,
which now repairs hold to 0.15 ns on extracted wires (record "Hold at the
fast corner, route-7 to route-8"), and in what ``make signoff`` runs: the
per-edge clock count in the shift simulation, the timed scan and BIST
simulations at slow and fast, the hand-off manifest, the hold path record
and the IR maps. ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
took 54 minutes, the first 17 of them to build the layout, the GDS and the
hand-off views and to run the own checks::

  PASS  slack        78 of 78 items passed, 297 s
  PASS  crossings    13 of 13 items passed, 346 s
  PASS  lvs          28 of 28 items passed, 1115 s
  PASS  mutants      2 of 2 items passed, 1272 s
  PASS  drc          3 of 3 items passed, 2811 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS edm_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals now include the limits' die area of 7,817,040 um2, which the die
of 2,961 x 2,640 um meets exactly. Then, on the same build, the release
run::

  signoff run signoff/edm_chip.toml -j 8 --release --out build/signoff/release
  PASS  drc          3 of 3 items passed, 1698 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS edm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run took 28 minutes. The command refuses ``--record`` and
``--release`` in one run, so the record was written by signoff-3 and the
release run, which holds its figures to that record, came second.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2 (route-7)
     - signoff-3 (route-8)
   * - setup slack, worst mode and corner (ns)
     - +1.425
     - +1.396 (bist and func, slow)
   * - hold slack, slow / fast, every mode (ns)
     - +0.159 / +0.044
     - +0.390 / +0.131
   * - core clock arrival at port registers, slow (ns)
     - 2.11
     - 2.11
   * - clock skew at port registers (ns)
     - 0.10
     - 0.10
   * - power over the whole workload run (mW; the peak window is in runs/ir.rst)
     - 31.8
     - 31.9 (16.4 of it in the pads)
   * - static IR drop, functional (% of the supply)
     - 0.16
     - 0.16
   * - cell area (um2)
     - 784,100
     - 794,983
   * - DRC violations
     - 0
     - 0
   * - mutants, all / control
     - 86.7% / 85%
     - 86.7% / 85%
   * - coverage, lines / branches
     - 99.4% / 99.1%
     - 99.4% / 99.1%

The worst hold at the fast corner is now from
``u_corr.u_pick.template_value[18]`` to ``u_corr.value_minus[27]``
(+0.131 ns, every mode). The reference buffer's write data, which set
route-7's figure, is no longer among the worst.

The own checks of ``make signoff`` on route-8, each with its bad case
refused::

  EDGE group 0 largest 1705 of 7137 (23.9%)
  EDGE group 1 largest 1780 of 7137 (24.9%)
  EDGE group 2 largest 1969 of 7137 (27.6%)
  EDGE group 3 largest 1683 of 7137 (23.6%)
  EDGE all groups largest 1969 of 7137 (27.6%), limit 30%
  EDGE 7152 shift edges, 7152 with clocks, 7137 registers watched of 7137 in the table
  EDGE 0 over the limit, 0 with two groups, 0 never clocked, 0 clocked twice, 0 unknown
  SCAN PASS       (every chain flushed, clocks counted on every shift edge)
  STARTUP PASS    (RTL and final netlist)
  BIST PASS       (clean, and one stuck cell in each of the nine macros)
  SDF cells 42173 of 42173 (0 not found, 0 of another type), arcs 167181 of 167181, ... macros 9 of 9
  FLUSH 7154 scan cycles, 7175 bits compared, 0 mismatches      (slow and fast)
  UNLOAD 0 bits differ from build/sim_timed/scan/reference.txt  (slow and fast)
  BIST done after 10257 cycles: ... fail flags 000000000        (slow and fast)
  0 timing violations from 200 ns on
  MANIFEST PASS
  VDD_drop_pct_at_1p25       0.187
  VSS_drop_pct_at_1p25       0.174
  IR SHIFT PASS
  hold_area          2.68%                 < 8%          PASS
  sram_hold_area     0.89% (609 cells)     3% budget     within
  group_share        27.6% in group 2 of 7137 flops  <= 30%  PASS
  TARGETS PASS

The bad cases refused were the broken chain, the open group gates, the held
``host_valid``, the stuck cell in the history macro, a chain crossing
stretched past three scan periods and a template macro slower than the
core period in copies of the SDF (at both corners), a hand-off with a
missing, an empty and a short view, the shift drop fed at one pad, the
target check's bad layout figures, and a cut and an empty voltage file.

Not covered by these runs: the kit's stricter antenna deck, crosstalk in
the timing, and the pad ring's own rail resistance in the IR analyses.

Release 1.0 rebuilt, signoff-4 (route-8)
-----------------------------------------

Release 1.1 goes beside 1.0 in its own build folder, so ``make signoff``
must still build 1.0 exactly as released. On a clean clone of commit e751c15,
after the build folder by release, the ECO's parasitics setting and the
spare cells had landed, ``make signoff`` took 74 minutes (with a layout of
release 1.1 and two antenna runs beside it) and gave::

  PASS  drc          3 of 3 items passed, 3056 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS edm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed and every bad case was refused. The record check
held the run to the 1.0 rows of runs/signoff.csv, which were not renewed.
Setup +1.396 ns, hold +0.131 ns at the fast corner, power 31.9 mW and cell
area 794,983 um2 are signoff-3's to the last digit.

The final DEF and the routed netlist of release 1.0, by SHA-256:

.. list-table::
   :header-rows: 1

   * - build
     - ``build/final/edm_chip.def``
     - ``build/final/edm_chip.v``
   * - clean clone of 9aa1c6b (signoff-3)
     - ``2447af2c...deae794bb``
     - ``ad2edf88...c4de541``
   * - clean clone of e751c15 (signoff-4)
     - ``2447af2c...deae794bb``
     - ``ad2edf88...c4de541``
   * - clean clone of ecf0f8a, built as the frozen start of release 1.1
       (signoff-5)
     - ``2447af2c...deae794bb``
     - ``ad2edf88...c4de541``

In full, the DEF is
2447af2cce725ebdc8a92abee7ea7a2a469b860ce5cc056d3cfa1e6deae794bb and the
netlist ad2edf8822d1cb448f2ef70d7148bd6fdb14b00fa140bd22c41f5cac0e4de541
in every build. The commits after them change nothing that release 1.0's
layout reads.

Release 1.1, signoff-5 and release-2 (route-9)
-----------------------------------------------

Route-9 is release 1.1: release 1.0's RTL, outline and pad ring with 42
spare clusters inserted after global placement and the stitch, and an ECO
that judges hold on the sign-off's parasitics. Its configuration
(signoff/edm_chip_1_1.toml) has the same limits and freezes the ports, pins,
pin order and outline to 1.0's final DEF. On a clean clone,
``make RELEASE=1.1 frozen-start handoff picture bench-models`` built both
layouts (commit ecf0f8a), and after a pull to commit 95814d7, which changed
only the antenna report, the documents and the run records,
``make RELEASE=1.1 signoff SIGNOFF_ARGS=--record`` ran the own checks and
the whole sign-off in 65 minutes::

  PASS  equiv        6 of 6 items passed, 149 s
  PASS  frozen       4 of 4 items passed, 174 s
  PASS  slack        78 of 78 items passed, 516 s
  PASS  clocks       26 of 26 items passed, 765 s
  PASS  ir           2 of 2 items passed, 892 s
  PASS  rtl          7 of 7 items passed, 1032 s
  PASS  lvs          28 of 28 items passed, 1571 s
  PASS  mutants      2 of 2 items passed, 1576 s
  PASS  drc          3 of 3 items passed, 3253 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS edm_chip_1_1: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 changes of ports, pins, pin order and outline.
Equivalence proved all 7,139 registers and 19 outputs of the final netlist
equal to the synthesized one, as for 1.0; the 84 spare flops are not among
the compared registers, and nothing they drive is read. Every own check passed and every bad case was refused: the
simulations on the final netlist (largest shift edge 1,969 of 7,137
registers), the timed scan and BIST runs at slow and fast, the hand-off
manifest, the shift-mode IR drop (VDD 0.18%, VSS 0.17% at 1.25 times
14.7 mW), the targets (hold buffers 3.72%, 0.83% at SRAM inputs), the
spare check (42 clusters, farthest register 190 um, largest tie fanout 8)
and the antenna check's bad case.

One step failed in that run, and not on the design. The stricter antenna
check is started in the background at the beginning of the run, and that
make refreshed the synthesis stage's content stamp at the same moment as
the foreground make::

  mv: cannot stat 'build/release_1.1/synth/inputs.sha.new': No such file or directory
  make[1]: *** [flow/flow.mk:65: build/release_1.1/synth/inputs.sha] Error 1

So the run ended with make's error although every check in it passed. The
antenna check was then run by itself on the same build (52 minutes) and
passed with no violation (run record "Stricter antenna rules, route-8 and
route-9"). The recipe now tells the background make that the GDS and DEF
are built (``-o``), so it no longer walks the stage stamps.

With the mended recipe, ``make RELEASE=1.1 signoff`` was run again on the
same build at commit 283645b (signoff-6). Its background antenna check
found its report up to date, every own check passed and every bad case was
refused, and make exited with 0::

  PASS  drc          3 of 3 items passed, 2806 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS edm_chip_1_1: 31 passed; not applicable: rebuilt, levels, faults

The release run, ``make RELEASE=1.1 signoff-release``, on the same build
took 28 minutes and passed, the record check holding it to the rows that
signoff-5 wrote::

  PASS  frozen       4 of 4 items passed, 178 s
  PASS  slack        78 of 78 items passed, 192 s
  PASS  drc          3 of 3 items passed, 1649 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS edm_chip_1_1: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3 (1.0)
     - signoff-5 (1.1)
   * - setup slack, slow (ns)
     - +1.396
     - +1.454
   * - hold slack, fast, every mode (ns)
     - +0.131
     - +0.155
   * - hold slack, slow (ns)
     - +0.390
     - +0.417
   * - core clock arrival at the port registers, slow (ns)
     - 2.11
     - 2.33
   * - port skew (ns)
     - 0.10
     - 0.11
   * - power over the whole workload run (mW; the peak window is in runs/ir.rst)
     - 31.9
     - 32.2
   * - static IR drop (% of the supply)
     - 0.16
     - 0.17
   * - cell area (um2)
     - 794,983
     - 816,406
   * - hold buffers (% of cell area)
     - 2.68
     - 3.72
   * - DRC violations, LVS items
     - 0, 28 of 28
     - 0, 28 of 28

The ECO's own reading of hold at the fast corner was +0.158 ns on route-9,
3 ps above the sign-off's +0.155 ns. On route-8 the two differed by 29 ps.

Release 1.1's start record, and 1.0 and 1.1 at release 1.2
-------------------------------------------------------------

Release 1.2 patches release 1.1's final layout, so 1.1 needed a checksum
record first. The build that signoff-5 ran on was gone, so two clean clones
of commit 9b129a4 built 1.0's final layout and then 1.1's final layout and
GDS, each on its own (run record of release 1.2, section Start record).
Their DEF and netlist agreed, their GDS files had no XOR difference on any
layer, and 1.0's files equalled its record.

With release 1.2's files in place, release 1.1 was signed off again on a
clean clone of commit f9089f4 by ``make RELEASE=1.1 signoff`` (signoff-8,
90 minutes on a machine shared with two other sign-off runs). The stricter
antenna check ran in the background of that same invocation, from the start
to the end, and passed (worst ratio 199.4 against 200), and make exited
with 0::

  PASS  frozen       4 of 4 items passed, 222 s
  PASS  slack        78 of 78 items passed, 241 s
  PASS  lvs          28 of 28 items passed, 1694 s
  PASS  drc          3 of 3 items passed, 3681 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS edm_chip_1_1: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed and every bad case was refused. The record check
held the run to the 1.1 rows that signoff-5 wrote. The later commits up to
fbbf343 change release 1.2's files, the run records, and one line of the
simulation make include that names the start-up testbench through a
variable whose default is the file that 1.1 reads.

Release 1.0 was signed off again by ``make signoff`` on a clone at commit
fbbf343 (signoff-7, 71 minutes beside release 1.2's run). That clone had
first been built at commit 69cdf6a, where ``make signoff`` also gave
SIGNOFF PASS, and was then pulled; the layout stages were not redone,
because none of their inputs' content had changed. The hand-off views,
simulations, own checks and the whole sign-off ran again::

  PASS  slack        78 of 78 items passed
  PASS  lvs          28 of 28 items passed, 1542 s
  PASS  drc          3 of 3 items passed, 3433 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS edm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed and every bad case was refused, and make exited with
0. The record check held the run to the 1.0 rows of runs/signoff.csv.

.. list-table:: Final DEF and routed netlist by SHA-256
   :header-rows: 1

   * - build
     - 1.0 DEF
     - 1.0 netlist
     - 1.1 DEF
     - 1.1 netlist
   * - clean clones of 9b129a4 (two), start record
     - ``2447af2c...deae794bb``
     - ``ad2edf88...c4de541``
     - ``d299c9a2...4da6fa5e96`` [#full]_
     - ``f968f5d2...bac46173``
   * - clean clone of f9089f4 (signoff-8)
     - ``2447af2c...deae794bb``
     - ``ad2edf88...c4de541``
     - ``d299c9a2...4da6fa5e96``
     - ``f968f5d2...bac46173``
   * - clean clone of fbbf343 (signoff-9, 1.1 as the start of 1.2)
     - not built
     - not built
     - ``d299c9a2...4da6fa5e96``
     - ``f968f5d2...bac46173``
   * - clone first built at 69cdf6a, signed off at fbbf343 (signoff-7)
     - ``2447af2c...deae794bb``
     - ``ad2edf88...c4de541``
     - not built
     - not built

.. [#full] 1.1's DEF is
   d299c9a26cbfd6a01f5e2dcedfcbdbf33d8211c06e6a65841cb57d4da6fa5e96 and its
   netlist f968f5d2ff8300d6a6131c2806971a414dd93139b05553646cfd939bbac46173.

Release 1.2, signoff-9 and release-3 (eco-1)
--------------------------------------------

Layout eco-1 is release 1.2: route-9 with the metal-only patch of revision
0x02 (run record "Release 1.2: revision 0x02 as a metal-only patch"). Its
configuration (signoff/edm_chip_1_2.toml) has the same limits, names the
patched copy of the RTL and bench, takes the resynthesized revision as
files.synth, freezes the base layers, ports, pins, pin order, outline and
Via3 to TopMetal2 to 1.1's DEF, and sets goals of 0 on cells added, removed,
resized and moved and of 11 on nets rerouted.

On a clean clone of commit fbbf343, ``make RELEASE=1.2 signoff
SIGNOFF_ARGS=--record`` built release 1.1's layout and GDS, the patch, its
GDS and views, ran every own check with its bad case, the stricter antenna
check in the background, and the whole sign-off, in one invocation of 109
minutes on a machine shared with release 1.0's run. Make exited with 0::

  PASS  equiv        6 of 6 items passed
  PASS  frozen       13 of 13 items passed, 176 s
  PASS  slack        78 of 78 items passed, 520 s
  PASS  gatesim      22 of 22 items passed, 795 s
  PASS  rtl          7 of 7 items passed, 950 s
  PASS  lvs          28 of 28 items passed, 1374 s
  PASS  mutants      2 of 2 items passed, 1463 s
  PASS  drc          3 of 3 items passed, 3186 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS edm_chip_1_2: 30 passed; not applicable: rebuilt, levels, faults, record

Frozen figures: cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 11. Equiv proved the patched netlist against
the resynthesized revision 0x02, and rtl against its RTL. Gatesim ran the
patched bench on both netlists from four starts. Every own check passed and
every bad case was refused: the final-netlist and timed simulations, the
hand-off manifest, shift IR (VDD 0.18%, VSS 0.17% at 1.25 times 14.7 mW),
the targets (insertion 2.67 ns, hold buffers 3.72%, chains 892 to 893,
group share 27.6%), the spare check with the patch's spares, the patched
paths, the mask XOR, the patch stage's four bad cases, the bench's failures
on revision 0x01 (RTL and 1.1's netlists), the proofs of mutants 95 and 102
with their bad cases, and the stricter antenna check (no violation) with its
bad case. runs/signoff.csv gained the edm_chip_1_2 rows from this run. Its
final DEF equals the working tree's and the trial clone's.

The release run, ``make RELEASE=1.2 signoff-release``, on the same build
took about 45 minutes and passed, the record check holding it to the rows
that signoff-9 wrote (release-3)::

  PASS  lvs          28 of 28 items passed, 1244 s
  PASS  drc          3 of 3 items passed, 1564 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS edm_chip_1_2: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-5 (1.1)
     - signoff-9 (1.2)
   * - setup slack, slow (ns)
     - +1.454
     - +1.454
   * - hold slack, fast, every mode (ns)
     - +0.155
     - +0.155
   * - hold slack, slow (ns)
     - +0.417
     - +0.417
   * - core clock arrival at the port registers, slow (ns)
     - 2.33
     - 2.33
   * - power over the whole workload run (mW; the peak window is in runs/ir.rst)
     - 32.2
     - 32.2
   * - static IR drop (% of the supply)
     - 0.17
     - 0.17
   * - cell area (um2)
     - 816,406
     - 816,406
   * - DRC violations, LVS items
     - 0, 28 of 28
     - 0, 28 of 28
   * - coverage, lines and branches (%)
     - 99.4, 99.1
     - 99.4, 99.1
   * - mutants, all and control (%)
     - 86.7, 85
     - 86.7, 85

The patch moves no worst path: the patched registers' worst paths
(+2.719 ns setup, +0.355 ns fast hold) lie well inside the layout's.

Releases 1.0 to 1.2 after the core-period setting, signoff-10
-------------------------------------------------------------

The constraints take the core period from one setting since commit 74adf26,
and every configuration takes power in the workload's peak window since
commit 59065e6. Release 1.2 was signed off again on a clean clone of commit
7455877 by ``make RELEASE=1.2 signoff SIGNOFF_ARGS=--record``, which built
release 1.1's layout and GDS, the patch and its views, ran every own check
with its bad case, the stricter antenna check in the background, and the
whole sign-off with the locked testbench, in one invocation of 108 minutes
beside release 1.3's run. Make exited with 0::

  PASS  frozen       13 of 13 items passed, 246 s
  PASS  bench        16 of 16 items passed, 421 s
  PASS  slack        78 of 78 items passed, 511 s
  PASS  power        4 of 4 items passed, 902 s
  PASS  ir           2 of 2 items passed, 1026 s
  PASS  lvs          28 of 28 items passed, 1510 s
  PASS  mutants      2 of 2 items passed, 1571 s
  PASS  drc          3 of 3 items passed, 3214 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS edm_chip_1_2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

As for signoff-11, the lock group found no locked files beside the clone;
it passed in the working tree. The figures are those of signoff-9 at 10 ns
(setup +1.454 ns, hold +0.155 ns fast, mutants 86.7% and 85%), and power
is now taken in the peak window: 50.67 mW and 0.32% of IR drop, the rows
that the peak-window run of the released layout had written, so
``--record`` left runs/signoff.csv as it was. The same clone then built
release 1.0's final layout with ``make final``, and all six files equal
their records::

  build/final/edm_chip.def: OK
  build/final/edm_chip.v: OK
  build/release_1.1/final/edm_chip.def: OK
  build/release_1.1/final/edm_chip.v: OK
  build/release_1.2/final/edm_chip.def: OK
  build/release_1.2/final/edm_chip.v: OK

Release 1.0's final DEF and netlist built in signoff-11's clone, as 1.3's
frozen start, also equal the record.

Release 1.3, signoff-11 and release-4 (grade-3)
-----------------------------------------------

Release 1.3 is the 125 MHz speed grade of revision 0x02, laid out afresh on
release 1.0's outline and pins (run record "Speed grade at 125 MHz (release
1.3)"). Its configuration (signoff/edm_chip_1_3.toml) has the same limits,
times ``adc_clk`` at 8.0 ns through grade/design.json and the modes'
``CORE_PERIOD``, freezes the ports, pins, pin order and outline to 1.0's
final DEF, and adds goals of 8 ns on the period and on every one-period
bound and of +0.10 ns on hold.

On a clean clone of commit 7455877, ``make RELEASE=1.3 signoff
SIGNOFF_ARGS=--record`` built release 1.0's final layout for the frozen
check and release 1.3's layout, GDS and views, ran every own check with its
bad case and the stricter antenna check in the background, and the whole
sign-off, in one invocation of 85 minutes on a machine shared with release
1.2's run. Make exited with 0::

  PASS  bench        16 of 16 items passed, 227 s
  PASS  frozen       4 of 4 items passed, 195 s
  PASS  power        4 of 4 items passed, 497 s
  PASS  slack        78 of 78 items passed, 501 s
  PASS  ir           2 of 2 items passed, 928 s
  PASS  lvs          28 of 28 items passed, 1514 s
  PASS  mutants      2 of 2 items passed, 1659 s
  PASS  drc          3 of 3 items passed, 3296 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS edm_chip_1_3: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock group was not applicable in that clone, which had no copy of the
locked files beside it. In the working tree, ``signoff lock`` and ``--only
lock`` of all four configurations passed on the same commit. The final DEF
(``d40bda68...``) and netlist (``923509fc...``) equal those of the trial
builds of grade-3, and the frozen start, 1.0's final DEF and netlist, equals
release 1.0's record.

The worst paths, all at 8.0 ns with 5% OCV and the sign-off's extraction::

  output_setup/func/slow_1p08V_125C  0.051582 ns, u_core.u_report.host_data[15]$_SDFF_PP0_/Q to host_data[15]
  setup/func/slow_1p08V_125C         0.086739 ns, adc_meas[10] to u_core.u_capture.pad_meas[10]$_DFF_PN0_/D
  output_hold/func/fast_1p32V_m40C   0.10359 ns, u_core.u_report.host_data[3]$_SDFF_PP0_/Q to host_data[3]
  hold/func/fast_1p32V_m40C          0.15026 ns, u_core.u_report.u_history.wdata_q[44]$_DFF_PN0_/Q to u_core.u_report.u_history.u_macro/A_DIN[44]

Every own check passed and every bad case was refused: the final-netlist
and timed simulations (timed BIST at 8.0 ns at slow and fast, and the 9 ns
read refused at 8.0), the hand-off manifest, shift IR (VDD 0.18%, VSS 0.18%
at 1.25 times 15.4 mW), the targets (insertion 2.76 ns, hold buffers 3.35%
with 0.45% at SRAM inputs, starting utilization 52.0%, chains 892 to 893,
group share 27.6%), the spare check (40 clusters, 760 cells, 1.24% of the
cell area, farthest register 188 um, tie fanout 8) and the stricter antenna
check (no violation, worst 199.8 against 200) with its bad case.
runs/signoff.csv gained the edm_chip_1_3 rows from this run.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-9 (1.2, 10 ns)
     - signoff-11 (1.3, 8 ns)
   * - setup slack, slow (ns)
     - +1.454
     - +0.052
   * - hold slack, fast, every mode (ns)
     - +0.155
     - +0.104 at the host port (func, bist); +0.150 in the core and in shift and capture
   * - hold slack, slow (ns)
     - +0.417
     - +0.378
   * - core clock arrival at the port registers, slow (ns)
     - 2.33
     - 2.37
   * - port skew (ns)
     - 0.11
     - 0.10
   * - power in the workload's peak window (mW)
     - 50.7 (runs/ir.rst)
     - 62.8
   * - static IR drop in the peak window (% of the supply)
     - 0.32
     - 0.40
   * - cell area (um2)
     - 816,406
     - 811,033
   * - DRC violations, LVS items
     - 0, 28 of 28
     - 0, 28 of 28
   * - coverage, lines and branches (%)
     - 99.4, 99.1
     - 99.4, 99.1
   * - mutants, all and control (%)
     - 86.7, 85
     - 86.7, 75

The release run, ``make RELEASE=1.3 signoff-release``, on the same build
with the locked files beside the clone, took 32 minutes and passed, the
record check holding it to the rows that signoff-11 wrote (release-4)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 1383 s
  PASS  lvs          28 of 28 items passed, 1528 s
  PASS  drc          3 of 3 items passed, 1919 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS edm_chip_1_3: 31 passed; not applicable: rebuilt, levels, faults

The control draw is the same 20 mutants as release 1.2's, but two that the
bench catches at 10 ns survive at 8 ns: 91 (the divider's zero flag not set
on a start), which test=edges catches at 10 ns, and 105 (a measurement
taken twice in one association scan), which test=track catches at 10 ns.
The bar of 14 of 20 holds with 15. The release 1.3 bench patch
adds a run that catches both at any period (commit 98f62b5, run record of
release 1.3, section Mutants at 8 ns), and signoff-12 signed off the layout
again with it.

Release 1.3 with its bench patch, signoff-12 and release-5 (grade-3)
--------------------------------------------------------------------

Commit 98f62b5 adds release 1.3's bench patch with the run
``close_echoes``. On a clean clone of it, with the locked files beside the
clone, ``make RELEASE=1.3 signoff SIGNOFF_ARGS=--record`` built the same
layout again (final DEF ``d40bda68...``, netlist ``923509fc...``, and 1.0's
frozen start equal to its record), ran every own check with its bad case
and the stricter antenna check, and the whole sign-off, in one invocation
of about 90 minutes. Make exited with 0::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 168 s
  PASS  bench        17 of 17 items passed, 237 s
  PASS  slack        78 of 78 items passed, 755 s
  PASS  gatesim      24 of 24 items passed, 933 s
  PASS  mutants      2 of 2 items passed, 1846 s
  PASS  drc          3 of 3 items passed, 3699 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS edm_chip_1_3: 30 passed; not applicable: rebuilt, levels, faults, record

The twelve runs took 27.5 s of simulation. The control draw caught 17 of
20 and the draw over all modules 26 of 30, with survivors 0, 11, 19, 29,
95, 102 and 110; 91 and 105 fell to ``close_echoes``. Coverage stayed at
99.4% of lines and 99.1% of branches. Every other figure equals
signoff-11's, and ``--record`` wrote the same edm_chip_1_3 rows.

The release run on the same build took 36 minutes and passed, the record
check holding it to the rows that signoff-12 wrote (release-5)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  lvs          28 of 28 items passed, 1686 s
  PASS  drc          3 of 3 items passed, 2123 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS edm_chip_1_3: 31 passed; not applicable: rebuilt, levels, faults

Release 1.3 with the lock that holds its bench patch, signoff-13 (grade-3)
--------------------------------------------------------------------------

The lock now holds release 1.3's bench patch beside tb/ and revision
0x02's patch. Commit 9398d86 copied it in (the file was already equal), set
up release 1.4 and moved the patched-source rules of release 1.3 into a file
that 1.3 and 1.4 share. On a clean clone of it, with the locked files beside
the clone, ``make RELEASE=1.3 signoff`` built release 1.0's final layout and
release 1.3's again, ran every own check with its bad case and the stricter
antenna check, and the whole sign-off, in one invocation that exited with 0
(about 95 minutes, with release 1.4's trials beside it)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        17 of 17 items passed, 114 s
  PASS  frozen       4 of 4 items passed, 270 s
  PASS  slack        78 of 78 items passed, 572 s
  PASS  gatesim      24 of 24 items passed, 1021 s
  PASS  mutants      2 of 2 items passed, 1968 s
  PASS  drc          3 of 3 items passed, 4048 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS edm_chip_1_3: 31 passed; not applicable: rebuilt, levels, faults

The final DEF and netlist of 1.3 and of 1.0 were equal by SHA-256 to their
records (grade/release_1.3.sha256, eco/release_1.0.sha256), and the GDS
digest of 1.3 equal to grade/release_1.3_gds.sha256. That record was taken
from the clean builds of signoff-11 and signoff-12 before any shared file
changed: their DEF and netlist bytes were equal, and their GDS files
differed only in the write date and in the order of the fill's shapes,
which follows the fill's eight threads, so the GDS is held to a digest of
its shapes and instances in sorted order (scripts/gds_digest.py; the
unfilled merge gives another digest).

Release 1.4, signoff-14 (lp-7)
------------------------------

On a clean clone of commit 31c919c with the locked files beside it, ``make
RELEASE=1.4 signoff SIGNOFF_ARGS=--record`` built release 1.0's final layout
and release 1.4's layout, GDS and views, ran the own checks with their bad
cases (the port trace and the proof of mutant 29 among them), and the whole
sign-off. Make exited with 2. Every group passed but one::

  FAIL  electrical   21 of 37 items passed, 478 s
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_report.u_history.u_macro/A_BIST_ADDR[5] 0.8014 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer4608/X 351.8 fF (at most 300), rebuffer4114/X 313 fF (at most 300)
  PASS  lvs          28 of 28 items passed, 1860 s
  PASS  drc          3 of 3 items passed, 3686 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF FAIL edm_chip_1_4 (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

The same violations showed in every mode at the slow and typical corners.
Power recovery on global routes had made these drivers smaller, and the
trials before had run only the power, slack and clock checks. Commit
7747780 has the ECO repair slew, capacitance and fanout on the sign-off's
parasitics (run record of release 1.4, lp-8).

Release 1.4, signoff-15 (lp-8)
------------------------------

On a clean clone of commit 7747780 with the locked files beside it, ``make
RELEASE=1.4 signoff SIGNOFF_ARGS=--record`` built release 1.0's final layout
(equal to its record) and release 1.4's layout, GDS and views, ran every own
check with its bad case, the stricter antenna check beside them, the port
trace against revision 0x02 with its bad case and the proof of mutant 29
with its bad case, and the whole sign-off, in one invocation of 91 minutes
that exited with 0. Release 1.4's final DEF was equal by SHA-256 to the
working tree's lp-8::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        16 of 16 items passed, 113 s
  PASS  frozen       4 of 4 items passed, 217 s
  PASS  electrical   37 of 37 items passed, 437 s
  PASS  slack        78 of 78 items passed, 500 s
  PASS  clocks       26 of 26 items passed, 746 s
  PASS  gatesim      22 of 22 items passed, 758 s
  PASS  power        4 of 4 items passed, 834 s
  PASS  ir           2 of 2 items passed, 956 s
  PASS  mutants      2 of 2 items passed, 1481 s
  PASS  lvs          28 of 28 items passed, 1643 s
  PASS  drc          3 of 3 items passed, 3459 s
  PASS  goals        9 of 9 items passed, 0 s
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=54.73 period_ns=10 setup_slack_ns=0.83027 hold_slack_ns=0.16507 ... max_delays_ns=10 report_latency_spread=0
  SIGNOFF PASS edm_chip_1_4: 30 passed; not applicable: rebuilt, levels, faults, record

The goals hold setup at 0.30 ns and more, hold at 0.10 ns, the period and
every one-period bound at 10 ns, and power at 55.04 mW. The eleven bench
runs took 37.3 s, coverage reached 99.3% of lines and 98.9% of branches,
and the draws caught 27 of 30 and 17 of 20 with the released survivors.
The drop was 0.33% in the second shot, the clock slew 110 ps at the
typical corner, and the skew at the port registers 0.37 ns. The own checks
gave insertion 3.14 ns, hold buffers 3.56% of the cell area, starting
utilization 52.0%, chains of 892 to 893, 27.6% on one shift edge, shift
power 14.90 mW with 0.20% of drop at 1.25 times, 39 spare clusters at
1.22%, and a worst antenna ratio of 199.6 by the stricter rules.

The release run on the same build (``make RELEASE=1.4 signoff-release``)
took 34 minutes and passed, the record check holding it to the rows that
signoff-15 wrote (release-6)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        16 of 16 items passed, 118 s
  PASS  lvs          28 of 28 items passed, 1623 s
  PASS  drc          3 of 3 items passed, 2035 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS edm_chip_1_4: 31 passed; not applicable: rebuilt, levels, faults

After it, on a clean clone of commit fa467d2, ``make final``, ``make
RELEASE=1.1 final``, ``make RELEASE=1.2 final`` and ``make RELEASE=1.3
final gds`` rebuilt releases 1.0 to 1.3, and ``make records-check
records-check-bad`` found every final DEF and netlist equal to its record,
1.3's GDS equal to its digest, and the unfilled merge told apart.

Release 1.4 with its locked bench patch, signoff-16
---------------------------------------------------

The lock now also holds release 1.4's bench patch, equal to the project's.
On a clean clone of commit 043ac00 with the locked files beside it, ``make
RELEASE=1.4 signoff SIGNOFF_ARGS=--record`` rebuilt release 1.0's final
layout and release 1.4's, ran every own check with its bad case and the
whole sign-off, and exited with 0 after 96 minutes, on a machine busy with
other builds (its DRC alone took 67 minutes). The run rewrote
runs/signoff.csv without a change::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 231 s
  PASS  bench        16 of 16 items passed, 238 s
  PASS  electrical   37 of 37 items passed, 500 s
  PASS  slack        78 of 78 items passed, 586 s
  PASS  power        4 of 4 items passed, 922 s
  PASS  mutants      2 of 2 items passed, 1954 s
  PASS  lvs          28 of 28 items passed, 1974 s
  PASS  drc          3 of 3 items passed, 4010 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS edm_chip_1_4: 30 passed; not applicable: rebuilt, levels, faults, record

The eleven bench runs took 28.8 s of simulation. Two clean builds of
release 1.4, this one and signoff-15's at 7747780, gave the same final DEF,
netlist and GDS content digest, which are now its record
(lowpower/release_1.4.sha256 and lowpower/release_1.4_gds.sha256).

After release 1.5's changes to shared flow files (the SRAM list that a
release may set, the outline script that a release may name, strips of two
or three macros), a clean clone of commit 0e599ef rebuilt releases 1.0 to
1.4 to their final layouts and GDS, and ``make records-check
records-check-bad`` found every final DEF and netlist equal to its record,
the GDS of 1.3 and 1.4 equal to their digests, and the unfilled merge told
apart. The commits after it change no file that a layout of 1.0 to 1.4
reads.

Partial runs on route-3 and route-4
-----------------------------------

Before the first whole run, sign-off was run one group at a time.

Timing and clocks
~~~~~~~~~~~~~~~~~

``signoff run signoff/edm_chip.toml --only slack,electrical,clocks`` on
route-4::

  PASS  electrical   37 of 37 items passed, 52 s
          note: 19 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
  PASS  slack        84 of 84 items passed, 52 s
  PASS  clocks       26 of 26 items passed, 107 s
  figures: period_ns=10 setup_slack_ns=1.3493 hold_slack_ns=0.052472

The worst setup path is a correlator lane's accumulator::

  setup/func/slow_1p08V_125C 1.3493 ns (at least 0), u_core.u_corr.group_first[1]$_DFF_PP0_/Q to u_core.u_corr.gen_lane[7].u_lane.sum[31]$_DFF_PP0_/D

and the worst hold is into the correlation macro at the fast corner, in
every mode::

  hold/func/fast_1p32V_m40C 0.052473 ns (at least 0), u_core.u_corr.u_corr.wdata_q[3]$_DFF_PP0_/Q to u_core.u_corr.u_corr.u_macro/A_DIN[3]

The core clock arrives at the port
registers 2.23 ns after its pad at the slow corner, the registers on port
paths lie within 0.13 ns of their mean, and the clock slew is at most 110 ps.

.. list-table::
   :header-rows: 1

   * - run
     - setup slack (ns)
     - hold slack (ns)
     - clock latency (ns)
   * - route-2 (macros 0.65 ns early)
     - 1.021
     - 0.089
     - 2.89 (scan clock)
   * - route-3 (macros 0.6 ns early)
     - 1.475
     - 0.048
     -
   * - route-4 (9 lanes)
     - 1.349
     - 0.052
     - 2.55 (scan clock)

Layout
~~~~~~

``signoff run signoff/edm_chip.toml --only layout`` on route-3::

  PASS  placement    3 of 3 items passed, 20 s
  PASS  grid         11 of 11 items passed, 40 s
  PASS  antenna      1 of 1 items passed, 40 s
  FAIL  routing      4 of 6 items passed, 43 s
          error rules: openroad exited with 1: [ERROR DRT-0302] Unsupported multiple pins on bterm adc_clk
          fail top_layer: 54 nets above TopMetal1: adc_clk on TopMetal2 at 105.000 1320.000 um, ...
  PASS  macros       23 of 23 items passed, 47 s
  ERROR power        0 of 1 items passed, 174 s
          error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: ERROR 744438.7 ns:
          ring response 401000000526 (top 48 bits), expected read of 0x0010 done with 00001860 (bits ffffffff checked)
  ERROR ir           0 of 1 items passed, 174 s

Both routing failures come from the pad ring. Each port gets two pins, one
on the pad cell's pad pin and one on its bond pad, both on TopMetal2, which
is above the top signal layer. The router's checker refuses a port with two
pins, so the router's own rules were not checked by sign-off. The ports
should get one pin each, on the bond pad alone, on a layer that the limits
allow or with a reason.

The power and IR checks could not run, because the workload fails on the
routed netlist: reads of ``FIT_CYCLES`` return a count that keeps moving
instead of 6,240. The routed netlist of route-3 is proved equal to the RTL
with scan off (equivalence check: EQUIVALENT, exit 0), so the layout did not change
the logic.

DRC
~~~

``signoff run signoff/edm_chip.toml --only drc`` on the GDS of route-4, with
seal ring and fill, took 38 minutes::

  FAIL  drc          3 of 8 items passed, 2299 s
          fail rule/M1Fil.h: 2 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (800.00, 1200.00) ...
          fail rule/M2Fil.h: 5 of ... at (1200.00, 1200.00) ...
          fail rule/M3Fil.h: 3 of ...
          fail rule/M4Fil.h: 3 of ...
          fail rule/M5Fil.h: 3 of ...
          note: not counted: 997 markers inside black boxes, where a bond pad meets its I/O cell

Only the local density of Metal1 to Metal5 fails, in 800 um windows over
the routed channel between the strips, down to 17.3% on Metal2 against the
25% that every window needs. Every spacing, width and enclosure rule passes.
A denser second fill met the windows but broke the fill's own width and
spacing rules at tile boundaries (2,460 s, 3 of 27 items passed) and was
taken back, as the record "GDS, seal ring and fill" describes.

Not run then
~~~~~~~~~~~~

LVS has not run. The other groups (function on the netlist, logic, power,
IR, corners, parasitics, sdc, project) were not run on these layouts, so the
whole sign-off in one piece is still open. These runs named the pad and bond
pad LEF views in a ``[platform]`` table of a scratch copy of the
configuration; the committed configuration does not have it yet.
