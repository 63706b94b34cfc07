Off-grid Metal1 pin markers, route-8
====================================

The kit's off-grid table (section 3.1 of its KLayout deck, a 5 nm drawing
grid) reports 2,020 ``metal1_pin_Offgrid`` markers on the route-8 layout.
The drc check of signoff-3 runs the same table ("OFFGRID enabled: true" in
its log) and reports none. This is expected, because that check runs on a
copy of the GDS from which the kit's pads, bond pads and macros have been
taken out as black boxes. Every one of the 2,020 markers lies inside one of
those cells.

Cause
-----

Each marker is a corner of a Metal1 pin rectangle (GDS 8/2) that is off the
5 nm grid in the kit's own layout of the cell:

- ``sg13g2_Clamp_P15N15D`` has two such pins and ``sg13g2_Clamp_N15N15D``
  has one. These are the ``iovss`` and ``iovdd`` pins of the output clamps,
  for example (0.865, 18.957; 2.202, 19.198) um. Both clamps are placed in
  ``sg13g2_IOPadOut30mA``, so each output pad carries 12 markers.
- ``RM_IHPSG13_1P_BLDRV``, the bit-line driver of the single-port SRAMs,
  has a ``VDD!`` pin at (0.001, 3.9; 0.601, 4.5) um, which is 1 nm off the
  grid. It gives 4 markers per driver. The two-port macros do not contain
  this cell.

Every off-grid pin lies inside on-grid Metal1 drawing (8/0), so the masks do
not change. Nothing that we draw raises a marker. That covers the DEF pins,
the router's wires, the pad ring and pad feed, the grid, the seal ring and
the labels. The whole off-grid table, all layers included, gives no other
category on the merged layout.

.. list-table::
   :header-rows: 1

   * - kit cell
     - placed in
     - instances
     - markers
   * - ``sg13g2_IOPadOut30mA`` (both clamps)
     - ``u_pad_host_clk``, ``u_pad_host_valid``, ``u_pad_host_data_0`` to
       ``_15`` (east row), ``u_pad_ring_dout`` (north)
     - 19
     - 228
   * - ``RM_IHPSG13_1P_BLDRV``
     - ``u_core.u_report.u_history.u_macro`` (256x64)
     - 256
     - 1,024
   * - ``RM_IHPSG13_1P_BLDRV``
     - ``u_core.u_corr.u_corr.u_macro`` (1024x32)
     - 128
     - 512
   * - ``RM_IHPSG13_1P_BLDRV``
     - ``u_core.u_corr.u_template.u_macro`` (256x16)
     - 64
     - 256
   * - all
     -
     -
     - 2,020

The markers span (1511.8, 489.9) to (2807.2, 2486.2) um. The point near
(2737, 1901) um, where the markers were first seen, is the ``iovss`` pin of
``u_pad_host_data_13``. Note that 1,792 of the markers are in the three
single-port macros in the core, not in the pad row.

Check
-----

The off-grid table was run alone on the merged layout before fill
(``build/gds/merged.gds``), flat on 4 threads, which took 14 minutes::

  klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc \
    -rd input=build/gds/merged.gds -rd topcell=edm_chip -rd tables=offgrid \
    -rd no_feol=true -rd no_beol=true -rd no_pin=true -rd no_forbidden=true \
    -rd no_angle=true -rd run_mode=flat -rd threads=4 -rd report=merged.lyrdb

``tables=offgrid`` alone does not stop the FEOL and BEOL tables. They have
to be switched off as shown, or the run spends its time on Metal1 spacing
and then stops in the FEOL connectivity derivations ("'-': Argument needs
to be a DRC layer").

For comparison, each kit cell was placed alone in a test GDS, read straight
from the kit's ``sg13g2_io.gds`` and ``RM_IHPSG13_1P_256x16_c2_bm_bist.gds``.
The output pad was placed where ``u_pad_host_data_13`` sits (R90 at
(2821, 1900) um). These test cells were then run through the same table and
through the sign-off's own deck, with the options of its BEOL run::

  metal1_pin_Offgrid  edge-pair: (2736.802,1900.865;2736.802,1900.865)/(...)
  metal1_pin_Offgrid  edge-pair: (2736.802,1902.202;2736.802,1902.202)/(...)

.. list-table::
   :header-rows: 1

   * - layout
     - deck
     - ``metal1_pin_Offgrid``
     - other off-grid
   * - route-8 merged, before fill
     - kit, off-grid table, flat
     - 2,020
     - 0
   * - route-8 GDS with seal ring and fill
     - kit, off-grid table, deep
     - 2,020
     - 0
   * - route-8, signoff-3 (black boxes removed)
     - sign-off, BEOL run
     - 0
     - 0
   * - bare ``sg13g2_IOPadOut30mA``
     - kit, off-grid table, flat and deep
     - 12
     - 0
   * - bare ``sg13g2_IOPadOut30mA``
     - sign-off, BEOL run
     - 12
     - 0
   * - bare ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - kit, off-grid table and sign-off, BEOL run
     - 256
     - 0

Each output pad gives 12 markers on the chip and 12 on the bare cell. Each
single-port macro gives 4 markers per bit-line driver on both.

Fix
---

There is no fix for release 1.1. The shapes are in the kit's cell layouts
and are placed on the grid by our flow. We leave the kit's layouts as they
are and do not snap or redraw them in the stream-out.

One side effect of the merge was seen. The three single-port macros share
72 sub-cell names, each with identical content, and the stream-out adds
every copy to the same cell. In the merged GDS, ``RM_IHPSG13_1P_BLDRV``
holds 630 shapes and 87 instances, against 210 and 29 in the kit's file.
The copies lie exactly on top of each other. The deck merges them, so they
add no marker.

Not checked
-----------

- The bare-cell check covered the 256x16 macro only. The other two
  single-port macros contain the same driver cell with the same pin.
- The kit's ``sg13g2_IOPadInOut30mA`` and ``sg13g2_IOPadTriOut30mA`` contain
  the same clamps. This chip does not place them.
- The off-grid table was run on the filled GDS (``build/final/edm_chip.gds``)
  in deep mode only (12 minutes). It gave the same 2,020 markers, with the
  macros' markers counted in their own cells, and none from the fill or the
  seal ring. It was not run flat.
