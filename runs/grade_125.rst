Speed grade at 125 MHz (release 1.3)
====================================

Release 1.3 is revision 0x02 laid out afresh for an 8.0 ns core clock, on
release 1.0's outline and pins and with release 1.1's spare clusters. This
record follows it from the start figure to the layout that the sign-off
judged. Endpoint tables come from ``make RELEASE=1.3 grade-paths``, which
times one corner a session on sign-off's extraction (or on the stage's
estimate before routing) and sorts the endpoints by unit.

Start figure
------------

Release 1.2's final layout, timed by the sign-off at 8.0 ns (``signoff run
signoff/edm_chip_1_3.toml --only timing -D layout=build/release_1.2 --out
build/release_1.3/signoff/start_1_2``, the same as ``make RELEASE=1.3
grade-start``)::

  FAIL  slack        74 of 78 items passed, 100 s
          fail setup/func/slow_1p08V_125C: -0.54212 ns (at least 0), u_core.u_corr.group_first[0]$_DFF_PN0_/Q to u_core.u_corr.gen_lane[1].u_lane.sum[31]$_DFF_PN0_/D; 133 of 15373 endpoints miss, by 38 ns in all
          fail output_setup/func/slow_1p08V_125C: -0.54614 ns (at least 0), u_core.u_report.host_data[9]$_SDFF_PP0_/Q to host_data[9]; 17 of 18 endpoints miss, by 6.81 ns in all
  figures: period_ns=8 setup_slack_ns=-0.54614 hold_slack_ns=0.15491 ... max_delays_ns=8

The Fmax of release 1.2 is therefore 1 / (8.0 + 0.546) ns = 117.0 MHz. Hold
holds at +0.155 ns. By class, on the same layout (``grade-paths`` tables,
functional mode, slow corner; BIST mode is the same):

.. list-table::
   :header-rows: 1

   * - class
     - failing endpoints
     - worst (ns)
     - total (ns)
   * - lane accumulators
     - 33
     - -0.664
     - -11.06
   * - tracker (gain multiply)
     - 9
     - -0.657
     - -2.53
   * - correlator divider (sub-bin fraction)
     - 48
     - -0.614
     - -17.37
   * - peak search (its divider)
     - 47
     - -0.586
     - -19.32
   * - host outputs
     - 17
     - -0.568
     - -7.03
   * - ADC inputs
     - 1
     - -0.488
     - -0.49
   * - lanes, other
     - 11
     - -0.357
     - -1.63
   * - correlator, other
     - 1
     - -0.303
     - -0.30
   * - SRAM reads
     - 1
     - -0.014
     - -0.01
   * - SRAM writes, pick
     - 0
     -
     -

This script's extraction reads the core about 0.12 ns worse than the
sign-off's, and the ports alike. The worst paths lost about 2 ns against
their 10 ns slack of +1.45 ns, so logic that met 10 ns with repair sized for
10 ns misses 8 ns by a quarter of a stage. The host outputs and ADC inputs
are different: they carry hold delay cells that the 10 ns layout could
afford (up to 2.1 ns on ``host_data[9]`` and 4.3 ns on ``adc_meas[2]`` at
the slow corner).

Trials
------

grade-1 (synthesis and placement at 8 ns)
  Synthesis at 8 ns with the same script and effort as release 1.0 gave
  32,732 logic cells and 605,389 um2 of cells, 1,620 um2 more than 1.0's
  synthesis, so the starting utilization stays at 52.0% on 1.0's outline
  (the budget was about 20,000 um2). Placement with timing-driven repair left
  only the macro reads short with ideal clocks: 160 endpoints at -0.44 ns
  (the four measurement 1024x32 macros and the correlation macro). Hold at
  the fast corner showed the macro writes (-0.27 ns) and the host outputs
  (-2.74 ns with the pre-tree source latency), both for the tree to settle.

