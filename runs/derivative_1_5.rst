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

The first placement's congestion was read before routing. Global route
used 11.1% of the routing resource against release 1.4's 9.6%, with the
same layers doing the work, and no gcell edge was over:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          490806         69676           14.20%             0 /  0 /  0
   Metal3          727037         84035           11.56%             0 /  0 /  0
   Metal4          859400        121846           14.18%             0 /  0 /  0
   Metal5         1250056        102825            8.23%             0 /  0 /  0
   TopMetal1         133642          6825            5.11%             0 /  0 /  0
   Total          3460941        385207           11.13%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (1584.0, 1080.0) (1612.8, 1108.8) um: 107% of what detailed routing can fill; 0.0% of the die is above 100%.

The tightest gcells lie over the history memory at the east end of the
channel, which wires can cross only on Metal5 and TopMetal1.

The first placement put the logic in the channel and beside the reference
macros. Global route had no overflow, and detailed route left no marker.

.. list-table::
   :header-rows: 1

   * - final layout
     - release 1.4 (lp-8)
     - release 1.5 (sp-2)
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
     - 788,565 um2
   * - utilization, start and final
     - 52.0% and 56.9%
     - 52.0% and 58.2%
   * - clock tree buffers (adc_clk)
     - 1,420 for 7,029 sinks
     - 1,550 for 6,871 sinks
   * - hold buffers
     - 3,070, 3.56% of cell area
     - 2,631, 3.17%
   * - routed wire length
     - 3,125,988 um
     - 2,783,170 um
   * - setup, flow's figure after the ECO
     - +0.753 ns
     - +0.718 ns
   * - fast hold, flow's figure after the ECO
     - +0.165 ns
     - +0.165 ns
   * - insertion, skew at the registers
     - 3.14 ns, 0.459 ns
     - 2.82 ns, 0.269 ns

The tree builder made 130 more buffers for 158 fewer sinks, all above the
leaves (450 against 322), and balanced the registers closer. In sp-1 it had
made 1,578, and the tree then drew 0.50 mW more than release 1.4's; in sp-2
the difference is 0.07 mW. We did not steer it.

Worst setup paths
-----------------

``make RELEASE=1.5 power-paths`` times sp-2's final database on the
sign-off's extraction at the slow corner. The worst paths are release
1.4's: the correlator's divider and the host outputs. The accumulator's new
adds into the write data, a 2:1 select and a 32-bit add after the macro's
registered word, have 1.28 ns to spare.

.. code-block:: text

   setup: endpoints below the bar
     mode     corner class               count    worst     total
     func     slow   correlator divider     48    0.718      0.00
     func     slow   output port            17    0.724      0.00
     func     slow   lane accumulator       14    1.079      0.00
     func     slow   peak search            44    1.142      0.00
     func     slow   accumulator             3    1.280      0.00
     func     slow   lane                    3    1.385      0.00
   setup: the 20 worst functional endpoints
        0.718  correlator divider u_core.u_corr.u_frac_div.state[1]/Q -> u_core.u_corr.u_frac_div.remainder[0]/D
        0.724  output port        u_core.u_report.host_valid/Q -> host_valid
        0.844  correlator divider u_core.u_corr.u_frac_div.state[1]/Q -> u_core.u_corr.u_frac_div.remainder[34]/D
        0.863  correlator divider u_core.u_corr.u_frac_div.state[1]/Q -> u_core.u_corr.u_frac_div.remainder[31]/D
        0.881  correlator divider u_core.u_corr.u_corr.data_q[2]/Q -> u_core.u_corr.u_frac_div.divisor[33]/D
        0.919  output port        u_core.u_report.host_data[8]/Q -> host_data[8]
        0.958  correlator divider u_core.u_corr.u_frac_div.state[1]/Q -> u_core.u_corr.u_frac_div.quotient[0]/D
        0.960  correlator divider u_core.u_corr.u_corr.data_q[2]/Q -> u_core.u_corr.u_frac_div.divisor[32]/D
        1.043  correlator divider u_core.u_corr.u_frac_div.state[1]/Q -> u_core.u_corr.u_frac_div.frac[6]/D
        1.069  correlator divider u_core.u_corr.u_frac_div.state[1]/Q -> u_core.u_corr.u_frac_div.remainder[1]/D
        1.079  lane accumulator   u_core.u_corr.group_first[0]/Q -> u_core.u_corr.gen_lane[0].u_lane.sum[31]/D
        1.103  correlator divider u_core.u_corr.u_corr.data_q[2]/Q -> u_core.u_corr.u_frac_div.divisor[31]/D
        1.108  output port        u_core.u_report.host_data[1]/Q -> host_data[1]
        1.114  output port        u_core.u_report.host_data[2]/Q -> host_data[2]
        1.120  correlator divider u_core.u_corr.u_frac_div.state[1]/Q -> u_core.u_corr.u_frac_div.remainder[4]/D
        1.132  correlator divider u_core.u_corr.u_frac_div.state[1]/Q -> u_core.u_corr.u_frac_div.remainder[18]/D
        1.138  correlator divider u_core.u_corr.u_frac_div.state[1]/Q -> u_core.u_corr.u_frac_div.remainder[20]/D
        1.142  correlator divider u_core.u_corr.u_frac_div.state[1]/Q -> u_core.u_corr.u_frac_div.frac[5]/D
        1.142  peak search        u_core.u_peak.u_frac_div.state[2]/Q -> u_core.u_peak.u_frac_div.remainder[13]/D
        1.145  peak search        u_core.u_peak.u_frac_div.state[2]/Q -> u_core.u_peak.u_frac_div.remainder[19]/D

