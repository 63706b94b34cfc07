Core ring: TopMetal2 space beside wide lines
============================================

The core ring's lines are 10 um wide, on TopMetal1 along the west and east
sides and on TopMetal2 along the north and south sides, and the grid script
drew them 3 um apart. The kit's recommended rule TM2.bR asks for 5 um beside
a TopMetal2 line wider than 5 um over a parallel run of more than 50 um. On
the north and south sides the two lines run side by side for the whole
width of the ring (2,240 um in release 1.0), so every layout broke the rule
once on each side. TopMetal1 has no such rule.

The sign-off's DRC runs the kit's main deck without its recommended rules,
so every whole run from signoff-3 to signoff-23 passed with these two
markers. Release 1.0's GDS at commit 728accf, checked with the project's
deck for the rule (``make topmetal2-wide``), gave them as the boxes between
the lines::

  TM2.bR 360.160 373.900 2600.480 376.900
  TM2.bR 360.160 2265.320 2600.480 2268.320

Fix
---

- The ring is drawn with 5 um between its lines on both layers (section
  Power of the specification). The inner VSS line stays 10 um from the
  core, and the outer VDD line moves 2 um outwards on every side. The
  straps to the north and south supply pads follow it, since the pad feed
  script finds the ring where the grid put it. Each VDD strap and row rail
  that ends on the outer line reaches 2 um further, with its via stack.
  Inside the core the grid is unchanged, and the ring still fits in the 60
  um between pads and core that the outline keeps.
- The deck signoff/rules/topmetal2_wide.drc holds a GDS to TM2.bR: metal
  outside the seal ring, its lines of 5 um and more found by shrinking and
  growing by 2.5 um, and the space beside them measured by projection over
  runs of more than 50 um. Every release's sign-off runs it beside the
  kit's deck (``[decks] own``, item ``own/topmetal2_wide``), and ``make
  topmetal2-wide`` runs it alone on a release's GDS.
- Its bad case (``make topmetal2-wide-bad``, in CI and in ``make signoff``)
  draws seven pairs: 10 and 10 um lines 3 um apart over 100 um, 10 and 2.2
  um lines 4.9 um apart over 60 um, and 2.2 and 6 um lines 4 um apart over
  51 um, which it must mark, and pairs 5 um apart, over a run of exactly 50
  um, of two 4.9 um lines, and of two 2.2 um lines 2 um apart, which it must
  not. The deck marks exactly the first three. Written without the
  ``transparent`` option, the wide lines (a copy of the metal) shield the
  first pair, and the bad case refuses that deck.

Every release's layout draws the ring with the same script, so each is a
new layout. The placement follows from the new floorplan database and is
not identical: in release 1.0, 1,743 of 43,851 placed cells (fill and
antenna cells aside) moved or changed size, and the cell area fell from
794,983 to 794,774 um2.

Sign-offs on the new layouts
----------------------------

Each release was signed off again from a clean clone with the locked files
beside it, two sign-offs at a time (runs/signoff.rst, section Core ring at
5 um, which gives each run's report lines and figures). The project's deck
ran in every drc check, as item ``own/topmetal2_wide``, and found nothing.

.. list-table::
   :header-rows: 1

   * - release
     - layout
     - run
     - verdict
     - setup (ns)
     - hold, fast (ns)
   * - 1.0
     - ring-1.0
     - signoff-24, commit 4ca8708
     - SIGNOFF PASS
     - +1.370
     - +0.130
   * - 1.1
     - ring-1.1
     - signoff-28 ended for want of memory; signoff-30 on the same build
     - SIGNOFF PASS
     - +1.442
     - +0.162
   * - 1.2
     - ring-1.2
     - signoff-33, working tree at commit fe8dee6
     - SIGNOFF PASS
     - +1.442
     - +0.162
   * - 1.3
     - ring-1.3
     - signoff-31, commit fe8dee6
     - FAIL: hold goal, 0.098 ns at host_data[7] against 0.10
     - +0.050
     - +0.098
   * - 1.3
     - ring-1.3b
     - signoff-34, commit aab1144
     - FAIL: goals, the pending hold row covers no miss
     - +0.026
     - +0.120
   * - 1.3
     - ring-1.3b
     - signoff-35, commit f01bb52
     - SIGNOFF PASS
     - +0.026
     - +0.120
   * - 1.4
     - ring-1.4
     - signoff-32, commit fe8dee6
     - SIGNOFF PASS
     - +0.677
     - +0.155
   * - 1.5
     - ring-1.5
     - signoff-26, commit 4ca8708
     - SIGNOFF PASS
     - +0.853
     - +0.154
   * - 1.6
     - ring-1.6
     - signoff-27, commit 4ca8708
     - SIGNOFF PASS
     - +0.627
     - +0.152
   * - 1.7
     - ring-1.7
     - signoff-25, commit 4ca8708
     - FAIL: clock slew 160.35 ps at 2 pins against 150
     - +0.765
     - +0.154
   * - 1.7
     - ring-1.7b
     - signoff-29, commit 3e73ae0
     - SIGNOFF PASS
     - +0.645
     - +0.157

These runs did not pass:

- Release 1.7's first layout (ring-1.7) failed the sign-off's clock slew at
  2 pins, 160.35 ps at the typical corner against 150. Its leaf, a size-8
  inverter, drove ``u_core.u_peak.ref_pos[14]`` and ``[15]`` 269 um away,
  the fault that release 1.5's sp-5 had. Release 1.7 now runs release 1.5's
  hook after the tree, which gives any leaf with a load beyond 200 um the
  strongest cell of its kind (27 leaves on ring-1.7b), and the slew fell to
  102 ps.
- Release 1.1's first sign-off process was ended by the kernel for want of
  memory, while release 1.7's sign-off and the own checks of two more
  releases ran beside it. Its own checks had passed, and the sign-off run
  again by itself on the same build passed.
- Release 1.3 at 8 ns missed the project's hold bar by 1.6 ps at the output
  hold of ``host_data[7]`` (0.098 ns against 0.10). The ECO's host balance
  had predicted 0.109 ns for the chain that it chose there. It now aims 15
  ps above the bar for that difference, which moves ``host_data[7]`` to a
  chain predicted at 0.135 ns of hold and 0.016 ns of setup. The whole
  sign-off of that layout (ring-1.3b) gives hold +0.120 ns at
  ``host_data[3]`` and setup +0.026 ns at ``host_data[7]``. Its first run
  (signoff-34) passed every group but goals, which failed only because
  signoff/pending still held the hold goal that now passes. With the row
  removed, signoff-35 passed.