grade-2 (clock offset 0.9 ns, host outputs left to a fixed delay)
  Cause of the read misses: the macros' 7.7 ns clock-to-output with the late
  derate leaves 0.5 ns too little at 8 ns. The specification (section Speed
  grade at 125 MHz) derives the offset from the read, write and hold budgets,
  and the macros were asked for 0.9 ns ahead of their registers. Cause of the
  port delays: with both corners in one session the forwarded clock takes
  one corner's latency at the other, so the flow's hold repair saw hold
  misses on the host outputs that one-corner timing does not see. The host
  outputs got two delay cells before the tree and the flow's repairs leave
  their paths alone. Result: +0.168 ns after the tree, +0.194 ns and hold
  +0.100 ns at global route with no overflow, +0.016 ns routed, and
  +0.107 ns with hold +0.162 ns after the ECO on sign-off's parasitics. The
  sign-off's timing of this layout failed only the host outputs: setup
  -0.063 ns (3 of 18) and hold -0.041 ns at the fast corner (3 of 18).

grade-3 (each host output set by the ECO)
  Cause: one fixed delay cannot fit every output, since their registers and
  wires differ by up to 0.3 ns at the slow corner, and the window between
  setup at the slow corner and the 0.10 ns hold bar at the fast corner is
  about 0.2 ns in slow-corner time. The host outputs now get three delay
  cells, and the ECO stage times the routed layout one corner a session at
  these ports, chooses each output's three masters from five delay and
  buffer cells (grade/host_balance.py) and swaps them in its round of edits.
  Result on sign-off's extraction (``grade-paths``): host outputs at least
  +0.038 ns setup at the slow corner and +0.110 ns hold at the fast corner,
  the core at least +0.085 ns setup, and every other hold above +0.157 ns.
  The sign-off's timing of it (``--only timing``, out
  build/release_1.3/signoff/timing_trial3) passed 78 of 78 slack items::

    figures: period_ns=8 setup_slack_ns=0.051582 hold_slack_ns=0.10359 ... max_delays_ns=8

No RTL change was needed: synthesis, the clock offset and the port delays
closed 8 ns, so the mutants are drawn from revision 0x02's RTL, the same
draw as release 1.2's.

Worst setup paths before and after
----------------------------------

Release 1.2 at 8 ns (start figure, functional mode, slow corner)::

      -0.664  lane accumulator   u_core.u_corr.group_first[0]$_DFF_PN0_/Q -> u_core.u_corr.gen_lane[1].u_lane.sum[31]$_DFF_PN0_/D
      -0.657  tracker            u_core.u_tracker.gain[2]$_DFF_PN0_/Q -> u_core.u_tracker.product_scaled[17]$_DFFE_PN0P_/D
      -0.621  lane accumulator   u_core.u_corr.group_first[0]$_DFF_PN0_/Q -> u_core.u_corr.gen_lane[3].u_lane.sum[31]$_DFF_PN0_/D
      -0.614  correlator divider u_core.u_corr.u_frac_div.state[0]$_DFFE_PN0P_/Q -> u_core.u_corr.u_frac_div.remainder[12]$_DFFE_PN0P_/D
      -0.614  correlator divider u_core.u_corr.u_frac_div.state[0]$_DFFE_PN0P_/Q -> u_core.u_corr.u_frac_div.remainder[9]$_DFFE_PN0P_/D
      -0.612  lane accumulator   u_core.u_corr.group_first[1]$_DFF_PN0_/Q -> u_core.u_corr.gen_lane[7].u_lane.sum[31]$_DFF_PN0_/D
      -0.611  correlator divider u_core.u_corr.u_frac_div.state[0]$_DFFE_PN0P_/Q -> u_core.u_corr.u_frac_div.remainder[13]$_DFFE_PN0P_/D
      -0.607  lane accumulator   u_core.u_corr.group_first[1]$_DFF_PN0_/Q -> u_core.u_corr.gen_lane[4].u_lane.sum[31]$_DFF_PN0_/D
      -0.607  correlator divider u_core.u_corr.u_frac_div.state[0]$_DFFE_PN0P_/Q -> u_core.u_corr.u_frac_div.remainder[2]$_DFFE_PN0P_/D
      -0.607  correlator divider u_core.u_corr.u_frac_div.state[0]$_DFFE_PN0P_/Q -> u_core.u_corr.u_frac_div.remainder[3]$_DFFE_PN0P_/D
      -0.604  correlator divider u_core.u_corr.u_frac_div.state[0]$_DFFE_PN0P_/Q -> u_core.u_corr.u_frac_div.remainder[10]$_DFFE_PN0P_/D
      -0.602  lane accumulator   u_core.u_corr.group_first[1]$_DFF_PN0_/Q -> u_core.u_corr.gen_lane[7].u_lane.sum[30]$_DFF_PN0_/D
      -0.602  correlator divider u_core.u_corr.u_frac_div.state[0]$_DFFE_PN0P_/Q -> u_core.u_corr.u_frac_div.remainder[11]$_DFFE_PN0P_/D
      -0.597  correlator divider u_core.u_corr.u_frac_div.state[0]$_DFFE_PN0P_/Q -> u_core.u_corr.u_frac_div.remainder[14]$_DFFE_PN0P_/D
      -0.595  tracker            u_core.u_tracker.gain[2]$_DFF_PN0_/Q -> u_core.u_tracker.product_scaled[18]$_DFFE_PN0P_/D
      -0.586  peak search        u_core.u_peak.u_frac_div.state[1]$_DFFE_PN0P_/Q -> u_core.u_peak.u_frac_div.remainder[5]$_DFFE_PN0P_/D
      -0.584  peak search        u_core.u_peak.u_frac_div.state[1]$_DFFE_PN0P_/Q -> u_core.u_peak.u_frac_div.remainder[2]$_DFFE_PN0P_/D
      -0.568  output port        u_core.u_report.host_data[8]$_SDFF_PP0_/Q -> host_data[8]
      -0.566  peak search        u_core.u_peak.u_frac_div.state[1]$_DFFE_PN0P_/Q -> u_core.u_peak.u_frac_div.remainder[4]$_DFFE_PN0P_/D
      -0.564  lane accumulator   u_core.u_corr.group_first[0]$_DFF_PN0_/Q -> u_core.u_corr.gen_lane[1].u_lane.sum[30]$_DFF_PN0_/D