The register names lose their synthesis suffixes here. On sp-1 the worst
path was the same divider at +0.620 ns.

Power
-----

Every figure in the first table is the sign-off's own (``make RELEASE=1.5
power-windows`` on sp-2, and release 1.4's lp-8 from runs/power_1_4.rst), at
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
     - 56.119
     - 5.300
     - 12.111
     - 3.976
     - 18.662
     - 16.069
     - 0.307%
   * - first shot, 1.4
     - 47.523
     - 5.068
     - 11.658
     - 3.573
     - 11.085
     - 16.139
     - 0.303%
   * - first shot, 1.5
     - 46.219
     - 5.120
     - 11.093
     - 3.040
     - 10.836
     - 16.130
     - 0.253%
   * - run average, 1.4
     - 29.298
     - 3.745
     - 5.926
     - 1.661
     - 1.525
     - 16.441
     - 0.158%
   * - run average, 1.5
     - 29.473
     - 3.602
     - 5.698
     - 1.400
     - 2.342
     - 16.432
     - 0.132%

The sign-off reads 56.12 mW in the second shot, over release 1.4's goal of
55.04 mW, and more than all of the rise is in the macros (+2.54 mW). On
sp-1 it read 56.64 mW. The kit's access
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
   u_core.u_accum.u_meas_b0.u_macro     RM_IHPSG13_1P_1024x64_c2_bm_bist    8.259     8.018  +0.241   0.340   10.141     +2.123
   u_core.u_accum.u_meas_b1.u_macro     RM_IHPSG13_1P_1024x64_c2_bm_bist    2.996     2.980  +0.016   0.025    5.258     +2.278
   u_core.u_accum.u_ref_b0.u_macro      RM_IHPSG13_2P_256x32_c2_bm_bist     5.894     5.751  +0.143   0.196    5.823     +0.072
   u_core.u_corr.u_corr.u_macro         RM_IHPSG13_1P_1024x32_c2_bm_bist    0.123     0.109  +0.014   0.021    0.777     +0.668
   u_core.u_corr.u_template.u_macro     RM_IHPSG13_1P_256x16_c2_bm_bist     1.391     1.386  +0.004   0.007    1.403     +0.016
   counted macro power 23.401 mW against 24.248 mW (-0.847 mW)

Counted, release 1.5's SRAMs draw 0.85 mW less than release 1.4's. The check
under-counts release 1.4 by 8.46 mW and release 1.5 by 5.16 mW, so it moves
the two releases 3.3 mW apart in the wrong direction.

The sign-off's goal stays at 55.04 mW and stays open (signoff/pending, as a
fault of the check). ``make RELEASE=1.5 macro-power-goal`` stands in for it.
Release 1.4's goal was set on the check's figures of release 1.2, whose
macros and accesses are release 1.4's (their macro figures agree to
0.002 mW), so on counted energy the same goal is 55.04 + 8.46 = 63.50 mW.
Release 1.5 counted is 56.12 + 5.16 = 61.28 mW on sp-2, 2.22 mW under it
(61.80 mW on sp-1). The same
count puts release 1.4 at 63.19 mW, so the released figures of every
release under-count the SRAMs (integration notes, section Single-port
derivative).

