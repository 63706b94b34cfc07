Hold at the fast corner, ECO against sign-off
=============================================

Route-8 signed off (signoff-3) with hold of +0.131 ns at the fast corner in
every mode. The worst path runs from ``u_corr.u_pick.template_value[18]`` to
the scan input of ``u_corr.value_minus[27]``. On the same layout the ECO
stage read +0.160 ns as its worst hold, and +0.179 ns on this path. We timed
the path both ways on route-8's final layout and changed one factor at a time
until the two readings agreed.

Cause
-----

The gap is the via resistance. The platform's ``setRC.tcl`` gives the
estimator 2.0E-3 kohm for each cut of Via1 to Via4 and a tenth of the kit's
value for TopVia1 and TopVia2. ``set_layer_rc -via`` writes these values into
the cut layers of the database, and the extractor reads via resistance from
there. Every database of the flow carries them from synthesis on, so the
ECO's extraction has 2 ohm for each cut where the technology LEF has 20 ohm
(4.0 and 2.2 ohm on the top vias). Sign-off reads the layout from the DEF and
the LEF, and sets the kit's cut resistance before it extracts.

The clock nets climb through stacked vias, so most of the missing resistance
lies on the clock. On this path sign-off has the capture clock 78 ps later
and the launch clock 36 ps later than the ECO, and the data from the clock
pin to ``SCD`` 6 ps faster::

  ECO extraction
    0.7937 ^ u_core.u_corr.u_pick.template_value[18]$_DFFE_PN0P_/CLK
    0.9841   data arrival time
    0.9217 ^ u_core.u_corr.value_minus[27]$_DFFE_PN0P_/CLK
    0.8050   data required time
    0.1791   slack (MET)

  sign-off (signoff-3)
    0.8301 ^ u_core.u_corr.u_pick.template_value[18]$_DFFE_PN0P_/CLK
    1.0146   data arrival time
    0.9995 ^ u_core.u_corr.value_minus[27]$_DFFE_PN0P_/CLK
    0.8834   data required time
    0.1312   slack (MET)

The smaller part is the corner. Sign-off extracts once with the platform's
rules and scales the capacitance by 1.12 at the slow corner and by 0.88 at
the fast one. The ECO times both corners at nominal capacitance.

The path's slack as each factor was changed, in a session like the ECO's
unless noted:

.. list-table::
   :header-rows: 1

   * - factor changed
     - slack (ns)
     - change (ps)
   * - none, the ECO stage's reading
     - +0.1791
     -
   * - the kit's cut resistance for the extraction
     - +0.1364
     - -42.7
   * - capacitance scaled by 0.88 at the fast corner
     - +0.1316
     - -4.8
   * - sign-off's SPEF (OpenROAD's extractor) in place of ours
     - +0.1314
     - -0.2
   * - fast corner alone in the session, the load of the pad nets, or
       sign-off's list of Liberty views
     - +0.1314
     - 0.0 each
   * - sign-off's own session, one mode and one corner
     - +0.1312
     - -0.2

The rest was alike on both sides. Both read the same SDC files with their
5% derates, early and late, on cells and nets. Without the derates the path
reads +0.191 ns on sign-off's SPEF and +0.234 ns on ours, so they do not
explain the gap. Both propagate the clocks over extracted clock nets. The cell
Liberty is the same file, and the pad and SRAM views differ only in cells and
attributes that this path does not use. With sign-off's SPEF read into every
scene, the ECO's session gave the same worst slack as signoff-3 in all four
modes: +0.1314 ns hold at the fast corner against +0.1312 ns, and +1.3975 ns
setup at the slow corner against +1.3962 ns.

Fix
---

``ECO_PARASITICS`` in ``flow/backend.mk`` chooses what the ECO judges by.
With ``flow``, the default, the stage runs exactly as for route-8. Its
figures, path reports and database came out identical to route-8's. With
``signoff``, the ECO gives the cuts the LEF's resistance
(``ECO_CUT_RESISTANCE``), extracts, and puts the database's own values back.
It then writes the result as SPEF and reads one copy for each corner, with the
capacitance unit scaled by ``ECO_CAP_SCALE`` (1.12 slow, 0.88 fast). Note that
``read_spef -corner`` names a single scene, so each mode's scene of that
corner reads the file. With only the first mode's scenes read, the other
modes kept the unscaled extraction and disagreed with each other.

The ECO with ``signoff``, run on route-8's routed database before its ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - ``flow`` (route-8)
     - ``signoff``
   * - ECO's hold at the fast corner, before repair
     - +0.051 ns
     - +0.048 ns
   * - ECO's hold at the fast corner, after repair
     - +0.160 ns
     - +0.142 ns
   * - the same layout in a sign-off session
     - +0.131 ns (signoff-3)
     - +0.139 ns
   * - ECO's setup at the slow corner
     - +1.439 ns
     - +1.348 ns
   * - the same layout in a sign-off session
     - +1.396 ns (signoff-3)
     - +1.401 ns
   * - cells added
     - 1,231
     - 1,544
   * - hold buffers
     - 2,094, 2.68% of cell area
     - 2,407, 3.02% of cell area

The ECO's hold now reads 3 ps from sign-off's, where it read 29 ps from it
before.

Unchecked
---------

- The ``signoff`` ECO was not carried through the final stage or the
  ``signoff`` command. Its sign-off figures come from our own session. That
  session used OpenROAD's extractor with the kit's cuts on a DEF written from
  the ECO's database, the scaled capacitance, and one mode and corner at a
  time. The same session gave signoff-3's +0.1312 ns exactly on route-8. The
  ECO ran with four threads, where the flow pins six.
- The repair counted its worst hold at +0.167 ns, but the layout reads
  +0.142 ns once the edited nets are routed and extracted, under the 0.15 ns
  margin. The repair times the nets that it builds on estimates, which carry
  the same 2 ohm cuts. A second round was not tried.
- At the slow corner the lane sums (``gen_lane[1].u_lane.sum[31]``) read
  +1.35 ns in the ``signoff`` ECO and +1.47 ns in the sign-off session. This
  is on the pessimistic side, and we did not trace it.
- The route stage's figures, ``make hold-paths`` and the hand-off views
  extract on the same database cuts, so their hold also reads high. The path
  lists in the route-7 to route-8 record come from that extraction.
- Only this path was followed stage by stage.
