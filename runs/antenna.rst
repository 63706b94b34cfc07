Stricter antenna rules, route-8 and route-9
===========================================

The sign-off command runs OpenROAD's antenna check on the routed wires, and
its DRC runs the kit's deck without the antenna rules. The kit's antenna deck
counts a gate as protected as soon as any diffusion lies on its net, even
where only a higher metal joins that diffusion, although such a diode
protects nothing while the lower layers are etched. ``make antenna-strict``
runs a copy of the kit's deck, made at run time, that counts on each layer
only a diode or driver already joined at or below that layer, and never
takes a net as protected for the whole stack. The copy also reports every
gate from a quarter of the limit up, so that the worst ratios can be given,
and ``scripts/antenna_report.py`` judges them against the kit's limits
(200 for the cumulative metal ratio, 20 for vias) and sorts them by kind of
net.

Release 1.0
-----------

On route-8's GDS (release 1.0, commit 9aa1c6b rebuilt unchanged) the deck
ran for 54 minutes, nearly all of it on one thread. It found no violation::

  14055 reported items, 1509 gates at a quarter of a limit or more
  kind of net           gates  worst ratio  limit  gate
  into an SRAM            153        196.2    200  u_core.u_accum.u_ref_b1.u_macro/B_DIN[6] (Ant.b_Metal4, net net4637)
  driven by an SRAM         2        126.2    200  rebuffer4013/A (Ant.b_Metal5, net _00090_)
  pad net                   1        142.0    200  hold10922/A (Ant.b_Metal5, net _00667_)
  core net                757        199.8    200  clkbuf_6_0__f__00511_/A (Ant.b_Metal4, net clknet_5_0__f__00511_)
  filler cell             590        198.8    200  FILLER_121_848/- (Ant.b_Metal4, net -)
  not in a cell             6        132.5    200  (338.67 67.25)/- (Ant.b_Metal2, net -)
  0 violations, 0 standing
  ANTENNA PASS

The worst gates lie just under the limit. That is the mark of the router's
antenna repair, which works to the same limit with its own model and adds a
diode or a layer jump once a net reaches it, so no margin is left. Every
reported ratio is a cumulative metal ratio; no via ratio reached a quarter
of its limit. The gates into the SRAMs, whose pins lie on Metal2 to Metal4,
reach 196 on the longest write data nets. The filler cells' dummy gates are
joined to the supply rails. The six gates outside every placed cell lie
near the south die edge, between 55 and 68 um from it, and were not traced
further.

Release 1.1
-----------

Release 1.1 changes nothing in the antenna repair, and its spare clusters
carry diodes that are joined to no wire yet. On route-9's GDS, in a clean
clone of commit 95814d7, the deck ran for 52 minutes and found no
violation::

  15785 reported items, 2159 gates at a quarter of a limit or more
  kind of net           gates  worst ratio  limit  gate
  into an SRAM            156        191.9    200  u_core.u_accum.u_ref_b1.u_macro/B_DIN[29] (Ant.b_Metal4, net net8779)
  driven by an SRAM        12        195.8    200  rebuffer4000/A (Ant.b_Metal3, net _00061_)
  pad net                   2        194.9    200  hold11288/A (Ant.b_Metal5, net _00659_)
  core net               1983        199.4    200  u_core.u_regs.tmpl_wdata\[13\]$_DFF_PN0_/D (Ant.b_Metal4, net net5470)
  filler cell               0            -      -  under a quarter of every limit
  not in a cell             6        132.5    200  (338.67 67.25)/- (Ant.b_Metal2, net -)
  0 violations, 0 standing
  ANTENNA PASS

No repair was needed, so none was made and no exception is listed. More
gates reach a quarter of the limit than on route-8 (2,159 against 1,509,
with 1,171 more hold buffers and the spares); they were not sorted by cause.

Bad case
--------

``make antenna-strict-bad`` builds two small layouts from the kit's cell
layouts: an inverter whose input runs on a 400 um Metal2 wire (about 330
times the gate area), once with the kit's ``sg13g2_antennanp`` joined to the
wire and once without. The deck and the report pass the first and refuse the
second at ``u_inverter/A`` (Ant.b_Metal2, ratio 329 against 200). A copy of
the chip's GDS with one diode taken out was not used, because the deck
takes nearly an hour on the whole chip.

Not checked
-----------

- The deck's Ant.e and Ant.f rules, for gates with a diode, can no longer
  fire in this copy, since it takes no net as protected as a whole.
- The pin in the report is the input pin of the cell nearest to the
  reported gate, so on a cell with several inputs it can name a neighbouring
  input of the same cell (a flop's ``D`` and ``SCD``).
- Route-8 has 590 gates inside the kit's filler cells at a quarter of the
  limit or more (up to 198.8), and route-9 has none at the same places,
  although the fillers there are the same. We have not traced which wire
  joins those dummy gates on route-8.
- A ratio up to the limit passes. The limit has no margin in the flow's
  repair, so a later metal fix that lengthens a net must add a diode.