The same count in the other two windows, by hand with
``scripts/macro_power.py --window peak`` and ``--window workload`` on the
same runs, gives these totals:

.. list-table::
   :header-rows: 1

   * - window
     - release 1.4, sign-off
     - release 1.4, counted
     - release 1.5, sign-off
     - release 1.5, counted
   * - second shot
     - 54.73 mW
     - 63.19 mW
     - 56.12 mW
     - 61.28 mW
   * - first shot
     - 47.52 mW
     - 53.57 mW
     - 46.22 mW
     - 52.04 mW
   * - run average
     - 29.30 mW
     - 35.76 mW
     - 29.47 mW
     - 34.81 mW

Counted, release 1.5 draws 1.9, 1.5 and 1.0 mW less than release 1.4 in the
three windows.

By unit in the second shot (``make RELEASE=1.5 power-units`` on sp-2),
against release 1.4:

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
     - 1.108
     - 3.646
     - 0.807
     - 17.149
     - 22.710
     - 21.349
   * - correlator
     - 2.192
     - 7.127
     - 2.977
     - 1.513
     - 13.809
     - 13.550
   * - capture
     - 0.275
     - 0.760
     - 0.100
     - 0
     - 1.135
     - 1.205
   * - clock root
     - 1.368
     - 0
     - 0
     - 0
     - 1.368
     - 1.528
   * - other units
     - 0.345
     - 0.579
     - 0.092
     - 0
     - 1.016
     - 1.020
   * - pads
     - 0.013
     - 0
     - 0
     - 0
     - 16.082
     - 16.078

The accumulator's registers and logic fell by 1.27 mW with the pair
pipeline, while its macros rose by 2.54 mW on the sign-off's weighting, and
the clock root fell by 0.16 mW.

IR drop
-------

The grid, pads and straps are release 1.4's on a shorter core. The drop in
the second shot is 0.31% of the supply at 56.1 mW on sp-2, about 0.38% at
1.25 times that power (scaled), against the locked 1.6%. The worst point is
a clock buffer in the upper half of the channel, at (1,279, 1,716) um on
VDD.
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
   * - release 1.5, signoff-18 (twelve runs together)
     - 8 to 15
     - 27.4 s for all twelve
     -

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

``make RELEASE=1.5 proof-99`` and ``proof-103`` prove both equal to the
real accumulator at every output (runs/mutants.rst, section Release 1.5).
The draw of signoff-18, on the RTL with the groups traded, gave the same
survivors and counts.

Sign-off
--------

signoff-18 (``make RELEASE=1.5 signoff SIGNOFF_ARGS=--record`` on a clean
clone of commit ea5752b) rebuilt sp-2 equal by SHA-256, passed every own
check and bad case, and exited with 0. The sign-off gave SIGNOFF OPEN, 29
passed, with only the power goal open as a fault of its power check
(runs/signoff.rst). Its figures beside release 1.4's signoff-15:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (signoff-15)
     - release 1.5 (signoff-18)
   * - die area
     - 7,817,040 um2
     - 6,280,560 um2
   * - setup, slow, extracted
     - +0.830 ns
     - +0.785 ns
   * - hold, fast
     - +0.165 ns
     - +0.161 ns
   * - power, second shot, sign-off's figure
     - 54.73 mW
     - 56.12 mW (open)
   * - power, second shot, SRAMs counted
     - 63.19 mW
     - 61.28 mW
   * - IR drop, second shot
     - 0.33%
     - 0.31%
   * - shift power, drop at 1.25 times
     - 14.90 mW, 0.20%
     - 16.10 mW, 0.23%
   * - port skew (``adc_clk``), clock slew
     - 0.37 ns, 110 ps
     - 0.07 ns, 110 ps
   * - bench, coverage
     - 11 runs, 37.3 s; 99.3% and 98.9%
     - 12 runs, 27.4 s; 99.3% and 99.0%
   * - mutants
     - 27 of 30, 17 of 20
     - 27 of 30, 16 of 20
   * - worst antenna ratio, stricter rules
     - 199.6
     - 199.9

Shift power rose by 1.2 mW against release 1.4's. We did not trace the
cause; the drop stays at 0.23% of the supply against the 2% limit.

