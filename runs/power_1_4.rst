Power recovery of the 100 MHz part (release 1.4)
================================================

Release 1.4 is revision 0x02 laid out afresh for lower power at 10 ns, on
release 1.0's outline and pins and with release 1.1's spare clusters. This
record follows it from the start figure to the layout that the sign-off
judged. Every power figure below is the sign-off's own (``signoff run
signoff/edm_chip_1_4.toml --only power,ir``), at the typical corner and
100 MHz, in one of three windows of the workload run:

- second shot: frame 2's second shot, 255 cycles from
  ``second_start_ns`` to ``second_end_ns`` (756,865 to 759,415 ns), where
  both channels read, add and write every bin while frame 1 is fitted. This
  is release 1.4's window.
- first shot: the released window (``peak_start_ns`` to ``peak_end_ns``),
  frame 2's first shot, where the accumulators only write their bins.
- run average: the whole workload task (``workload_start_ns`` to
  ``workload_end_ns``, 143,580 cycles).

``make RELEASE=1.4 power-windows POWER_LAYOUT=...`` runs all three, and
``make RELEASE=1.4 power-units`` splits one run by unit (the unit of the
registers, gates or macros that a numbered cell drives; the tree above the
clock gates is the row root).

Start figure
------------

Release 1.2's final layout (its DEF and netlist equal to their release
record) in release 1.4's configuration (``make RELEASE=1.4 power-start``,
commit 34fe098):

.. list-table::
   :header-rows: 1

   * - window
     - total (mW)
     - clock
     - registers
     - logic
     - macros
     - pads
     - IR drop (worst rail)
   * - second shot
     - 57.589
     - 6.909
     - 13.993
     - 4.493
     - 16.118
     - 16.076
     - 0.346%
   * - first shot
     - 50.674
     - 6.752
     - 13.081
     - 3.618
     - 11.086
     - 16.137
     - 0.316%
   * - run average
     - 32.357
     - 5.368
     - 7.325
     - 1.700
     - 1.526
     - 16.439
     - 0.174%

The second shot draws 6.9 mW more than the released window, 5.0 mW of it in
the accumulator's macros, which now read every bin before writing it. Its
drop is 0.35%, or 0.43% at 1.25 times the power, against the 2% limit.

The goal of release 1.4 follows from the second-shot figure: 57.589 mW less
10% of its clock, register and logic power (6.909 + 13.993 + 4.493 =
25.395 mW), that is at most 55.049 mW. The configuration holds
``power_mw`` to 55.04.

By unit, in the second shot (mW):

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - registers
     - logic
     - macros
     - total
   * - accumulator
     - 1.200
     - 4.206
     - 1.284
     - 14.604
     - 21.294
   * - correlator
     - 2.171
     - 7.132
     - 2.979
     - 1.514
     - 13.796
   * - root (tree above the gates)
     - 2.216
     - 0
     - 0
     - 0
     - 2.216
   * - capture
     - 0.374
     - 0.799
     - 0.134
     - 0
     - 1.307
   * - register file
     - 0.286
     - 0.770
     - 0.005
     - 0
     - 1.061
   * - report
     - 0.212
     - 0.356
     - 0.009
     - 0
     - 0.577
   * - peak search
     - 0.190
     - 0.337
     - 0.009
     - 0
     - 0.536
   * - BIST
     - 0.115
     - 0.204
     - 0.001
     - 0
     - 0.320
   * - tracker
     - 0.080
     - 0.100
     - 0.060
     - 0
     - 0.240
   * - ring, clock and reset, scan outputs
     - 0.066
     - 0.090
     - 0.011
     - 0
     - 0.167
   * - pads
     - 0
     - 0
     - 0
     - 0
     - 16.077 (pads)

Nothing stays unattributed but the fill cells (0 mW), and 0.013 mW of
logic is shared between units because its output reaches more than one.

Clock gates and macros in the window
------------------------------------

