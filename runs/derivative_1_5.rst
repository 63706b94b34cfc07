Single-port derivative (release 1.5)
====================================

Release 1.5 is release 1.4's function on seven SRAMs and a smaller die. Each
measurement buffer is one single-port 1024x64 in place of two two-port
1024x32, the accumulator shares its port by read and write slots fixed to
the clock, and the die shrinks to what 52% starting utilization gives under
the west pad row. This record follows it from the first synthesis to the
layout that the sign-off judged. Layouts are built with ``make RELEASE=1.5
...`` in ``build/release_1.5``.

Outline
-------

The first synthesis of release 1.5's RTL (commit b664ac5) gave these
figures, beside release 1.4's:

.. list-table::
   :header-rows: 1

   * - synthesis
     - release 1.4
     - release 1.5
   * - logic cells
     - 32,095
     - 32,016
   * - registers
     - 7,140
     - 6,994
   * - clock gates
     - 180
     - 170
   * - cell area (um2)
     - 604,811
     - 598,748
   * - macros
     - 9, 1,510,693 um2
     - 7, 981,916 um2

The outline follows (``derivative/outline.tcl``, derived in the
specification, section Single-port derivative):

- The west row of 25 pads holds the die at 2,640 um. The ring takes 380 um
  on each side, which leaves 497 rows of 3.78 um (1,878.66 um).
- (598,748 + 981,916) / 0.52 = 3,039,738 um2 of core, so the core is 3,371
  sites of 0.48 um, 1,618.08 um wide.
- The die is 2,379 x 2,640 um, 6,280,560 um2, 19.7% below release 1.4's
  7,817,040 um2. That figure is the goal on ``die_area_um2`` in
  ``signoff/edm_chip_1_5.toml``.
- A strip (1P 1024x64, 10 um, 2P 256x32) is 1,497.3 um long and leaves
  120.8 um at its east end. The channel macros need 1,546.9 um of core
  width. The north and south pad rows need 1,120 um and get 1,739 um.

Layout
------

sp-1 (commit b664ac5 with the flow of 0e599ef) was the first layout of the
release's RTL. It took the floorplan as derived, release 1.4's flow settings
(leaf slew aim, clock gates at their registers, recovery on global routes
with the 0.5 ns floor, ECO at 0.30 ns with design-rule repair) and release
1.1's spare clusters, and it closed at once:

.. code-block:: text

   [INFO FLW-0943] Stitched 7054 scan flops into 8 chains of 882, 882, 882, 882, 882, 882, 881, 881 flops.
   [INFO FLW-0984] Placed 36 spare clusters of 19 cells, 9079 um2 (1.24% of 730706 um2 of placed logic); every register within 188 um of one.
   [INFO FLW-0951] Flow checks passed: constraints, 7 macros, supplies.
   overflow 0
   drc_markers 0

``make RELEASE=1.5 signoff`` on a clean clone of commit c5d18e6 (signoff-17)
rebuilt sp-1 equal by SHA-256 and found three faults, so we stopped it once
every group but the long ones had reported:

- The own target check failed its chain rule: ``group 2 holds 28.2% of the
  scan flops, outside 22..28%``. The single-port accumulator has 146
  registers fewer, all in group 0. The 30% limit held (28.2%), but the
  specification's rule did not. Commit 8b8ea54 has the accumulator and the
  correlator lanes trade groups (24.7, 25.5, 25.8 and 24.1%).
- The spare check found no spare table, since the placement stage wrote it
  for releases 1.1, 1.3 and 1.4 only.
- The sign-off's frozen check could not read release 1.0's DEF, the frozen
  start: ``unknown library cell referenced (RM_IHPSG13_2P_1024x32_c2_bm_bist)``.
  The configuration now reads that view too, and the check then passed on
  the same build, as did the macro, placement, routing and LVS groups.

Every other group that reported passed: lock, design, size, structure,
placement, antenna, crossings, equiv, bench, grid, parasitics, electrical,
corners, slack, power (56.64 mW, against the goal in signoff/pending),
clocks, exceptions, constrained and sdc.

sp-2 (commit 474098b) is sp-1 with the groups traded. Its global placement
left one register over the correlation memory, about 200 um from any free
row, and the spare search stopped (``FLW-0989``). The search now takes such
a register at the nearest free edge of the macro's halo, where the
legalizer puts it, and only where no spot within the radius serves it, so
releases 1.1 to 1.4 keep their clusters:

