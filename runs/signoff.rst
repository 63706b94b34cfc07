Sign-off of the routed design
=============================

Sign-off was run on the final DEF and GDS of route-3 and route-4, one group
at a time. A run on the final DEF reads only the kit's core views, so the
pads' and bond pads' LEF views have to be named in the sign-off
configuration; without them the layout export stops::

  [WARNING ODB-0092] error: unknown library cell referenced (bondpad_70x70) for instance (IO_BOND_u_pad_adc_clk.u_cell)

Timing and clocks
-----------------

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
------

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
with scan off (eqcheck: EQUIVALENT, exit 0), so the layout did not change
the logic.

DRC
---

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

Not run
-------

LVS has not run. The other groups (function on the netlist, logic, power,
IR, corners, parasitics, sdc, project) were not run on these layouts, so the
whole sign-off in one piece is still open. These runs named the pad and bond
pad LEF views in a ``[platform]`` table of a scratch copy of the
configuration; the committed configuration does not have it yet.