Release 1.3 (grade-3 layout, functional mode, slow corner)::

       0.038  output port        u_core.u_report.host_data[15]$_SDFF_PP0_/Q -> host_data[15]
       0.048  output port        u_core.u_report.host_data[14]$_SDFF_PP0_/Q -> host_data[14]
       0.049  output port        u_core.u_report.host_data[13]$_SDFF_PP0_/Q -> host_data[13]
       0.060  output port        u_core.u_report.host_data[7]$_SDFF_PP0_/Q -> host_data[7]
       0.066  output port        u_core.u_report.host_data[12]$_SDFF_PP0_/Q -> host_data[12]
       0.071  output port        u_core.u_report.host_data[0]$_SDFF_PP0_/Q -> host_data[0]
       0.078  output port        u_core.u_report.host_data[8]$_SDFF_PP0_/Q -> host_data[8]
       0.078  output port        u_core.u_report.host_valid$_SDFF_PP0_/Q -> host_valid
       0.080  output port        u_core.u_report.host_data[2]$_SDFF_PP0_/Q -> host_data[2]
       0.085  input port         adc_meas[0] -> u_core.u_tracker.gen_slot[8].range_q[22]$_DFF_PN0_/SCD
       0.091  output port        u_core.u_report.host_data[6]$_SDFF_PP0_/Q -> host_data[6]
       0.101  output port        u_core.u_report.host_data[4]$_SDFF_PP0_/Q -> host_data[4]
       0.114  input port         adc_meas[10] -> u_core.u_capture.pad_meas[10]$_DFF_PN0_/D
       0.116  output port        u_core.u_report.host_data[5]$_SDFF_PP0_/Q -> host_data[5]
       0.118  input port         adc_ref[1] -> u_core.u_capture.pad_ref[1]$_DFF_PN0_/D
       0.120  lane               u_core.u_corr.group_tap[1][4]$_DFF_PN0_/Q -> u_core.u_corr.gen_lane[4].u_lane.product[24]$_DFF_PN0_/D
       0.129  output port        u_core.u_report.host_data[3]$_SDFF_PP0_/Q -> host_data[3]
       0.131  output port        u_core.u_report.host_data[1]$_SDFF_PP0_/Q -> host_data[1]
       0.134  output port        u_core.u_report.host_data[11]$_SDFF_PP0_/Q -> host_data[11]
       0.136  input port         adc_meas[5] -> u_core.u_tracker.gen_slot[0].rate_q[13]$_DFF_PN0_/SCD

