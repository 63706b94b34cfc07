Hand-off views on sign-off's extraction
=======================================

The SPEF, the timing models and the SDF of releases 1.0 and 1.1 are
extracted as the flow's stage figures are: the cut layers keep the 2 ohm a
cut that the platform's ``setRC.tcl`` writes into the database, and every
corner is timed at nominal capacitance. Sign-off extracts with the kit's cut
resistance (20 ohm for Via1 to Via4) and scales capacitance by 1.12 at the
slow and by 0.88 at the fast corner. The run record "Hold at the fast
corner, ECO against sign-off" traced the same gap in the ECO, and release
1.1's ECO already judges hold on sign-off's parasitics.

Setting
-------

``HANDOFF_PARASITICS`` in ``flow/handoff.mk`` chooses the extraction of the
hand-off views and of the SDF of the timed simulations:

- ``flow``, the default, extracts as before and writes one SPEF,
  ``edm_chip.spef``, at nominal capacitance.
- ``signoff`` gives the cuts ``ECO_CUT_RESISTANCE`` for the extraction and
  scales capacitance by the corner's ``ECO_CAP_SCALE`` (none at the typical
  corner). The scale goes into the SPEF's capacitance unit
  (``*C_UNIT 1.12 PF``), as in the ECO. The SPEF comes in one file for each
  corner (``edm_chip_slow.spef``, ``edm_chip_typ.spef``,
  ``edm_chip_fast.spef``), each written in the session of that corner's
  timing model. The timing models and the SDF are timed on a second
  extraction of the kind that the stage figures use, scaled the same way and
  read back, so the nets between pads and bond pads still carry no
  capacitance.

The setting is part of the stamps of the views and of the SDF, so changing
it redoes them. A change of setting removes the other setting's SPEF from
the hand-off folder, because the manifest refuses a file that it does not
list. The list of views is fixed when ``flow/handoff.mk`` is read, so the
setting must be made before that file is included. A setting made later
stops the build with an error.

Default unchanged
-----------------

On release 1.1's final layout (its DEF and netlist match the recorded
checksums) we built the views three times with ``HANDOFF_PARASITICS=flow``:
with the scripts as they were before the change, with ``make RELEASE=1.1
handoff``, and once more into other folders. All 13 written views (LEF, SPEF,
three timing models, two SDF, two netlists, four SDC) had the same sha256 in
the three builds, and so had the copied GDS in the last two. On release 1.0's
final layout, built by ``make signoff`` from a clean checkout, the 13 views
that it wrote before the change were identical to those of the changed
scripts.

We then built the ``signoff`` views into their own folders, and switched one
folder from ``flow`` to ``signoff`` and back. Each switch redid the views and
the manifest passed, and the views after the switch back were identical to
the first build. With the ``signoff`` SDF, the timed scan and BIST simulations
passed at both corners. Every cell, arc and check of the SDF was annotated,
the scan unload matched the run without delays bit for bit, no timing check
was violated, and a stuck cell in each macro raised that macro's flag alone.

Comparison on release 1.1
-------------------------

Both variants were built from release 1.1's final database. Slacks from the
timing models were read by timing each model as the only cell of a top level
with the functional constraints. The flat figures come from the final
netlist with the same parasitics as the models, functional mode only.

