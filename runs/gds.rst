GDS, seal ring and fill
=======================

The GDS is streamed from the final DEF by the stock flow's merge, with the
layouts of the cells, the pads, the bond pads and the nine macros. The
macros' empty bit-cell placeholders are allowed, as the platform does. The
seal ring is the kit's own cell, and the fill is our own tiled fill
(``flow/fill.drc``).

Seal ring
---------

The first seal ring came out 2,640 um wide and 2,961 um tall, turned against
the die::

  sealring_top (0,0;2640,2961)
  edm_chip (0,0;2961,2961)

The kit's cell takes its width along y, so the die's outline is now handed
over crosswise. The ring then spans (32.2, 32.2) to (2928.8, 2607.8) um and
its opening (36.4, 36.4) to (2924.6, 2603.6) um, which is where fill may go.

Fill
----

Before fill, the merged layout was short of the global densities on Activ,
GatPoly, Metal1, Metal2, Metal5 and TopMetal2. The kit's own fill macros are
known to take over half an hour for the active fill on a die of this size,
and leave Metal1 and Activ short, so we fill in our own script. Active
squares and poly bars share one pattern, so that neither is laid over the
other. Metal1 to Metal5 get 4 um squares and then 2 um squares in what is
left, and TopMetal1 and TopMetal2 get 8 um squares. The keep-outs are the
kit's fill rules with 0.1 um to spare.

The first version ran hierarchically and was stopped after 30 minutes, still
sizing the active keep-outs over 14 million shapes. Cut into tiles of
250 um, with the seal ring's opening taken from the whole layout first, it
runs in 8 minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - layer
     - limits (%)
     - before fill (%)
     - after fill (%)
   * - Activ
     - 35 to 55
     - 31.2
     - 40.8
   * - GatPoly
     - at least 15
     - 12.5
     - 17.3
   * - Metal1
     - 35 to 60
     - 27.4
     - 42.8
   * - Metal2
     - 35 to 60
     - 17.7
     - 42.3
   * - Metal3
     - 35 to 60
     - 34.0
     - 50.5
   * - Metal4
     - 35 to 60
     - 33.9
     - 50.4
   * - Metal5
     - 35 to 60
     - 28.8
     - 49.4
   * - TopMetal1
     - 25 to 70
     - 28.4
     - 44.1
   * - TopMetal2
     - 25 to 70
     - 22.5
     - 42.5

These are areas over the die, drawn and fill shapes merged, measured on
route-3 before fill and route-4 after it. The windows of 800 um and the
rest of the kit's rules are judged by sign-off's drc check.