.. code-block:: text

   [INFO FLW-0943] Stitched 6992 scan flops into 8 chains of 874, 874, 874, 874, 874, 874, 874, 874 flops.
   [INFO FLW-0995] Register at (1443.165, 1514.420) um lies over a macro or halo after global placement and is taken at (1443.165, 1710.301) um.
   [INFO FLW-0984] Placed 39 spare clusters of 19 cells, 9836 um2 (1.34% of 731673 um2 of placed logic); every register within 190 um of one.
   overflow 0
   drc_markers 0

On sp-2 the own checks gave group shares of 24.1 to 25.8% (chain rules
pass), insertion 2.82 ns, hold buffers 3.17% of the cell area (0.51% at
the SRAMs), starting utilization 52.0%, and 39 spare clusters at 1.25%
with the farthest register 179 um from one.

The first placement put the logic in the channel and beside the reference
macros. Global route had no overflow, and detailed route left no marker.

.. list-table::
   :header-rows: 1

   * - final layout
     - release 1.4 (lp-8)
     - release 1.5 (sp-1)
   * - die (um)
     - 2,961 x 2,640 (7.82 mm2)
     - 2,379 x 2,640 (6.28 mm2)
   * - core (um)
     - 2,200.32 x 1,848.42 (4.07 mm2)
     - 1,618.08 x 1,878.66 (3.04 mm2)
   * - macro area
     - 1.511 mm2, 9 SRAMs
     - 0.982 mm2, 7 SRAMs
   * - cell area, final
     - 804,955 um2
     - 789,504 um2
   * - utilization, start and final
     - 52.0% and 56.9%
     - 52.0% and 58.3%
   * - clock tree buffers (adc_clk)
     - 1,420
     - 1,578
   * - hold buffers
     - 3,070, 3.56% of cell area
     - 2,562, 3.03%
   * - routed wire length
     - 3,125,988 um
     - 2,812,206 um
   * - setup, flow's figure after the ECO
     - +0.753 ns
     - +0.619 ns
   * - fast hold, flow's figure after the ECO
     - +0.165 ns
     - +0.165 ns
   * - insertion, skew at the registers
     - 3.14 ns, 0.459 ns
     - 2.76 ns, 0.249 ns

The tree builder made 158 more buffers for 158 fewer sinks, mostly above
the leaves (451 against 322), and balanced the registers closer. We did not
steer it, and it costs about 0.5 mW (section Power).

Worst setup paths
-----------------

``make RELEASE=1.5 power-paths`` times the final database on the sign-off's
extraction at the slow corner. The worst paths are release 1.4's, the
correlator's and peak search's dividers. The accumulator's new adds into
the write data, a 2:1 select and a 32-bit add after the macro's registered
word, have 1.02 ns to spare.

.. code-block:: text

   setup: endpoints below the bar
     mode     corner class               count    worst     total
     func     slow   correlator divider     49    0.620      0.00
     func     slow   peak search            36    0.748      0.00
     func     slow   accumulator             9    1.021      0.00
     func     slow   lane accumulator        7    1.043      0.00
     func     slow   tracker                21    1.127      0.00
     func     slow   output port             8    1.231      0.00
     func     slow   lane                    3    1.265      0.00
   setup: the 20 worst functional endpoints
        0.620  correlator divider u_core.u_corr.u_frac_div.state[1] -> u_core.u_corr.u_frac_div.frac[6]
        0.673  correlator divider u_core.u_corr.u_frac_div.state[1] -> u_core.u_corr.u_frac_div.remainder[28]
        0.710  correlator divider u_core.u_corr.u_frac_div.state[1] -> u_core.u_corr.u_frac_div.frac[0]
        0.720  correlator divider u_core.u_corr.u_frac_div.state[1] -> u_core.u_corr.u_frac_div.remainder[29]
        0.720  correlator divider u_core.u_corr.u_frac_div.state[1] -> u_core.u_corr.u_frac_div.frac[4]
        0.724  correlator divider u_core.u_corr.u_frac_div.state[1] -> u_core.u_corr.u_frac_div.frac[5]
        0.730  correlator divider u_core.u_corr.u_frac_div.state[1] -> u_core.u_corr.u_frac_div.remainder[31]
        0.731  correlator divider u_core.u_corr.u_frac_div.state[1] -> u_core.u_corr.u_frac_div.frac[3]
        0.737  correlator divider u_core.u_corr.u_frac_div.state[1] -> u_core.u_corr.u_frac_div.remainder[2]
        0.740  correlator divider u_core.u_corr.u_frac_div.state[1] -> u_core.u_corr.u_frac_div.remainder[4]
        0.742  correlator divider u_core.u_corr.u_frac_div.state[1] -> u_core.u_corr.u_frac_div.remainder[14]
        0.744  correlator divider u_core.u_corr.u_frac_div.state[1] -> u_core.u_corr.u_frac_div.remainder[26]
        0.747  correlator divider u_core.u_corr.u_frac_div.state[1] -> u_core.u_corr.u_frac_div.remainder[30]
        0.748  peak search        u_core.u_peak.u_frac_div.state[0] -> u_core.u_peak.u_frac_div.remainder[16]
        0.751  correlator divider u_core.u_corr.u_frac_div.state[1] -> u_core.u_corr.u_frac_div.remainder[12]
        0.754  correlator divider u_core.u_corr.u_frac_div.state[1] -> u_core.u_corr.u_frac_div.remainder[10]
        0.755  peak search        u_core.u_peak.u_frac_div.state[0] -> u_core.u_peak.u_frac_div.remainder[20]
        0.758  correlator divider u_core.u_corr.u_frac_div.state[1] -> u_core.u_corr.u_frac_div.remainder[25]
        0.759  correlator divider u_core.u_corr.u_frac_div.state[1] -> u_core.u_corr.u_frac_div.remainder[3]
        0.761  correlator divider u_core.u_corr.u_frac_div.state[1] -> u_core.u_corr.u_frac_div.remainder[11]