.. list-table::
   :header-rows: 1

   * - figure
     - ``flow``
     - ``signoff``
     - difference
   * - ADC inputs, hold, fast model (ns)
     - +0.346
     - +0.284
     - -62 ps
   * - ADC inputs, hold, typical model (ns)
     - +0.500
     - +0.429
     - -71 ps
   * - ADC inputs, setup, slow model (ns)
     - +1.492
     - +1.511
     - +19 ps
   * - host outputs, hold, fast model (ns)
     - +0.234
     - +0.204
     - -30 ps
   * - host outputs, setup, slow model (ns)
     - +1.240
     - +1.214
     - -26 ps
   * - ring inputs, hold, fast model (ns)
     - +0.598
     - +0.563
     - -35 ps
   * - ring output, setup, slow model (ns)
     - +22.050
     - +21.835
     - -215 ps
   * - worst hold, fast, flat (ns; sign-off +0.155)
     - +0.161
     - +0.158
     - -3 ps
   * - worst setup, slow, flat (ns; sign-off +1.454)
     - +1.451
     - +1.336
     - -115 ps
   * - core clock latency, largest, slow, flat (ns)
     - 2.51
     - 2.67
     - +160 ps
   * - SDF wire, clock trunk ``clkbuf_2_0_0__00511_`` to
       ``clkbuf_3_2__f__00511_``, slow / fast (ps)
     - 22.0 / 21.7
     - 43.9 / 38.9
     - +21.9 / +17.2
   * - SDF wire, clock branch ``clkbuf_4_4__f__00511_`` to
       ``clkbuf_5_16__f__00511_``, slow / fast (ps)
     - 11.2 / 11.4
     - 31.9 / 27.5
     - +20.7 / +16.1
   * - SDF wire, clock leaf to the host register
       ``host_data[8]``, slow / fast (ps)
     - 0.9 / 0.9
     - 7.0 / 5.8
     - +6.1 / +4.9
   * - SDF wire, clock leaf to the ADC register
       ``pad_ref[11]``, slow / fast (ps)
     - 0.8 / 0.8
     - 3.6 / 3.2
     - +2.8 / +2.4
   * - SDF cell, trunk buffer ``clkbuf_3_2__f__00511_``, slow / fast (ps)
     - 237.1 / 95.7
     - 226.6 / 83.5
     - -10.5 / -12.2
   * - SDF cell, ADC register ``pad_ref[11]`` clock to output, slow / fast
       (ps)
     - 639.9 / 260.1
     - 662.3 / 241.6
     - +22.4 / -18.5
   * - SDF cell, host register ``host_data[8]`` clock to output, slow /
       fast (ps)
     - 442.8 / 183.2
     - 455.5 / 176.7
     - +12.7 / -6.5
   * - SDF wires, mean over all 116,864, slow / fast (ps)
     -
     -
     - +1.9 / +1.7
   * - SPEF, total net capacitance, slow / typical / fast (pF)
     - 540.5 at every corner
     - 605.4 / 540.5 / 475.6
     - +12% / 0 / -12%
   * - SPEF, total resistance of all nets (kohm)
     - 2,001
     - 8,222
     - x4.1
   * - SPEF, total resistance of the 1,832 clock nets (kohm)
     - 161
     - 703
     - x4.4

All of the added resistance lies in the cuts, and the clock nets climb
through stacked vias, so the clock arrives later at the port registers. At
the ADC inputs the capture clock moves while the data path from the pad
through its hold buffers hardly changes, so hold at the ports reads 62 ps
less at the fast corner and 71 ps less at the typical one, and setup
gains 19 ps. At the fast corner the 0.88 scale lightens every load, and a
driver behind a more resistive net sees less of its load, so most cell
delays there fall.

The released views of 1.1 are therefore optimistic for hold at the chip's
ports by 30 to 71 ps, and the largest core clock latency at the slow corner
reads 0.16 ns short. Every port group in the table still has positive
slack on sign-off's extraction. Release 1.2 extracts its views with ``signoff``.

Unchecked
---------

- We compared the views with a session of our own on sign-off's settings,
  not with the sign-off command's own extraction. The sign-off figures in
  the table are those of signoff-5 on route-9.
- On the flat netlist, the ``signoff`` extraction reads the worst setup
  115 ps below sign-off, on a lane sum (``gen_lane[1].u_lane.sum[31]``).
  The ECO trace of route-8 saw the same on the lane sums, and it is still
  not traced.
- Both variants time the ``host_clk`` pad, which is constrained as data of
  the core clock, from the falling edge of the generated clock itself and
  read -2.38 ns (``flow``) and -2.53 ns (``signoff``) at the slow corner.
  Sign-off does not report this path, and it is left out of the table.
- The host output slacks of the models are below the flat netlist's in
  both variants, by 0.21 ns (setup, slow) and 0.08 ns (hold, fast). The
  difference between the variants agrees within 8 ps, and we did not trace
  the offset.
- The timing models cover the functional mode only, so shift, capture and
  BIST were not compared at the ports. Only the SDF entries in the table and
  the means were compared, not every arc.
- Each corner's session extracts anew, and the extraction depends slightly
  on the Liberty files read: the slow and fast SPEF differ in the sixth
  significant digit of a few values besides the capacitance unit. Sign-off
  extracts once.
- The timed simulations were not run again on the ``flow`` SDF, which is
  unchanged. Release 1.0's views were compared without their GDS and
  manifest.