``make RELEASE=1.4 power-activity`` traces the workload run on release
1.4's sources and counts, for every clock gate, the share of the window's
256 core edges in which it is open and the share in which at least one of
its registers changes. On revision 0x02's RTL in the second shot, 177 gates
hold 7,210 register bits, and 2,521 bits are clocked in an average cycle.
Twenty-three gates are open in every cycle while their registers change in
fewer than half of them (482 bits). The largest:

.. list-table::
   :header-rows: 1

   * - gate
     - bits
     - open
     - registers change
     - enable in revision 0x02
   * - ``u_regs.u_gate_ctrl``
     - 176
     - 1.000
     - 0.020
     - tied open
   * - ``u_peak.u_gate_ctrl``
     - 61
     - 1.000
     - 0.000
     - tied open
   * - ``u_bist.u_gate_ctrl``
     - 47
     - 1.000
     - 0.000
     - tied open
   * - ``u_corr.u_preload.u_gate_ctrl``
     - 39
     - 1.000
     - 0.312
     - tied open
   * - ``u_corr.u_gate_group``
     - 24
     - 1.000
     - 0.109
     - tied open
   * - ``u_tracker.u_gate_ctrl``
     - 22
     - 1.000
     - 0.000
     - tied open
   * - ``u_report.u_gate_host``
     - 17
     - 1.000
     - 0.000
     - tied open (it also clocks the ``host_clk`` output, so it stays)

The other busy gates change in nearly every cycle in which they are open
(``u_corr.u_gate_ctrl`` 202 bits, the accumulator pipelines 140 and 128
bits, ``u_capture.u_gate_ctrl`` 61 bits). The eight synchronizers must
sample in every cycle.

Reads, reads whose data a register of the requesting unit takes, and
writes, per macro (second shot; first shot; whole workload):

.. list-table::
   :header-rows: 1

   * - macro
     - second shot
     - first shot
     - workload
   * - ``u_meas_b0_lo``, ``u_meas_b0_hi`` (each)
     - 128 / 128 / 128
     - 0 / 0 / 128
     - 30,592 / 30,592 / 16,384
   * - ``u_meas_b1_lo``, ``u_meas_b1_hi`` (each)
     - 146 / 146 / 0
     - 146 / 146 / 0
     - 30,592 / 30,592 / 16,384
   * - ``u_ref_b0``
     - 253 / 253 / 249
     - 0 / 0 / 249
     - 4,096 / 4,096 / 4,096
   * - ``u_ref_b1``
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 4,096 / 4,096 / 4,096
   * - ``u_template``
     - 253 / 253 / 0
     - 252 / 252 / 0
     - 49,200 / 49,200 / 192
   * - ``u_corr``
     - 2 / 2 / 32
     - 1 / 1 / 32
     - 176 / 176 / 6,144
   * - ``u_history``
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 48 / 48 / 64

Every read reaches a register of the unit that asked for it. One step
further in, each correlator stream reads its bins in even and odd pairs, so
a stream of 63 samples that starts on an even bin reads 64 words and
delivers 63 (10 for 9 in the preload stream). That is one word in 64 of the
fit's reads of ``u_meas_b1``, about 0.05 mW in the second shot by those
macros' 3.2 mW. We did not remove it in release 1.4: it would need separate
enables for the two macros of a buffer at the ends of a stream, in the
correlator's stream logic, for 0.1% of the chip's power.

Attempts
--------

Every attempt was laid out to the final database (the whole layout takes
about five minutes here) and judged by the sign-off's power check in the
second shot on that database. Setup and hold figures come from the flow's
ECO stage on extracted wires unless the sign-off's timing is named. The
runs with a folder ``build/trial_*`` were made with the settings given on
make's command line, before they were written into the release's files.