Host output balance
-------------------

The ECO's table for grade-3 (``build/release_1.3/eco/host_balance/swaps.tsv``)
starts from each output's slack with the first cells in place and predicts
the slack after the swap. The prediction takes the cells' delays from the
kit's tables at one load. Against the layout after the ECO it was within
-13 to +15 ps on setup and -22 to +11 ps on hold, so the hold bar of the
prediction (0.10 ns) leaves the worst output only a few picoseconds above
the bar.

.. list-table::
   :header-rows: 1

   * - output
     - setup before (ns)
     - hold before (ns)
     - setup after (ns)
     - hold after (ns)
   * - ``host_data[0]``
     - +0.145
     - +0.092
     - +0.071
     - +0.121
   * - ``host_data[1]``
     - +0.410
     - +0.034
     - +0.131
     - +0.164
   * - ``host_data[2]``
     - +0.294
     - +0.053
     - +0.080
     - +0.123
   * - ``host_data[3]``
     - +0.220
     - +0.071
     - +0.129
     - +0.110
   * - ``host_data[4]``
     - +0.328
     - +0.043
     - +0.101
     - +0.120
   * - ``host_data[5]``
     - +0.465
     - +0.003
     - +0.116
     - +0.137
   * - ``host_data[6]``
     - +0.501
     - -0.009
     - +0.091
     - +0.155
   * - ``host_data[7]``
     - +0.168
     - +0.080
     - +0.060
     - +0.123
   * - ``host_data[8]``
     - +0.796
     - -0.120
     - +0.078
     - +0.158
   * - ``host_data[9]``
     - +0.746
     - -0.104
     - +0.139
     - +0.151
   * - ``host_data[10]``
     - +0.662
     - -0.081
     - +0.143
     - +0.134
   * - ``host_data[11]``
     - +0.652
     - -0.080
     - +0.134
     - +0.135
   * - ``host_data[12]``
     - +0.583
     - -0.059
     - +0.066
     - +0.156
   * - ``host_data[13]``
     - +0.461
     - -0.021
     - +0.049
     - +0.146
   * - ``host_data[14]``
     - +0.377
     - +0.000
     - +0.048
     - +0.128
   * - ``host_data[15]``
     - +0.367
     - +0.003
     - +0.038
     - +0.131
   * - ``host_valid``
     - +0.604
     - -0.069
     - +0.078
     - +0.147

Bench at 8 ns
-------------

The locked testbench with revision 0x02's bench patch runs at the design
file's 8.0 ns (``signoff run signoff/edm_chip_1_3.toml --only
lock,design,bench``): 11 runs pass, the fit takes 6,240 cycles and every
report leaves after 10,240 cycles, and the runs took 32.0 s of simulation
together on the loaded machine, against the bar of 40 s (29.6 s in
signoff-11). The peak window of the workload run is 255 cycles, 686,612 to
688,652 ns.

Mutants at 8 ns
---------------

The draw is release 1.2's, but signoff-11 caught 15 of the 20 control
mutants against 17 at 10 ns. The bar of 14 holds, and the two new survivors
still needed a test::

  survivor 91 (control): edm_frac_div.sv:153: the case match for 'if (start) begin' stuck at 0, in the logic of u_core.u_corr.u_frac_div.zero_result
  survivor 105 (control): edm_tracker.sv:387: 'taken[item]' stuck at 0, in the logic of u_core.u_tracker.scan1_valid

At 10 ns the edges run catches 91 and the track run catches 105, both in
candidates made of ADC noise. Mutant 91 gives a candidate whose best lag is
at the end of the search (-16 or 15) the fraction left from the candidate
before it, where the specification asks for 0, and the edges run's lowest
threshold frame had such noise candidates after one with a large fraction.
Mutant 105 lets a second track slot take a measurement that a lower slot has
taken, and the track run's weak foil echo split into two noise maxima at one
range at 10 ns. The ring keeps its 50 ns period, so at 8 ns each ring access
lasts more core cycles, the noise falls on other samples, and neither case
came up.

