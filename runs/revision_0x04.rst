Revision 0x04: releases 1.7 and 1.5
====================================

Revision 0x03 cut a weak candidate's window only at its nearest local
maximum on each side, and only where that maximum was stronger. A weaker
maximum between the candidate and a stronger echo, a stronger echo that
peaks at bin 0 or 2,047, or one just beyond 47 bins left the stronger
echo's saturated samples in the weak candidate's window, and its fit moved
towards the neighbour as in the original fault. Revision 0x04 compares the
magnitude of every bin of the window with the candidate's peak and cuts at
the bin of smallest value before the first one that exceeds it (sections
Lane samples and Revision 0x04 of the specification). Release 1.7 carries it
on release 1.6's flow settings and release 1.0's outline, and release 1.5
takes it on its single-port buffers.

Faults on the RTL before the revision
-------------------------------------

The bench run ``revision4`` of the new bench patch runs the three parts of
``revision3`` and then the echo cases. On release 1.6's RTL (``make
RELEASE=1.7 revision-0x04-bad``) it fails on each case, and release 1.5's
RTL of revision 0x03 gives the same lines:

.. code-block:: text

   echo mask: input 1 weak echo at bin 300 reported as class 2, lag 7, range 13274, expected range 12800
   echo mask: input 2 weak echo at bin 2037 reported as class 2, lag 4, range 124234, expected range 123968
   echo mask: three echoes weak echo at bin 130 reported as class 1, lag 0, score 16853073, range 1918, unlike the lone echo
   echo mask: undershoot weak echo at bin 640 reported as class 2, lag -2, range 34449, expected range 34560
   echo mask: noisy pair d 8 ratio 10 weak echo at bin 1100 reported as class 2, lag 7, range 64384, expected range 64000

The three echoes of review row R16-1 (100,000 at bin 100, 3,000 at 115 and
5,000 at 130) did not move the candidate at 130 beyond the run's limits on
revision 0x03 (class 1, lag 0, range 1,918 against 1,920), although the
strong echo reached its window. The run therefore puts a lone echo of the
same height at bin 1,000 in the same frame and requires the candidate at
130 to give its class, lag, exponent and score exactly, which revision 0x03
does not (score 16,853,073 against 16,816,714).

The rule
--------

The first rule counted a bin as stronger when *v* > *v*\ [*p*] and took the
lowest bin of a tie on both sides, with the peak search's datapath at 32
bits. The review of that plan (rows R17-1 to R17-7) showed two faults in
the rule itself:

- An undershoot of a stronger echo (bins of -6,000 beside a candidate of
  3,000) was never stronger, so it stayed in the window and saturated at
  -512. The rule now compares magnitudes. The bench's case ``undershoot``
  (a weak echo of 50 a shot at bin 640 after a strong echo of 2,000 a shot
  at 600 with an undershoot to -9,780) fits at class 2, lag -2 under the
  first rule and revision 0x03, and at class 1, lag 0, range 34,560 under
  the new one.
- The lowest bin of a tie is the one nearer the stronger echo below the
  candidate, so a side lobe in a flat valley was cut above the candidate and
  kept below it. A tie now goes to the bin nearer the candidate.

With magnitudes, the bin next to the candidate can be the stronger one. The
cut then falls at the candidate, so the gaps hold 0 there and 63 for no cut,
where revision 0x03 held 0 for no cut.

Area
----

The frozen dies leave half a percent of starting utilization. Release 1.5's
die goal was the tighter one:

.. list-table::
   :header-rows: 1

   * - peak search
     - release 1.7 cells, um2
     - release 1.5 cells, um2 (utilization)
   * - revision 0x03
     - 618,534
     - 611,973 (52.4%)
   * - first rule, 32 bits
     - 620,158
     - 613,115 (52.46%)
   * - magnitudes and ties, 32 bits
     - 622,531
     - 615,338 (52.53%, refused by the outline script)
   * - the same with one comparator a bin
     - not run
     - 614,457 (52.4997%)
   * - the same with one read stage less
     - not run
     - 614,744 (52.51%)
   * - 25-bit datapath
     - 612,036 (52.2%)
     - 605,252 (52.2%)

The comparator forms use the one's complement of a negative bin with its
sign below the LSB for the magnitude, and the side below the LSB of the
minimum for the tie, so each bin takes one comparator against the peak and
one against the minimum. Synthesis moved by a few hundred um2 from one run
to the next, so half a percent could not be held at 32 bits. The bins are
sums of at most 4,096 shots of 13-bit samples, which 25 bits hold, and the
peak search now keeps its pair registers, list values and running minimum
in 25 bits, with an assertion on every bin it reads. The peak search alone
synthesized to 87,592 um2 at revision 0x03, 89,362 um2 with the new rule at
32 bits and 81,331 um2 at 25 bits.

Checks
------

- ``make RELEASE=1.7 window-check`` runs the peak search alone on the
  reported cases and 300 random frames (echoes near both ends, plateaus,
  undershoots and negative baselines) and compares its list and gaps with
  tests/peak/window_rule.py: 302 frames, 1,871 candidates, 778 with a cut
  window, 0 wrong. Revision 0x03's peak search gives 1,756 wrong
  (``window-check-bad``).
- The bench on revision 0x04's RTL (both parts): input 1 at bin 300 is class
  1, lag 0, range 12,811; input 2 at bin 2,037 is class 1, lag 0, range
  123,970; the candidate at 130 equals the lone echo (score 16,816,714); the
  undershoot case is class 1, lag 0, range 34,560; every noisy weak echo is
  a candidate within two bins of lag and two bins of range.