lp-0: release 1.1's flow on revision 0x02
  ``make RELEASE=1.4 final`` before any change of this release: the same
  RTL and flow as release 1.2, but laid out afresh. 57.023 mW, with the
  clock at 6.225 mW and the tree above the gates (root) at 1.843 mW against
  release 1.2's 2.216 mW. Setup +1.263 ns. The tree builder aimed its leaves
  at a slew of 84 ps (the libraries' pace) and made 1,675 cells, 104 of them
  above the gates across 7 to 11 levels, 85 of those buf_8 and buf_16.

lp-1: tree without insertion delays (``build/trial_a``)
  Cause: the root balances the gates' subtrees. Fix tried: build the root as
  if every gate were a plain sink, for fewer padding buffers. Estimate:
  about half the root (0.9 mW). Result: the tree got larger (1,728 cells,
  232 mm of wire against 216 mm) with 1.34 ns of skew, and repair after the
  tree stood at -2.44 ns on the ADC input registers. Stopped at the tree.

lp-2: leaves at 0.15 ns of slew (``build/trial_b``)
  Cause: at 84 ps the leaves drive fewer pins over shorter wires than the
  fanout limit of 8 allows, and the levels above follow. Fix: the tree
  builder's slew aim at the registers set to 0.15 ns at the slow corner.
  Estimate: 10 to 15% fewer tree cells, 0.5 mW. Result: 1,463 cells,
  56.383 mW (clock 5.674 mW), setup +1.481 ns.

lp-3: lp-2 with power recovery on global routes (``build/trial_c``)
  Cause: logic and repair buffers draw 4.5 mW, and setup had over 1.2 ns
  to spare. Fix: ``repair_timing -recover_power 100`` on global routes with
  a floor of 0.5 ns, hold repaired again after it, and the ECO's setup
  margin at 0.30 ns (R14-3). Estimate: 10% of the logic, 0.4 mW. Result:
  514 buffers removed, 204 added and 1,243 cells made smaller, but only
  0.07 mW saved (56.315 mW, logic 4.449 against 4.506 mW), because most
  logic is already at the smallest size. Sign-off timing on this layout:
  setup +0.659 ns, fast hold +0.161 ns, clocks passed.

lp-4: leaves at 0.2 ns (``build/trial_d``)
  Estimate from lp-2: another 0.1 to 0.2 mW. Result: 1,412 cells, 56.166 mW
  (clock 5.499 mW, root 1.622 mW), setup +0.732 ns, clock slew at the
  registers 105.6 ps at the typical corner against 150 ps.

lp-5: leaves at 0.25 ns (``build/trial_e``)
  Result: 1,445 cells and 56.143 mW, 0.02 mW below lp-4, with 137.9 ps of
  clock slew against the 150 ps limit. Not taken: the gain is within the
  spread of one layout to the next, and the slew margin is small.

The flow of release 1.4 takes lp-4's settings: leaves at 0.2 ns
(tools/tools.mk), recovery down to 0.5 ns on global routes and the ECO at
0.30 ns (lowpower/release_1.4.mk). Hold repair is left to the flow: the hold
cells draw 0.31 mW in lp-4, four fifths of them buf_1 at 0.06 uW each, so a
cheaper choice could save at most a few hundredths of a milliwatt.

Data gating and macro accesses were estimated from the gate table and not
changed. The lanes' product and sum registers already sit behind gates on
their multiply and accumulate enables (open in 0.98 of the second shot's
cycles, changing in 0.89), the two dividers' data gates open in 0.04 and 0
of the cycles and the tracker's work gate in none, so holding their
operands would save at most the few hundredths of a milliwatt that their
inputs' wires draw. Every macro read is used by its unit (section Clock
gates and macros in the window); the one word in 64 that a correlator
stream reads and drops is left, at about 0.05 mW.