The register names lose their synthesis suffixes here.

Power
-----

Every figure in the first table is the sign-off's own (``make RELEASE=1.5
power-windows`` on sp-1, and release 1.4's lp-8 from runs/power_1_4.rst), at
the typical corner and 100 MHz, in the three windows of release 1.4's
record.

.. list-table::
   :header-rows: 1

   * - window, release
     - total (mW)
     - clock
     - registers
     - logic
     - macros
     - pads
     - IR drop (worst rail)
   * - second shot, 1.4
     - 54.730
     - 5.231
     - 12.555
     - 4.748
     - 16.119
     - 16.078
     - 0.330%
   * - second shot, 1.5
     - 56.640
     - 5.732
     - 12.167
     - 4.001
     - 18.663
     - 16.076
     - 0.321%
   * - first shot, 1.4
     - 47.523
     - 5.068
     - 11.658
     - 3.573
     - 11.085
     - 16.139
     - 0.303%
   * - first shot, 1.5
     - 46.694
     - 5.580
     - 11.113
     - 3.028
     - 10.838
     - 16.137
     - 0.257%
   * - run average, 1.4
     - 29.298
     - 3.745
     - 5.926
     - 1.661
     - 1.525
     - 16.441
     - 0.158%
   * - run average, 1.5
     - 29.988
     - 4.096
     - 5.708
     - 1.403
     - 2.342
     - 16.439
     - 0.142%

The sign-off reads 56.64 mW in the second shot, over release 1.4's goal of
55.04 mW, and all of the rise is in the macros (+2.54 mW). The kit's access
energies say the opposite: a pair of bins costs one 64-bit read (91.83 pJ)
and one write (110.92 pJ) where it cost two 32-bit reads (48.27 pJ each)
and two writes (58.92 pJ each), 5% less.

The cause is in the sign-off's power check. It gives each state of an SRAM
clock pin (``when`` ``A_MEN & A_WEN & !A_REN``, say) the product of its
pins' separate duties, as if the enables were independent. They are not. On
a two-port macro ``A_MEN`` and ``A_REN`` are one net, so a read in half the
cycles counts 0.25 instead of 0.5. On the single-port 1024x64 ``A_MEN`` is
high in every cycle of the filling buffer, reads and writes each take half,
and the three states that hold ``A_MEN`` get a quarter each, one of them a
read and write together that never happens. The check's figures for every
macro match that product to within the input pins' own power
(``scripts/macro_power.py``, which also counts the energy edge by edge):

