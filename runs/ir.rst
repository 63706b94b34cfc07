Static IR drop, functional and shift
====================================

Both analyses below ran on the route-8 layout at the typical corner, with
each core rail at 1.2 V nominal. Each one is static, with every VDD and VSS
cell pin solved for its voltage. The functional drop comes from the ir group
of the whole sign-off signoff-3, with the activity of the workload's peak
window (both channels accumulating while a fit runs). The shift-mode drop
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

The 15.5 mW on the core rails is the 31.9 mW of the peak window less the
16.4 mW that the pad cells draw. The sign-off holds the drop at the peak to
1.6%, which is the specification's 2% at 1.25 times the peak power.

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
   * - functional, signoff-3
     - VDD
     - 1.903
     - 0.159%
     - 0.198%
     - (1510.6, 1285.2)
     - ``FILLER_234_2353``, one of 13 pins at that value
   * - functional, signoff-3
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

Every rail is about ten times below its limit. The functional drop was
0.26% in signoff-1 on route-5, and 0.16% in signoff-2 on route-7, which had
1,231 fewer hold buffers.

.. image:: ir_func.png

.. image:: ir_shift.png

The worst points lie in the middle of the channel between the two macro
strips, which is the part of the core farthest from the north and south
supply pads. In functional mode VDD is worst just below the south-west
corner of ``u_corr``, and VSS among the accumulator's registers 300 um west
of it. In shift the drop is spread more evenly over the channel, and the
worst VDD pin is a clock buffer between ``u_history`` and ``u_template``.

The pictures were made by ``make ir-maps``, which ``make signoff`` runs
after the sign-off, from the ir folder of signoff-3's output and the
``checks/ir_shift`` folder of the same build (a clean clone of commit
9aa1c6b). The target writes ``build/ir_maps/ir_func.png`` and
``build/ir_maps/ir_shift.png``, and the files here are copies. Each panel
tiles the die in 30 um squares, colored by the largest drop of the cell pins
inside, on one scale for both rails. White squares hold no cell pin (macros
and the space between core and pads). ``make ir-maps-bad`` shows that the
script refuses a voltage file cut off inside a row and an empty one.

Not covered
-----------

- The pad cells are taken as ideal connections between their supply pins.
  Each rail is fed at its bond pads, so the resistance of the pad cells and
  of the pad ring's own rails is not counted.
- The pads' own current is left out of both analyses, and IOVDD and IOVSS
  are not analysed.
- Only the typical corner is solved. The drop is static, and the activity
  comes from simulations without cell delays, so glitch power is left out.