The fix is a new run, ``close_echoes``, in a bench patch of release 1.3
(grade/release_1.3_tb.patch, commit 98f62b5) that only adds lines, so tb/
and revision 0x02's patch stay as locked. Its measurement channel has no
noise, so its frames are the same at any core period. Two echoes five bins
apart start tracks in slots 0 and 1, and the next frame has one echo between
them: the report words must show slot 0 taking it and slot 1 freed. An echo
in a stretch of bins at -1,000 has flat fits and a best lag of -16, and its
fraction, recovered from the reported range, bin and lag, must be 0 in both
frames. A hand-typed copy of each mutant outside the repository failed the
run at 8, 9, 10 and 12.5 ns, and the unmutated RTL passed at 8 and 10 ns.
The sign-off's own mutant run (``--only coverage,mutants``) then caught
both, each in the new run, and the whole sign-off at commit 98f62b5
(signoff-12) gave the same verdicts:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-11
     - with close_echoes
   * - mutant 91
     - survived
     - caught (test=close_echoes)
   * - mutant 105
     - survived
     - caught (test=close_echoes)
   * - mutants, all (of 30)
     - 26 (86.7%)
     - 26 (86.7%)
   * - mutants, control (of 20)
     - 15 (75%)
     - 17 (85%)
   * - lines, branches (%)
     - 99.38, 99.07
     - 99.38, 99.07
   * - bench runs, simulation time
     - 11, 29.6 s
     - 12, 32.6 s (27.5 s in signoff-12, 43.2 s in one run under a load of 10)

No mutant caught before was lost, and the survivors are again 0, 11, 19, 29,
95, 102 and 110, explained in the mutant record. The bench now has twelve
runs, the most the sign-off allows. Its time stays under 40 s on a quiet
machine, but not with every core busy.

Sign-off
--------

The whole sign-off of grade-3 on a clean clone of commit 7455877 gave
SIGNOFF PASS in one invocation that exited with 0 (signoff-11, section
"Release 1.3, signoff-11 and release-4" of runs/signoff.rst). Its worst setup slack is
+0.052 ns at ``host_data[15]`` and its worst hold slack +0.104 ns at
``host_data[3]`` at the fast corner, so the Fmax of release 1.3 is
1 / (8.0 - 0.052) ns = 125.8 MHz, against 117.0 MHz for release 1.2's
layout. The release run on the same build passed as well (release-4). With
the bench patch, the whole sign-off on a clean clone of commit 98f62b5 built
the same layout and passed again (signoff-12),
and so did its release run (release-5).

.. image:: edm_chip_1_3.png
   :alt: release 1.3, routed

Power at 100 and 125 MHz
------------------------

Both figures are the sign-off's power in the workload's peak window, 255
core cycles with both channels accumulating while a fit runs. It is taken
at the typical corner (1.2 V, 25 C) with the activity of the workload run
on the final netlist without cell delays.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 at 100 MHz (signoff-10)
     - release 1.3 at 125 MHz (signoff-11)
   * - total (mW)
     - 50.67
     - 62.76
   * - clock network (mW)
     - 6.75
     - 7.85
   * - registers (mW)
     - 13.08
     - 16.42
   * - logic (mW)
     - 3.62
     - 4.78
   * - macros (mW)
     - 11.09
     - 13.86
   * - pads (mW)
     - 16.14
     - 19.86
   * - of the total, leakage (mW)
     - 0.014
     - 0.014
   * - window (ns)
     - 2,550
     - 2,040
   * - energy of the window (nJ)
     - 129.2
     - 128.0
   * - static IR drop, worse rail (%)
     - 0.32
     - 0.40

The energy of the window is within 1% in both grades, so power rises with
the clock rate, by 24% for 25%. The static IR drop in the window is 0.40% at 125 MHz
against the 1.6% limit at the peak.

Starting utilization
--------------------

The 8 ns synthesis has 605,389 um2 of cells, 1,620 um2 over release 1.0's,
and starts at 52.0% on release 1.0's outline (52.3% with the spare
clusters). Placement repair, the clock tree and the ECO's hold cells bring
it to 57.1% (811,033 um2 of cells), against 56.7% for release 1.0.

Found on the way
----------------

A trial clone of commit eec87f7 built release 1.0's final layout, the
frozen start of 1.3, with release 1.3's flow modes hook exported into it,
so its DEF differed from 1.0's record (its die and pins were the same). The
hook is now empty unless a release names it (commit 7455877), and
signoff-11's frozen start equals the record.