lp-6: RTL patch of new clock gates (commit 0d0f9c6, ``build/release_1.4``)
  Cause: the gate table above (register file, peak search and BIST
  controls open in every cycle with their registers at rest, 284 bits, and
  the report sequence). Fix: lowpower/release_1.4_rtl.patch (specification,
  section Low-power part), 327 bits behind gates that open only when their
  registers may change. Estimate: 4.5 uW a register clocked on every edge,
  1.5 mW. Result: 55.392 mW. The register file, peak search, BIST and
  report rows fell from 2.364 to 0.661 mW, 1.70 mW as estimated, but the
  clock network rose from 5.499 to 5.836 mW and the logic from 4.476 to
  4.768 mW in the other units. The tree had 1,596 cells against lp-4's
  1,412 and 228 mm of wire against 212 mm. The placer had left the clock
  gates on average 52 um from the middle of their registers, against 18 um
  in lp-4, and up to 390 um. Setup +0.784 ns, fast hold +0.167 ns. The
  goal was missed by 0.35 mW. The first shot was 48.154 mW and the run
  average 29.682 mW.

lp-7: clock gates moved to their registers (commit 31c919c)
  Cause: lp-6's tree spans the distance from each gate to its registers on
  every open cycle. Fix: before the tree is built, each clock gate moves to
  the median of its registers and the placement is legalized again
  (lowpower/pre_cts.tcl). Estimate: lp-4's tree size back, 0.3 mW. Result
  (``build/trial_f``): 1,420 tree cells and 220 mm, 54.728 mW, clock
  5.232 mW (root 1.529 mW), registers 12.554 mW, logic 4.745 mW. Before the
  ECO, hold at the fast corner stood at -0.011 ns in shift mode, since the
  gates' new places move the skew between their trees; the ECO on the
  sign-off's parasitics repaired it to +0.165 ns, with setup +0.723 ns and
  no router marker.

lp-8: design rules repaired by the ECO (commit 7747780)
  The whole sign-off of lp-7 (signoff-14, on a clean clone of 31c919c)
  failed one check, electrical::

    FAIL  electrical   21 of 37 items passed, 478 s
      fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_report.u_history.u_macro/A_BIST_ADDR[5] 0.8014 ns (at most 0.5952)
      fail capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer4608/X 351.8 fF (at most 300), rebuffer4114/X 313 fF (at most 300)

  Cause: recovery on global routes made drivers smaller on estimated wires,
  and the extracted wires then outgrew them. Trials lp-3 to lp-5 ran only
  the power, slack and clock checks, so this was first seen here. Fix: the
  ECO counts slew, capacitance and fanout violations on the sign-off's
  parasitics in every mode, and with ``ECO_DESIGN_RULES`` set (20 in
  release 1.4) runs ``repair_design`` to 20% inside each limit in the same
  round. It found 5 slew, 18 capacitance and 1 fanout violations, resized
  40 cells and added 41 buffers. Result, by the sign-off on this layout:
  electrical 37 of 37, setup +0.830 ns, fast hold +0.165 ns, 54.730 mW in
  the second shot.

Release 1.2 against release 1.4
-------------------------------

The figures below are lp-7's, built from commit 31c919c (``make
RELEASE=1.4 final`` in the working tree gave a final DEF equal by SHA-256 to
``build/trial_f``'s), in the three windows (``make RELEASE=1.4
power-windows``). lp-8 differs from it in the ECO's 81 cells, and its own
figures are given after the tables. By part (mW):

.. list-table::
   :header-rows: 1

   * - window
     - release
     - total
     - clock
     - registers
     - logic
     - macros
     - pads
     - IR drop
   * - second shot
     - 1.2
     - 57.589
     - 6.909
     - 13.993
     - 4.493
     - 16.118
     - 16.076
     - 0.346%
   * - second shot
     - 1.4
     - 54.728
     - 5.232
     - 12.554
     - 4.745
     - 16.119
     - 16.078
     - 0.330%
   * - first shot
     - 1.2
     - 50.674
     - 6.752
     - 13.081
     - 3.618
     - 11.086
     - 16.137
     - 0.316%
   * - first shot
     - 1.4
     - 47.520
     - 5.069
     - 11.658
     - 3.570
     - 11.085
     - 16.139
     - 0.303%
   * - run average
     - 1.2
     - 32.357
     - 5.368
     - 7.325
     - 1.700
     - 1.526
     - 16.439
     - 0.174%
   * - run average
     - 1.4
     - 29.298
     - 3.746
     - 5.927
     - 1.660
     - 1.525
     - 16.441
     - 0.158%

