Static IR drop, functional and shift
====================================

Both analyses below ran on the route-8 layout at the typical corner, with
each core rail at 1.2 V nominal. Each one is static, with every VDD and VSS
cell pin solved for its voltage. The functional drop comes from the ir group
of the whole sign-off signoff-3, which took the activity of the whole
workload run, so its figures are run averages. The drop in the workload's
first-shot window, which releases 1.0 to 1.3 call their peak window, is
given in section Peak window for every release, and section Second shot
gives release 1.2 where both channels also read every bin. The shift-mode drop
comes from the own check ``ir-shift``, with the activity of a shift
simulation of the final netlist with random fill at a 40 ns scan clock. Both
feed each rail at the bond pads of its six supply pads, three on the north
and three on the south edge.

The sign-off's ir group in signoff-3, with the two items of its report::

  PASS  ir           2 of 2 items passed, 709 s
    drop/VDD  0.15858 % (at most 1.6), 1.9 mV at clkbuf_2_0_0__00511_ (1501.2, 1285.71)
    drop/VSS  0.16067 % (at most 1.6), 1.93 mV at _38286_ (1199.6, 1424.73)
    note: the pads' own current is left out

and its VDD report::

  Net              : VDD
  Total power      : 1.55e-02 W
  Supply voltage   : 1.20e+00 V
  Average IR drop  : 1.08e-03 V
  Worstcase IR drop: 1.90e-03 V
  Percentage drop  : 0.16 %

The 15.5 mW on the core rails is the run average of 31.9 mW less the
16.4 mW that the pad cells draw. The sign-off holds the functional drop to
1.6%, which is the specification's 2% at 1.25 times the power.

The own check ``ir-shift`` on route-8 scales the drop by 1.25 itself and
holds it to 2%::

  shift_power_mw             14.50
  pad_power_mw_left_out      8.69
  VDD_drop_mv                1.79
  VDD_drop_pct_at_1p25       0.187
  VSS_drop_mv                1.67
  VSS_drop_pct_at_1p25       0.174
  IR SHIFT PASS

with its VSS report::

  Net              : VSS
  Total power      : 1.45e-02 W
  Supply voltage   : 0.00e+00 V
  Average IR drop  : 7.08e-04 V
  Worstcase IR drop: 1.67e-03 V
  Percentage drop  : 0.14 %

Results
-------

The worst point is the cell supply pin with the largest drop in each voltage
file, as the map script reads it. The files give voltages to 1 uV, so
several pins can share the worst value. The map then marks the first of
them, and the sign-off may name another one nearby.

.. list-table::
   :header-rows: 1

   * - analysis
     - rail
     - worst drop (mV)
     - of 1.2 V
     - at 1.25 times the power
     - worst point (um)
     - pin
   * - functional, run average, signoff-3
     - VDD
     - 1.903
     - 0.159%
     - 0.198%
     - (1510.6, 1285.2)
     - ``FILLER_234_2353``, one of 13 pins at that value
   * - functional, run average, signoff-3
     - VSS
     - 1.928
     - 0.161%
     - 0.201%
     - (1196.6, 1425.1)
     - ``FILLER_271_1700``, one of 7 pins at that value
   * - shift, ``ir-shift`` on route-8
     - VDD
     - 1.791
     - 0.149%
     - 0.187%
     - (2206.8, 1247.9)
     - ``clkbuf_leaf_25__00511_``
   * - shift, ``ir-shift`` on route-8
     - VSS
     - 1.671
     - 0.139%
     - 0.174%
     - (1501.2, 1288.6)
     - ``clkbuf_2_0_0__00511_``

Every rail is about ten times below its limit. The functional run average
was 0.26% in signoff-1 on route-5, and 0.16% in signoff-2 on route-7, which
had 1,231 fewer hold buffers.

.. image:: ir_func.png

.. image:: ir_shift.png

The worst points lie in the middle of the channel between the two macro
strips, which is the part of the core farthest from the north and south
supply pads. In functional mode VDD is worst just below the south-west
corner of ``u_corr``, and VSS among the accumulator's registers 300 um west
of it. In shift the drop is spread more evenly over the channel, and the
worst VDD pin is a clock buffer between ``u_history`` and ``u_template``.

The pictures were made by ``make ir-maps``, which ``make signoff`` runs
after the sign-off, from the ir folder of signoff-3's output (the run
average, not the peak window) and the
``checks/ir_shift`` folder of the same build (a clean clone of commit
9aa1c6b). The target writes ``build/ir_maps/ir_func.png`` and
``build/ir_maps/ir_shift.png``, and the files here are copies. Each panel
tiles the die in 30 um squares, colored by the largest drop of the cell pins
inside, on one scale for both rails. White squares hold no cell pin (macros
and the space between core and pads). ``make ir-maps-bad`` shows that the
script refuses a voltage file cut off inside a row and an empty one.

Peak window
-----------

Releases 1.0, 1.1 and 1.2 took functional power and IR drop over the whole
workload run (1.47 ms), so every released functional figure is a run
average. The sign-off configuration of each release now sets the power
window to the interval that the workload prints as ``peak_start_ns`` and
``peak_end_ns``. It runs from 730,865 to 733,415 ns (255 core cycles), while
both channels accumulate and frame 1 is fitted. We ran only the power and ir
groups on the released layouts, one release at a time, from the repository
root::

  signoff run signoff/edm_chip.toml --only power,ir --record -j 4 --out build/signoff/power_window
  signoff run signoff/edm_chip_1_1.toml --only power,ir --record -j 4 --out build/release_1.1/signoff/power_window
  signoff run signoff/edm_chip_1_2.toml --only power,ir --record -j 4 --out build/release_1.2/signoff/power_window

