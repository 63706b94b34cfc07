Release 1.2: revision 0x02 as a metal-only patch
================================================

Release 1.2 changes two things that the host's firmware needs, and nothing
else (the interface note, section Revisions): ``TRIG_IGNORED`` counts only
triggers ignored while ``CTRL.enable`` is 1, and the revision field of
``ID`` reads 0x02. It is made in Metal1 to Metal3 of release 1.1's layout
(route-9) with the spares that 1.1 placed, and is built by ``make
RELEASE=1.2 ...`` in ``build/release_1.2``.

Start record
------------

Release 1.1's checksums had not been recorded, and the build that signoff-5
and release-2 ran on was gone. Two clean clones of commit 9b129a4 built
``make RELEASE=1.1 frozen-start``, ``final`` and ``gds`` independently, and a
third build in the working tree followed:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, all three builds
   * - 1.1 final DEF
     - ``d299c9a26cbfd6a01f5e2dcedfcbdbf33d8211c06e6a65841cb57d4da6fa5e96``
   * - 1.1 routed netlist
     - ``f968f5d2ff8300d6a6131c2806971a414dd93139b05553646cfd939bbac46173``
   * - 1.0 final DEF (on the way)
     - ``2447af2c...deae794bb``, the recorded value
   * - 1.0 routed netlist (on the way)
     - ``ad2edf88...c4de541``, the recorded value

The GDS writer puts the time of writing into the file, so the two GDS files
had different checksums. A per-layer XOR of the two clones' GDS
(``scripts/gds_xor.drc``, tiles of 400 um, 6 minutes on 4 threads) found no
difference on any of the 57 layers and datatypes, from Activ to TopMetal2,
fill, pins and the seal ring included. Text labels are not polygons and were
not compared. The DEF and netlist sums are kept in ``eco/release_1.1.sha256``,
and the patch stage checks the start against them before it patches.

The patch
---------

The patch is written from the next-state functions of the two registers that
the RTL changes, not from a netlist difference. A new synthesis of revision
0x02 (``build/release_1.2/synth``) renames every gate, so it serves only as
the reference of the equivalence proof.

- ``u_core.u_capture.trig_ignored``: the next state becomes the old one ANDed
  with ``cfg_enable``. The old D net ``_26661_`` and the register's own
  ``u_core.u_regs.cfg_enable`` go to ``spare_c18_and2_0``, whose output
  drives D. Cluster 18 stands between the register file and the capture
  unit, 50 um from ``cfg_enable``'s sinks.
- ``u_core.u_regs.rsp_rdata[8]`` and ``[9]``: the response register takes
  ``ID`` in exactly the cycles where net ``_05623_`` is high. That net was
  found by its function: over 16,384 random vectors of the response cone
  (address bits biased towards 0), it alone equalled "the next response is
  0xED0A0109". Bit 8 becomes the old D AND NOT ``_05623_`` (``spare_c17_inv_0``
  and ``spare_c17_nor2_0``), and bit 9 the old D OR ``_05623_``
  (``spare_c17_or2_0``). Cluster 17 is 39 um from the two registers.

The inverse select ``_05603_`` would have saved the inverter, but its wiring
climbs to Metal5, so a branch on it would have changed held masks. The patch
stage refuses such a branch (bad case ``branch_above``).

``eco/revision_0x02.eco`` holds 14 lines, one a pin. It uses 4 spares of 2
clusters (11 pins), adds, removes, moves and resizes no cell, and names 11
nets. No new net needed a diode: the router's antenna check found no
violation on the patched layout.