In the second shot release 1.4 saves 2.861 mW against the goal's 2.540 mW
(54.728 against 55.049 mW), 11.3% of release 1.2's clock, register and
logic power there. It saves 3.154 mW in the first shot and 3.059 mW over
the run, 9.5% of the run average. Macros and pads are unchanged, as they
follow the function. Logic rose by 0.25 mW, mostly in the accumulator,
where the new placement lengthened wires (lp-4 had 4.476 mW).

By unit, total power (mW):

.. list-table::
   :header-rows: 1

   * - unit
     - 1.2 second shot
     - 1.4 second shot
     - 1.2 first shot
     - 1.4 first shot
     - 1.2 run average
     - 1.4 run average
   * - accumulator
     - 21.294
     - 21.346
     - 15.401
     - 15.150
     - 3.941
     - 3.661
   * - correlator
     - 13.796
     - 13.549
     - 12.655
     - 12.417
     - 5.974
     - 5.780
   * - root (tree above the gates)
     - 2.216
     - 1.529
     - 2.216
     - 1.529
     - 2.216
     - 1.529
   * - capture
     - 1.307
     - 1.206
     - 1.316
     - 1.217
     - 0.817
     - 0.749
   * - register file
     - 1.061
     - 0.096
     - 1.064
     - 0.104
     - 1.030
     - 0.089
   * - report
     - 0.577
     - 0.394
     - 0.578
     - 0.396
     - 0.568
     - 0.384
   * - peak search
     - 0.536
     - 0.107
     - 0.567
     - 0.136
     - 0.639
     - 0.238
   * - BIST
     - 0.320
     - 0.002
     - 0.319
     - 0.002
     - 0.318
     - 0.002
   * - tracker
     - 0.240
     - 0.248
     - 0.238
     - 0.245
     - 0.247
     - 0.254
   * - ring, clock and reset, scan outputs
     - 0.180
     - 0.203
     - 0.192
     - 0.236
     - 0.178
     - 0.185
   * - pads
     - 16.077
     - 16.078
     - 16.137
     - 16.139
     - 16.440
     - 16.442

lp-8, the signed-off layout, differs by at most 3 uW in any part: 54.730 mW
in the second shot (clock 5.231, registers 12.555, logic 4.748 mW), 47.523
mW in the first shot and 29.298 mW over the run, with drops of 0.303% and
0.158% (``build/release_1.4/signoff/lp8``, ``lp8_first``, ``lp8_average``).

Cells, area and utilization
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-9, signoff-10)
     - release 1.4 (signoff-15)
   * - logic cells after synthesis (registers, clock gates)
     - 32,080 (7,139, 177)
     - 32,095 (7,140, 180)
   * - cell area, final
     - 816,406 um2
     - 804,955 um2
   * - starting utilization, final utilization
     - 52.0%, 57.2%
     - 52.0%, 56.9%
   * - hold buffers (of cell area), at SRAM inputs
     - 3.72%, 0.83%
     - 3.56%, 0.77%
   * - signal wire
     - 3.06 m
     - 3.13 m
   * - setup, fast hold (sign-off)
     - +1.454 ns, +0.155 ns
     - +0.830 ns, +0.165 ns

The whole sign-off of release 1.4 (signoff-15, runs/signoff.rst) passed on
lp-8 with every own check; its IR drop in the second shot is 0.33%, and its
shift power with random fill 14.90 mW against release 1.2's 14.70 mW, with
0.20% of drop at 1.25 times.

Worst setup paths before and after
----------------------------------