Nothing was rebuilt. The final DEF and netlist of each release were equal by
SHA-256 to their records in eco/ (``sha256sum -c``) before the first run and
after the last. Each run ended in SIGNOFF PARTIAL, as ``--only`` does, with
both groups passing. Release 1.0 printed::

  PASS  power        4 of 4 items passed, 220 s
    note: activity is counted from 730865 to 733415 ns of the run's 1.47034e+06
  PASS  ir           2 of 2 items passed, 317 s
    drop/VDD  0.31175 % (at most 1.6), 3.74 mV at _38284_ (1203.32, 1420.88)
    drop/VSS  0.32292 % (at most 1.6), 3.88 mV at rebuffer6577 (1203.24, 1424.68)

and releases 1.1 and 1.2 printed the same two drops::

  drop/VDD  0.31567 % (at most 1.6), 3.79 mV at clkbuf_leaf_1__00511_ (1222.32, 1398.09)
  drop/VSS  0.31533 % (at most 1.6), 3.78 mV at _38304_ (1189.52, 1402.71)

The released drops of 1.1 and 1.2 were recorded only as the worse rail.

.. list-table::
   :header-rows: 1

   * - release
     - power, run average as released (mW)
     - power, peak window (mW)
     - drop VDD / VSS, run average as released
     - drop VDD / VSS, peak window
     - worse rail at 1.25 times the peak
   * - 1.0
     - 31.9 (signoff-3)
     - 50.3
     - 0.159% / 0.161% (signoff-3)
     - 0.312% / 0.323%
     - 0.40%
   * - 1.1
     - 32.2 (signoff-5)
     - 50.7
     - 0.17% (signoff-5)
     - 0.316% / 0.315%
     - 0.39%
   * - 1.2
     - 32.2 (signoff-9)
     - 50.7
     - 0.17% (signoff-9)
     - 0.316% / 0.315%
     - 0.39%

The limit is 1.6% at the peak, which is the specification's 2% at 1.25 times
the peak power. Every rail of every release stays about five times below it.
The peak figures come from ``build/signoff/power_window`` (1.0),
``build/release_1.1/signoff/power_window`` (1.1) and
``build/release_1.2/signoff/power_window`` (1.2).

The peak draws 1.6 times the run average. The pad cells draw about the same
in both (16.1 mW at the peak against 16.4 mW), so the core rails carry
34.2 mW (1.0) and 34.5 mW (1.1, 1.2) at the peak against 15.5 mW, and the
drop about doubles. The worst points of both rails lie within about 35 um
of signoff-3's worst VSS point (1199.6, 1424.7), in the channel between the
macro strips. The parts of the peak power, from each run's report:

.. list-table::
   :header-rows: 1

   * - part (mW)
     - 1.0
     - 1.1
     - 1.2
   * - clock
     - 6.47
     - 6.75
     - 6.75
   * - sequential
     - 13.06
     - 13.08
     - 13.08
   * - combinational
     - 3.54
     - 3.62
     - 3.62
   * - macros
     - 11.09
     - 11.09
     - 11.09
   * - pads
     - 16.14
     - 16.14
     - 16.14
   * - internal / switching / leakage
     - 31.78 / 18.51 / 0.013
     - 31.97 / 18.69 / 0.014
     - 31.97 / 18.69 / 0.014
   * - total
     - 50.30
     - 50.67
     - 50.67

The ``--record`` option renewed the ``power_mw`` row of each release in
runs/signoff.csv with the peak figure (50.3019, 50.6735 and 50.6738 mW). The
drop is not a recorded figure. The shift-mode drop and the maps above were
not run again. ``ir-shift`` has its own shift simulation and does not use
the power window, and the functional map still shows signoff-3's run
average.

Second shot
-----------

The window above is frame 2's first shot. On a frame's first shot the
accumulators only write their bins, and each later shot also reads every
bin before writing it, so the first shot is not the peak. Release 1.4's
bench also prints frame 2's second shot, the same 255 cycles one shot
(2,600 cycles) later, from 756,865 to 759,415 ns, again inside frame 1's
fits. We ran release 1.4's configuration on release 1.2's layout (its DEF
and netlist equal to their record) in both windows and over the whole
workload (``make RELEASE=1.4 power-start``, commit 34fe098):

.. list-table::
   :header-rows: 1

   * - window
     - power (mW)
     - macros (mW)
     - worse rail
     - at 1.25 times the power
   * - first shot (released window)
     - 50.67
     - 11.09
     - 0.316%
     - 0.39%
   * - second shot
     - 57.59
     - 16.12
     - 0.346%
     - 0.43%
   * - run average
     - 32.36
     - 1.53
     - 0.174%
     - 0.22%

The second shot draws 6.9 mW more, 5.0 mW of it in the accumulator's
macros. Its drop stays under a quarter of the 2% limit at 1.25 times the
power. The released configurations keep the first shot, and their figures
in runs/signoff.csv stay those of the first shot.

Not covered
-----------

- The pad cells are taken as ideal connections between their supply pins.
  Each rail is fed at its bond pads, so the resistance of the pad cells and
  of the pad ring's own rails is not counted.
- The pads' own current is left out of both analyses, and IOVDD and IOVSS
  are not analysed.
- Only the typical corner is solved. The drop is static, and the activity
  comes from simulations without cell delays, so glitch power is left out.
