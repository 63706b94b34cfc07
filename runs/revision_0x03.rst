Revision 0x03: releases 1.6 and 1.5
====================================

Revision 0x03 mends three faults of revisions 0x01 and 0x02: a BIST run that
met live macro accesses, a weak echo moved to a stronger neighbour and
classed background, and a buffer read served before the accumulator's last
writes. Release 1.6 carries it on release 1.4's flow settings and release
1.0's outline; release 1.5 takes it on its single-port buffers. The rules
are in the specification (sections Lane samples, Memories and Revision
0x03) and the interface (Memory BIST, Register map).

Faults on the RTL before the revision
-------------------------------------

The bench run ``revision3`` of the new testbench patch, run on release 1.4's
RTL (``make RELEASE=1.6 revision-0x03-bad``), fails on each fault:

.. code-block:: text

   read of 0x27ff 0 cycles after capture went idle gave 0000016d, the model holds 000001fb
   pair d 8 ratio 5: weak echo at bin 700 reported as class 2, lag 7
   pair d 8 ratio 10: weak echo at bin 1500 reported as class 2, lag 7
   BIST finished 10256 cycles after its request, 8806 after the units were quiet
   BIST finished 10819 cycles after its request, 6492 after the units were quiet

On release 1.5's RTL before the revision the echo pairs fail the same way
and the BIST request during a shot stops on the wrapper's assertion of one
access a cycle (``edm_sram_meas.sv``, ``u_core.u_accum.u_meas_b0``). The
ring read at a shot's end already waited there.

The fit rule
------------

The first rule cut every candidate's samples at the first rise on either
side of its peak. It mended the reported case, but noise puts a rise near
the base of every echo: the bench's tracking scene lost its weak foil (60 a
shot, sigma 2.8, 18 bins from a prism, noise 3) in two of eight frames, and
the fits of every noisy frame changed. We then cut only towards a stronger
neighbour, at the lowest bin between the two. Built with a running minimum
for each of the eight list entries, this grew the peak search from 79,294 to
148,838 um2 by block synthesis. The rule that landed takes the nearest local
maximum on each side and cuts only where it is stronger, so one record of
the last maximum and one running minimum serve the whole scan. It gave
+15,801 um2 in the peak search and +7,307 um2 in the correlator.

Release 1.6's synthesis then reached 629,444 um2 of cells against release
1.4's 604,811, 52.6% of release 1.0's core, over the floorplan check's
52.5%. Release 1.5's core at its die goal would have been at 52.8%. Storing
the cut as 6-bit distances, counting pairs in the streams in place of 13-bit
compares, and giving the peak search's list entries and reference halves
their own load-enabled clock gates brought the change to +13,224 um2 with
bit-identical results on the unit checks, and the chips to 618,534 um2
(52.4%) and 611,973 um2 (52.4% of release 1.5's core at its goal).

On the echo pairs, the weak echo now comes out as foil at lag 0 or -1 in
every case. In the case of the review, 1,000 at bin 300 beside 100,000 at
bin 310, it was class 2 at lag +8 (range 13,283) and is class 1 at lag 0
(range 12,802). With d = 8 and ratio 100 the weak echo is no local maximum,
so it has no candidate. The stronger echo at ratio 5 comes out as
background at lag -1 in both revisions (range 13,367 and 38,845), which the
run prints and does not judge.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - state
     - setup (ECO)
     - fast hold
     - hold buffers
     - insertion
     - result
   * - r3-1
     - release 1.6, working tree with the first compact peak search
     - +0.587
     - +0.166
     - 3.87%
     - 2.97 ns
     - closed, but 52.6% starting utilization
   * - r3-2
     - r3-1 with the area cut
     - +0.941
     - +0.157
     - 2.84%
     - 2.71 ns
     - group 2 at 29.0% of the scan registers, over 28%
   * - r3-3
     - r3-2 with lanes 7 and 8 in group 3
     - +0.727
     - +0.149
     - 3.58%
     - 3.11 ns
     - every own target passes
   * - sp-3
     - release 1.5 at revision 0x03, on its die goal
     - +0.827
     - +0.165
     - 2.90%
     - 2.96 ns
     - final

Each layout ran from synthesis to the ECO stage in about ten minutes.
Routing left no overflow and no router marker in any of them.