.. list-table:: Wire of the patched nets, new wire only (um and cuts)
   :header-rows: 1

   * - net
     - kind
     - Metal1
     - Metal2
     - Metal3
     - Via1
     - Via2
   * - ``_26661_``
     - routed again
     - 0
     - 47.9
     - 55.6
     - 2
     - 2
   * - ``eco_trig_ignored_d``
     - new
     - 0
     - 50.8
     - 224.4
     - 2
     - 4
   * - ``u_core.u_regs.cfg_enable``
     - branch
     - 0
     - 1.7
     - 49.0
     - 1
     - 2
   * - ``spare_c18_hi_0``
     - routed again
     - 0
     - 9.9
     - 6.2
     - 5
     - 3
   * - ``_05504_``
     - routed again
     - 0
     - 3.4
     - 42.6
     - 2
     - 2
   * - ``_05520_``
     - routed again
     - 0.3
     - 10.8
     - 47.0
     - 2
     - 2
   * - ``_05623_``
     - branch
     - 0
     - 21.5
     - 143.4
     - 2
     - 6
   * - ``eco_rsp_rdata_8_n``
     - new
     - 0
     - 0
     - 4.3
     - 2
     - 2
   * - ``eco_rsp_rdata_8_d``
     - new
     - 0
     - 8.8
     - 29.3
     - 2
     - 2
   * - ``eco_rsp_rdata_9_d``
     - new
     - 0
     - 18.1
     - 0
     - 2
     - 0
   * - ``spare_c17_lo_0``
     - routed again
     - 0
     - 8.6
     - 2.9
     - 4
     - 3
   * - total
     -
     - 0.3
     - 181.5
     - 604.6
     - 26
     - 28

How it is routed
----------------

``eco/metal_eco.tcl`` reads release 1.1's final DEF in a scratch session
and applies the patch file, checking each pin's old net. Every net that the
patch leaves alone, 45,368 of them with 694,125 shapes, is made special with
its wiring as special wires, so that the router holds it. The nets that lose
a pin, and the new ones, are routed again. The two nets that only gain pins
keep their wiring as it is, and the router adds the branch. Global routing
is limited to Metal2 and Metal3 and detailed routing to Metal1 to Metal3,
and both took 4 s. ``eco/splice_def.py`` then takes the patched nets' entries into
release 1.1's DEF and checks them: only Metal1 to Metal3 and Via1 and Via2,
each branch net's old shapes and vias all still there, no net routed again
that had wire on a held layer, and no router marker that names a patched
net (0). The router's last check reports 47,260 markers across the held
nets, because their wiring, cut into separate special boxes, breaks the
minimum-area and notch rules box by box. None names a patched net, and the
final DEF holds the nets as regular wiring again. The final database, DEF
and netlist are written from the spliced DEF. Three builds (the working
tree, the trial clone and the clean clone of signoff-9) gave the same final
DEF, d65f80f24199c7c72217bdf03cc909e23d4ff3225f245f656346df2b62745678, and
routed netlist, 12fd3eaebe7830cc41ea74c0054f74a4ed9ad77c34508da9e2ba61f0f1a27add.

.. image:: eco_1_2_patch.png

The patched nets (Metal2 red, Metal3 green) with their cells, in the channel
between two SRAM strips (the picture spans 1,490 to 2,250 um in x and 1,160
to 1,345 um in y): cluster 17 and the response register on the left, cluster
18, the capture register and ``cfg_enable`` on the right.

Masks
-----

``make RELEASE=1.2 eco-masks`` XORs release 1.1's and 1.2's GDS layer by
layer (5 minutes on 6 threads):

.. list-table::
   :header-rows: 1

   * - layer
     - polygons that differ
     - area (um2)
   * - Metal1
     - 6
     - 0.10
   * - Via1
     - 16
     - 0.59
   * - Metal2
     - 36
     - 39.55
   * - Metal2 fill
     - 27
     - 109.05
   * - Via2
     - 43
     - 1.50
   * - Metal3
     - 19
     - 168.76
   * - Metal3 fill
     - 47
     - 165.18
   * - every other layer (50 of 57), base layers, Via3 to TopMetal2 and their
     fill included
     - 0
     - 0