.. code-block:: text

   macro                                cell                             sign-off estimated    rest allowed  counted correction
   u_core.u_accum.u_meas_b0.u_macro     RM_IHPSG13_1P_1024x64_c2_bm_bist    8.259     8.018  +0.242   0.341   10.141     +2.123
   u_core.u_accum.u_meas_b1.u_macro     RM_IHPSG13_1P_1024x64_c2_bm_bist    2.996     2.980  +0.016   0.025    5.258     +2.278
   u_core.u_accum.u_ref_b0.u_macro      RM_IHPSG13_2P_256x32_c2_bm_bist     5.893     5.751  +0.142   0.195    5.823     +0.072
   u_core.u_corr.u_corr.u_macro         RM_IHPSG13_1P_1024x32_c2_bm_bist    0.123     0.109  +0.014   0.021    0.777     +0.668
   u_core.u_corr.u_template.u_macro     RM_IHPSG13_1P_256x16_c2_bm_bist     1.391     1.386  +0.005   0.008    1.403     +0.016
   counted macro power 23.401 mW against 24.248 mW (-0.847 mW)

Counted, release 1.5's SRAMs draw 0.85 mW less than release 1.4's. The check
under-counts release 1.4 by 8.46 mW and release 1.5 by 5.16 mW, so it moves
the two releases 3.3 mW apart in the wrong direction.

The sign-off's goal stays at 55.04 mW and stays open (signoff/pending, as a
fault of the check). ``make RELEASE=1.5 macro-power-goal`` stands in for it.
Release 1.4's goal was set on the check's figures of release 1.2, whose
macros and accesses are release 1.4's (their macro figures agree to
0.002 mW), so on counted energy the same goal is 55.04 + 8.46 = 63.50 mW.
Release 1.5 counted is 56.64 + 5.16 = 61.80 mW, 1.70 mW under it. The same
count puts release 1.4 at 63.19 mW, so the released figures of every
release under-count the SRAMs (integration notes, section Single-port
derivative).

By unit in the second shot (``make RELEASE=1.5 power-units``), against
release 1.4:

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - registers
     - logic
     - macros
     - total 1.5
     - total 1.4
   * - accumulator
     - 0.993
     - 3.726
     - 0.878
     - 17.148
     - 22.745
     - 21.349
   * - correlator
     - 2.217
     - 7.125
     - 2.928
     - 1.514
     - 13.784
     - 13.550
   * - capture
     - 0.366
     - 0.764
     - 0.106
     - 0
     - 1.236
     - 1.205
   * - clock root
     - 1.782
     - 0
     - 0
     - 0
     - 1.782
     - 1.528
   * - other units
     - 0.364
     - 0.554
     - 0.089
     - 0
     - 1.007
     - 1.020
   * - pads
     - 0.011
     - 0
     - 0
     - 0
     - 16.087
     - 16.078

The accumulator's registers and logic fell by 1.12 mW with the pair
pipeline, and the tree's root and the correlator's leaves rose by
0.46 mW.

IR drop
-------

The grid, pads and straps are release 1.4's on a shorter core. The drop in
the second shot is 0.32% of the supply at 56.6 mW, about 0.40% at 1.25
times that power (scaled), against the locked 1.6%. The worst point is a
clock buffer in the upper half of the channel, at (1,153, 1,626) um on VDD.
Shift-mode drop with random fill is in section Sign-off.

Bench
-----

Release 1.5's bench is the locked bench, revision 0x02's patch, release
1.4's patch and release 1.5's own, which adds the run ``drain``. Times are
the simulator's CPU seconds that the sign-off sums against its 40 s bar.

.. list-table::
   :header-rows: 1

   * - bench
     - load average
     - eleven runs of release 1.4
     - drain
   * - release 1.5's RTL, working tree
     - 12 to 21
     - 24.7 s
     - 1.3 s
   * - release 1.4's RTL, same hour
     - 12 to 14
     - 26.8 s
     - none

The drain run fails on release 1.4's RTL, as it must (``make RELEASE=1.5
drain-bad``): reads 0 to 3 cycles after capture goes idle return the
previous shot's sum, for example ``read of 0x27ff 0 cycles after capture
went idle gave 0000016d, the model holds 000001fb``.

Mutants
-------

The draw on release 1.5's RTL (``signoff run signoff/edm_chip_1_5.toml
--only lock,design,bench,coverage,mutants`` at commit 29931d3) caught 27 of
30 over all modules and 16 of 20 in the control draw (bars 85% and 70%).
Over all modules the survivors are release 1.4's (0, 19, and 30, which is
release 1.4's 29). In the control draw 95 and 110 are the earlier releases',
103 is ``ring_issue`` stuck at 1 where it loads ``ring_is_ref`` (release
1.4's 102 and release 1.0's proved 102), and 99 is new: ``~meas_first``
stuck at 1 in the read request, so the first shot of a frame also reads the
words it overwrites. The sum ignores that read, the filling buffer has no
other reader, and a ring read waits for the accumulator, so no port can
show it.