``make RELEASE=1.4 power-paths`` on sign-off's extraction, functional mode,
slow corner. Release 1.2 (start figure)::

     1.336  lane accumulator   u_core.u_corr.group_first[0]$_DFF_PN0_/Q -> u_core.u_corr.gen_lane[1].u_lane.sum[31]$_DFF_PN0_/D
     1.343  tracker            u_core.u_tracker.gain[2]$_DFF_PN0_/Q -> u_core.u_tracker.product_scaled[17]$_DFFE_PN0P_/D
     1.379  lane accumulator   u_core.u_corr.group_first[0]$_DFF_PN0_/Q -> u_core.u_corr.gen_lane[3].u_lane.sum[31]$_DFF_PN0_/D
     1.386  correlator divider u_core.u_corr.u_frac_div.state[0]$_DFFE_PN0P_/Q -> u_core.u_corr.u_frac_div.remainder[12]$_DFFE_PN0P_/D
     1.387  correlator divider u_core.u_corr.u_frac_div.state[0]$_DFFE_PN0P_/Q -> u_core.u_corr.u_frac_div.remainder[9]$_DFFE_PN0P_/D
     1.388  lane accumulator   u_core.u_corr.group_first[1]$_DFF_PN0_/Q -> u_core.u_corr.gen_lane[7].u_lane.sum[31]$_DFF_PN0_/D
     1.389  correlator divider u_core.u_corr.u_frac_div.state[0]$_DFFE_PN0P_/Q -> u_core.u_corr.u_frac_div.remainder[13]$_DFFE_PN0P_/D
     1.393  lane accumulator   u_core.u_corr.group_first[1]$_DFF_PN0_/Q -> u_core.u_corr.gen_lane[4].u_lane.sum[31]$_DFF_PN0_/D
     1.393  correlator divider u_core.u_corr.u_frac_div.state[0]$_DFFE_PN0P_/Q -> u_core.u_corr.u_frac_div.remainder[2]$_DFFE_PN0P_/D
     1.393  correlator divider u_core.u_corr.u_frac_div.state[0]$_DFFE_PN0P_/Q -> u_core.u_corr.u_frac_div.remainder[3]$_DFFE_PN0P_/D
     1.397  correlator divider u_core.u_corr.u_frac_div.state[0]$_DFFE_PN0P_/Q -> u_core.u_corr.u_frac_div.remainder[10]$_DFFE_PN0P_/D
     1.398  lane accumulator   u_core.u_corr.group_first[1]$_DFF_PN0_/Q -> u_core.u_corr.gen_lane[7].u_lane.sum[30]$_DFF_PN0_/D
     1.398  correlator divider u_core.u_corr.u_frac_div.state[0]$_DFFE_PN0P_/Q -> u_core.u_corr.u_frac_div.remainder[11]$_DFFE_PN0P_/D
     1.403  correlator divider u_core.u_corr.u_frac_div.state[0]$_DFFE_PN0P_/Q -> u_core.u_corr.u_frac_div.remainder[14]$_DFFE_PN0P_/D
     1.405  tracker            u_core.u_tracker.gain[2]$_DFF_PN0_/Q -> u_core.u_tracker.product_scaled[18]$_DFFE_PN0P_/D
     1.414  peak search        u_core.u_peak.u_frac_div.state[1]$_DFFE_PN0P_/Q -> u_core.u_peak.u_frac_div.remainder[5]$_DFFE_PN0P_/D
     1.416  peak search        u_core.u_peak.u_frac_div.state[1]$_DFFE_PN0P_/Q -> u_core.u_peak.u_frac_div.remainder[2]$_DFFE_PN0P_/D
     1.432  output port        u_core.u_report.host_data[8]$_SDFF_PP0_/Q -> host_data[8]
     1.434  peak search        u_core.u_peak.u_frac_div.state[1]$_DFFE_PN0P_/Q -> u_core.u_peak.u_frac_div.remainder[4]$_DFFE_PN0P_/D
     1.436  lane accumulator   u_core.u_corr.group_first[0]$_DFF_PN0_/Q -> u_core.u_corr.gen_lane[1].u_lane.sum[30]$_DFF_PN0_/D