The fix therefore needs new masks for Metal1, Via1, Metal2, Via2 and Metal3.
The Metal1 difference is the landing of the new Via1 cuts on the spare and
register pins. The fill of Metal2 and Metal3 moved away from the new wires,
and the fill of every other layer is unchanged.

Frozen figures
--------------

``signoff run signoff/edm_chip_1_2.toml --only frozen``: 13 of 13 items
passed, base layers, ports, pins, pin order and outline unchanged, and Via3,
Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 with 0
changes. Figures: cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 11, each within its goal.

Patched paths
-------------

``make RELEASE=1.2 eco-paths`` times the worst setup and hold path through
each patched input, in every mode, one corner a session on sign-off's
extraction. No hold repair was needed.

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup (ns)
     - worst hold (ns)
   * - slow
     - +2.703 (func and bist, ``cmd_addr[4]`` to ``rsp_rdata[8]``)
     - +1.089 (every mode, ``cfg_enable`` to ``trig_ignored``)
   * - fast
     - +7.448 (func and bist)
     - +0.356 (every mode, ``cfg_enable`` to ``trig_ignored``)

The whole layout's figures on that extraction equal release 1.1's: setup
+1.336 ns, hold +0.158 ns at the fast corner, since the worst paths lie
elsewhere.

The sign-off's own timing reports (``timing/MODE/CORNER/sta.tsv`` of
signoff-9) give the patched registers' worst paths, 1 to 4 ps from the
patch stage's reading:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup, slow (ns)
     - hold, slow (ns)
     - hold, typical (ns)
     - hold, fast (ns)
   * - ``u_core.u_capture.trig_ignored``
     - +4.900
     - +1.082 (shift), +1.083
     - +0.612
     - +0.355
   * - ``u_core.u_regs.rsp_rdata[8]``
     - +2.719 (func, bist)
     - +1.183
     - +0.717
     - +0.456
   * - ``u_core.u_regs.rsp_rdata[9]``
     - +2.811 (func, bist)
     - +1.181
     - +0.726
     - +0.463

The hold figures are the same in all four modes to the picosecond except
where a mode is named. In shift and capture the setup slack is over 32 ns,
at the scan clock's period. Every patched path keeps the project's bar of
+0.10 ns at the fast corner with 0.25 ns to spare, so no hold repair was
made.

Antenna
-------

The router's check found no violation on the patched layout. The kit's
stricter rules (``make RELEASE=1.2 antenna-strict``, run in the background
of the sign-off) found none either, with the same worst gates as release
1.1 (core 199.4, into an SRAM 191.9, driven by an SRAM 195.8, pad net 194.9
against 200). The report lists gates from a quarter of each limit up. Of the
patched nets only the inputs of ``spare_c18_and2_0`` appear, ``_26661_`` and
``cfg_enable`` at 52.1 on Metal2 (the report names the nearest input pin, so
both may be one marker). Every other new or patched net stays under 50, a
quarter of the limit, and its exact ratio was not recorded. No spare diode
was needed.

Equivalence
-----------

``make RELEASE=1.2 eco-equivalence`` proved the patched netlist equal to
revision 0x02's RTL with ``scan_en`` and ``test_mode`` at 0 (verdict
EQUIVALENT).

Sign-off
--------

A trial ``make RELEASE=1.2 signoff SIGNOFF_ARGS=--record`` on a clone at
commit 931dc02 gave SIGNOFF PASS, 30 passed, but make exited with an error:
the project's start-up simulation still expected ``ID`` to read
0xED0A01\ *xx*::

  ID read answered 4000ed0a0209, expected status 01 and ID ED0A01xx
  STARTUP FAIL

Release 1.2 now runs that simulation from a patched copy of its testbench,
like the bench. A fresh clone then stopped at once, because make took the
hand-off's prerequisites ahead of ``frozen-start`` and found release 1.1's
DEF missing; 1.1's files now depend on ``frozen-start`` themselves. The
whole run that counts is signoff-9 (run record "Sign-off of the routed
design", section Release 1.2).