- The noisy pairs judge lag and range but print the class. A computation of
  the specification's rules over about 2,300 noisy fits at 20 shots, with
  noise of 20 counts either way, gave class 2 in about 5% of them and a
  range more than a bin off in about 7%, with the weak echo fitted on its
  own samples: the noise alone does that at this signal level.
- A model that keeps the first rule fails the comparison with the RTL in
  ``revision4`` (the tie rule at the candidate at 115, the undershoot frame).
- At 7 lanes the workload, ``track`` and ``revision4`` runs pass on release
  1.7's patched sources with ``LANES`` set to 7, with the report at 10,240
  cycles and 7,800 fit cycles (working tree at commit df77252).
- In the workload run at 9 lanes the tracker update ends 33 to 142 cycles
  after the fits (a probe on the working tree's RTL, fits done at *F* +
  7,828).
- Release 1.5's port trace against release 1.7: the eleven runs of release
  1.4's bench are equal at every change.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - rule
     - setup, ns (ECO; sign-off)
     - fast hold, ns (ECO; sign-off)
     - hold buffers
     - insertion, ns
     - final utilization
   * - r4-1 (1.7)
     - first rule, 32 bits
     - +0.724; +0.733
     - +0.166; +0.162
     - 3.71%
     - 2.94
     - 57.5%
   * - sp-4 (1.5)
     - first rule, 32 bits
     - +0.654; +0.800
     - +0.155; +0.156
     - 2.91%
     - 2.87
     - 58.6%
   * - r4-2 (1.7)
     - revision 0x04, 25 bits
     - +0.385; +0.436
     - +0.155; +0.153
     - 3.89%
     - 3.13
     - 57.2%
   * - sp-5 (1.5)
     - revision 0x04, 25 bits
     - +0.682; +0.833
     - +0.159; +0.158
     - 2.74%
     - 3.30
     - 58.3%
   * - sp-6 (1.5)
     - sp-5 with far clock leaves at their strongest cell
     - +0.561; +0.697
     - +0.158; +0.157
     - 2.76%
     - 3.17
     - 58.2%

The sign-off figures of r4-1, sp-4 and sp-6 come from ``--only`` runs in
the working tree, those of r4-2 and sp-5 from the same kind of run before
their whole sign-offs. Release 1.7's worst setup paths
after the ECO are ports (``host_data[6]`` +0.39 ns and the ring state's
bound +0.42 ns), not the window logic. Both final layouts route without
overflow and pass the own target checks (starting utilization 52.2%, chains
902 to 904 and 885 to 886 registers, group shares 26.3% and 26.1%).

Clock leaves of sp-5
--------------------

The whole sign-off of sp-5 failed one item of the clocks group::

  FAIL  clocks       22 of 26 items passed, 1744 s
          fail slew/func/typ_1p20V_25C: 237.93 ps (at most 150), u_core.u_corr.res_score[54]$_DFFE_PN0P_/CLK; 8 of 7084 pins over

All eight pins hang on one leaf, an inverter of size 4 at (1,540, 1,240)
um. Seven of its registers sit within 30 um of it, and the eighth,
``res_score[54]``, at (1,518, 1,005) um, where it stood before the tree was
built. The tree builder had put it into a cluster of the north branch of
its gate's tree and estimated 202 ps at the slow corner there, inside its
aim of 200 ps; the routed wire across the core then gave 238 ps at the
typical corner. The leaves near the register were all full at eight loads.
Release 1.5's hook after the tree (derivative/post_cts.tcl) now gives every
leaf whose farthest load lies beyond 200 um the strongest inverter or
buffer of its kind, 29 leaves on this layout, before the tree's timing is
repaired. Layout sp-6 passes the clocks group, and its setup and hold stay
within the goals. The other leaves with far loads were already driven by
size 8 or 16 cells and passed.

The same sign-off run was then stopped by the machine's memory (the kernel
ended it while release 1.7's sign-off ran beside it and a layout ran in the
working tree), so its other groups were not all judged. The whole sign-off
was run again on sp-6 (signoff-23, runs/signoff.rst).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - release, layout, commit
     - verdict
     - setup, fast hold (ns)
     - power in the second shot
   * - signoff-21
     - 1.7, r4-2, df77252
     - SIGNOFF PASS, 30 passed
     - +0.436, +0.153
     - 53.70 mW (goal 55.04)
   * - release-8
     - 1.7, the same build
     - SIGNOFF PASS, 31 passed
     -
     -
   * - signoff-22
     - 1.5, sp-5, df77252
     - clocks failed, then stopped for memory
     -
     -
   * - signoff-23
     - 1.5, sp-6, 90e52fc
     - SIGNOFF PASS, 30 passed
     - +0.697, +0.157
     - 54.94 mW (goal 55.04)
   * - release-9
     - 1.5, the same build
     - SIGNOFF PASS, 31 passed
     -
     -

The function groups were run again on both releases with the bench of
commit 825a2c8, which catches mutant 92 (runs/signoff.rst). Release 1.5's
power goal, open on sp-2 and sp-3 at 55.87 mW, passes on sp-6; its
sign-off figure still under-counts the SRAMs, and the counted figure is
60.00 mW against 63.50 mW.

Not covered
-----------

- The noisy pairs do not judge the class, for the reason above.
- An undershoot whose bins stay within the candidate's peak in magnitude is
  kept, and a slow or broad undershoot can still move the background
  template that way; the rule cuts only bins that exceed the peak.
- The workload's first-shot window (frame 2's first shot) starts at
  *F*\ :sub:`1` + 1,553, after the fit start but 7 cycles before the first
  tap cycle. The second-shot window of the power figures starts at
  *F*\ :sub:`1` + 4,153 (trigger spacing 2,600, reference delay 1,000).