Release 1.4 (lp-7)::

     0.723  tracker            u_core.u_tracker.best_residual[13]$_DFFE_PN0P_/Q -> u_core.u_tracker.product_scaled[17]$_DFFE_PN0P_/D
     0.740  tracker            u_core.u_tracker.best_residual[13]$_DFFE_PN0P_/Q -> u_core.u_tracker.product_scaled[18]$_DFFE_PN0P_/D
     0.812  output port        u_core.u_report.host_data[7]$_SDFF_PP0_/Q -> host_data[7]
     0.853  input port         adc_meas[7] -> u_core.u_ring.shift[33]$_DFF_PN0_/SCD
     0.895  correlator divider u_core.u_corr.u_corr.data_q[0]$_DFF_PN0_/Q -> u_core.u_corr.u_frac_div.divisor[32]$_DFFE_PN0P_/D
     0.929  correlator divider u_core.u_corr.u_corr.data_q[0]$_DFF_PN0_/Q -> u_core.u_corr.u_frac_div.divisor[33]$_DFFE_PN0P_/D
     0.951  output port        u_core.u_report.host_data[4]$_SDFF_PP0_/Q -> host_data[4]
     0.954  correlator divider u_core.u_corr.u_corr.data_q[0]$_DFF_PN0_/Q -> u_core.u_corr.u_frac_div.divisor[31]$_DFFE_PN0P_/D
     0.968  tracker            u_core.u_tracker.best_residual[13]$_DFFE_PN0P_/Q -> u_core.u_tracker.product_scaled[16]$_DFFE_PN0P_/D
     0.981  output port        u_core.u_report.host_data[3]$_SDFF_PP0_/Q -> host_data[3]
     0.984  output port        u_core.u_report.host_data[1]$_SDFF_PP0_/Q -> host_data[1]
     1.004  correlator divider u_core.u_corr.u_corr.data_q[0]$_DFF_PN0_/Q -> u_core.u_corr.u_frac_div.divisor[30]$_DFFE_PN0P_/D
     1.091  tracker            u_core.u_tracker.state[1]$_DFFE_PN0P_/Q -> u_core.u_tracker.best_residual[16]$_DFFE_PN0P_/D
     1.097  correlator divider u_core.u_corr.u_corr.data_q[0]$_DFF_PN0_/Q -> u_core.u_corr.u_frac_div.remainder[33]$_DFFE_PN0P_/D
     1.108  lane accumulator   u_core.u_corr.group_first[1]$_DFF_PN0_/Q -> u_core.u_corr.gen_lane[4].u_lane.sum[31]$_DFF_PN0_/D
     1.113  tracker            u_core.u_tracker.best_residual[13]$_DFFE_PN0P_/Q -> u_core.u_tracker.product_scaled[15]$_DFFE_PN0P_/D
     1.122  peak search        u_core.u_peak.u_frac_div.state[0]$_DFFE_PN0P_/Q -> u_core.u_peak.u_frac_div.remainder[4]$_DFFE_PN0P_/D
     1.123  peak search        u_core.u_peak.u_frac_div.state[0]$_DFFE_PN0P_/Q -> u_core.u_peak.u_frac_div.remainder[12]$_DFFE_PN0P_/D
     1.134  correlator divider u_core.u_corr.u_corr.data_q[0]$_DFF_PN0_/Q -> u_core.u_corr.u_frac_div.remainder[34]$_DFFE_PN0P_/D
     1.135  correlator divider u_core.u_corr.u_corr.data_q[0]$_DFF_PN0_/Q -> u_core.u_corr.u_frac_div.remainder[31]$_DFFE_PN0P_/D

Recovery and the slower clock edges spent about 0.6 ns of the worst slack,
as intended: the worst path keeps 0.72 ns, over twice the 0.30 ns bar. The
endpoints within 1.5 ns of failing grew from 35 to 132, most in the two
dividers and the peak search.

.. image:: edm_chip_1_4.png
