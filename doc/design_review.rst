Bhiwandi-EDM design review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who reported only faults they could show with a
concrete case. Rows DR-1 to DR-11 come from the review of the first plan, and
rows SR-1 to SR-5 from a second review of the revised plan. Rows LR-1 and
LR-2 come from a review of the signed-off layout route-7, and rows RR-1 to
RR-11 from a review of release 1.0's hand-off and of the plan for release
1.1, whose layout is route-9. Rows RR-12 to RR-16 review the plan of release
1.2, rows R13-1 to R13-6 the plan of release 1.3, the 125 MHz grade, and
rows R14-1 to R14-5 the plan of release 1.4, the low-power part, rows
R15-1 to R15-5 the plan of release 1.5, the single-port derivative, and rows
R16-1 to R16-10 the plan of revision 0x03 (release 1.6), and rows R17-1 to
R17-7 the plan of revision 0x04 (releases 1.7 and 1.5). Each fault was
fixed in the plan, the specification or the flow. A bench run is a run of the
top-level testbench, which the sign-off bench check runs on the RTL. Rows
marked layout name the routed layout run that checked them (records in runs/);
route-8 passed the whole sign-off signoff-3 and the release run release-1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - At 7 lanes, refilling the delay line at each pass makes a pass 70
       cycles and the fits 8,400 cycles, over the 8,192 that the latency
       leaves.
     - high
     - The next pass's leading samples are loaded into a second delay line
       during the current pass, so a pass is 65 cycles and 7 lanes take 7,800.
       The peak search is budgeted at 1,056 cycles.
     - bench run ``+test=workload`` (``FIGURE fit_cycles``, 6,240 against
       8,192) and ``make lanes7``
   * - DR-2
     - SRAM inputs driven straight from registers need 0.5 to 0.8 ns of delay
       on about 2,350 pins, 9 to 12% of the cell area against the 8% limit.
     - high
     - Unused ``BM``, ``BIST_BM`` and ``DIN`` pins tied, ``BIST_DIN`` on one
       background net, macros on a separate clock branch, 3% of hold cells
       budgeted at SRAM inputs. The sign of the offset was corrected in SR-1.
     - layout route-8: sign-off hold +0.131 ns in every mode at the fast
       corner (signoff-3), hold buffers 2.68% of cell area (0.89% at SRAM
       inputs), own ``check-targets``
   * - DR-3
     - A template write waits in the core, the host resets the ring and reads
       register Y in the next cycle, and the late acknowledge of the write is
       taken as Y's answer.
     - high
     - The ring reset is synchronized into the core and discards a waiting
       access, the first request after it waits until the core side is idle,
       and a template access waits at most one pass.
     - bench run ``+test=ring_reset``, a template write queued behind a fit, a
       ring reset of 4 ring cycles and a read strobed as soon as the ring
       allows
   * - DR-4
     - A 10 pF load is above the ``max_capacitance`` of every output pad
       (0.66, 2.10 and 2.63 pF at the slow corner), so the capacitance and
       slew checks fail.
     - high
     - ``sg13g2_IOPadOut30mA`` on every output (4.1 ns into 10 pF, tables up
       to 30 pF), outside pins listed with the reason, 10 pF kept in all
       modes.
     - layout route-8: sign-off electrical and slack pass, host ports
       included (signoff-3)
   * - DR-5
     - No fixed 10-bit slice of a bin works at both 1 and 4,096 shots, and a
       frame-wide shift leaves a 1% foil echo beside a prism at about 5 LSB.
     - medium
     - Each candidate's window is scaled by the exponent of its peak,
       rounded and saturated, and the exponent is reported.
     - bench run ``+test=edges`` at 1, 4 and 25 shots, with exponents 1 and 8
       for a foil of 1,000 beside a prism of 100,000. ``+test=long`` (4,096
       shots) takes 155 s and runs outside sign-off.
   * - DR-6
     - With an asynchronous trigger and a reference pulse taken in whole
       bins, a one-shot frame's range jumps by up to 0.75 m.
     - medium
     - The reference pulse is interpolated to the same fraction as the
       candidates.
     - bench run ``+test=phase``, one-shot frames at random trigger phases
   * - DR-7
     - A prism near bin 25 makes the early lags address bins below zero,
       which wrap to the far end of the buffer.
     - medium
     - Bins outside 0 to 2,047 read as zero.
     - bench run ``+test=edges``, prisms at bins 20.3 and 2,030.6
   * - DR-8
     - With a 3,000-cycle delay and triggers every 2,500 cycles, each trigger
       restarts the delay and no window opens. A trigger that is high when the
       reset ends gives a ghost shot.
     - medium
     - Capture is busy until its later window closes, triggers inside that
       time are ignored and counted, and the edge detector resets high.
     - bench run ``+test=triggers`` (delay, window, minimum period) and
       ``+test=core_reset`` (trigger high across the reset)
   * - DR-9
     - An asynchronous clear of the host outputs during a core reset can cut
       a word inside the host's sampling window.
     - medium
     - The host output registers are cleared synchronously.
     - bench run ``+test=core_reset``, reset in the middle of a report, every
       sampled word and edge checked
   * - DR-10
     - Both channels accumulate in at most 12.5% of cycles, so 1.6% of drop at
       the workload's average power can exceed 2% at 1.25 times the peak.
     - medium
     - The workload prints an interval with both windows open during a fit,
       and the sign-off power window is set to it.
     - sign-off power and ir on route-8 (signoff-3): 0.16% of drop at the
       peak window's 31.9 mW, against 1.6%
   * - DR-11
     - The stated 2.2 x 1.9 mm core gives 50.5% utilization and not 52%, and a
       strip with 30 um halos on every side needs 2,194 um.
     - medium
     - Macros 10 um apart with halos on the channel side, core 2.2 mm wide
       and 1.85 mm high from 52%, die at least 2.36 mm tall.
     - ``make check-floorplan``; the outline script holds the die to the
       limits' die area goal (``make outline-bad``)
   * - SR-1
     - With the macros clocked 0.8 ns after their registers, data must hold
       until 1.85 ns after the register edge instead of 1.05 ns, which breaks
       the 3% hold budget, and the read slack falls from 1.5 to 0.7 ns.
     - high
     - Fixed in the plan. The macros are clocked 0.5 to 0.8 ns before their
       registers, so the data hold need falls to 0.25 ns and the read slack
       rises to 2.3 ns.
     - layout route-8: macros clocked 0.55 to 0.65 ns early at the slow
       corner, sign-off hold and setup pass at the SRAM pins (signoff-3),
       hold buffers 2.68%
   * - SR-2
     - A foil peak of 1,000 at bin 300 beside a prism of 100,000 at bin 310.
       The clipped prism scores higher at lag +10 than the foil at lag 0, so
       the largest of 32 lags puts both candidates at bin 310 and the foil is
       lost.
     - high
     - Fixed in the specification. The best lag is the local maximum nearest
       lag 0, and only templates whose best lag lies within two bins of the
       candidate compete for the class, so a broad background template that
       peaks in the strong echo no longer moves the weak one. Echoes too close
       to give two correlation maxima still merge.
     - bench run ``+test=edges`` (weak echo reported as foil at 300.72 bins,
       the background's best lag is +6), correlator unit test frame
       ``class``.
   * - SR-3
     - Range taken from buffer positions alone. Moving the measurement delay
       from 700 to 800 moves a still prism from 280 to 180 bins, and the
       tracker gate drops it.
     - high
     - Fixed in the specification. Both delays are taken at the frame's first
       shot and added into the range used by the tracker, report and history.
     - bench run ``+test=track``, a still prism while the measurement delay
       steps from 700 to 800 with a reference delay of 0 (range 62,720 held,
       slot 0 scored 2, 3, 4), and ``+test=phase`` with unequal delays
   * - SR-4
     - A ring reset while the core samples a write lets it take mixed command
       bits. After a core reset a toggle handshake leaves the two ends out of
       step, and the core repeats the last access after an odd number of
       accesses.
     - high
     - Fixed in the ring crossing design. The command holding registers have
       no reset and are loaded only while idle, the four-phase handshake
       returns to idle after either reset, and an interrupted access is
       answered with error.
     - bench run ``+test=ring_reset`` (ring resets 0.5 to 150 ns after a write
       strobe, every register read back), ``+test=core_reset`` (core resets
       after 3, 6 and 9 accesses), and the sign-off gatesim check of the
       final netlist from random start states (signoff-3)
   * - SR-5
     - With a measurement delay of 0 and a reference delay of 1,000, the
       stated minimum trigger period of 1,256 cycles is too short because the
       measurement window closes at 2,048, and every second trigger is
       ignored.
     - medium
     - Fixed in the specification. The minimum period is max(*Dm* + 2,049,
       *Dr* + 257) cycles, one more for an asynchronous trigger.
     - bench run ``+test=triggers``, periods of 2,049 and 2,048 at a reference
       delay of 1,000, and 2,257 and 2,256 at 2,000
   * - LR-1
     - Hold at the fast corner was +0.044 ns in every mode on route-7, no
       more than the ECO's own margin of 0.05 ns. Sign-off timing has no
       crosstalk analysis, and coupling on the shortest paths (write data
       into ``u_ref_b0``, scan data within a group) can take that much.
     - medium
     - The ECO repairs hold to 0.15 ns on extracted wires in every mode at
       both corners. Sign-off hold must be at least +0.10 ns at the fast
       corner.
     - ``make hold-paths`` and runs/hold.rst (route-7 against route-8);
       sign-off slack, signoff-3: hold +0.131 ns at the fast corner, setup
       +1.396 ns at the slow corner
   * - LR-2
     - The share of scan registers on one shift edge (27.6%) was computed
       from the chain table and the DEF, so a register whose clock escapes
       its group gate would not show.
     - medium
     - The shift simulation on a netlist counts the registers whose clock
       pin rises on each ``scan_clk`` edge, and fails over 30% or where two
       groups are clocked on one edge.
     - ``make final-sims`` on route-8 (largest edge 1,969 of 7,137
       registers, 27.6%, group 2), with the bad case ``make
       scan-edges-bad`` refused; the timed scan runs at slow and fast
       (``make timed-sims``)
   * - RR-1
     - Spare flops of a scan type would be taken into the chains by the
       stitch, and the chain table, the chain checks and the per-edge count
       would no longer match the scan design.
     - high
     - Spare flops are plain ``sg13g2_dfrbp_1`` cells, inserted after the
       stitch, and a fix that uses one leaves it unscanned.
     - ``make final-sims`` on route-9 (7,137 registers watched of the 7,137
       in the chain table, largest edge 27.6%); ``make spare-check``
       refuses a spare flop in a chain
   * - RR-2
     - Spares placed before global placement would be stripped by the
       placer's removal of buffers and unloaded cells, and a dont_touch spare
       flop stops the clock tree builder.
     - high
     - The spares go in after global placement and the stitch, fixed in
       place. Gates, ties and diodes are dont_touch, flops are not, and their
       clocks are tied low.
     - route-9: 42 clusters of 19 cells from placement to the final DEF;
       ``make spare-check`` (every spare at its place, no flop on a clock
       net)
   * - RR-3
     - The only rows with room for cells lie in the channel between the SRAM
       strips, so a grid over the whole core would put clusters in halos or
       between a macro and the core edge.
     - medium
     - Clusters are placed on the channel's rows, clear of halos and
       blockages, on tiles whose cluster count follows the placed logic, so
       that every register lies within about 200 um of one.
     - route-9: farthest register 190 um from a cluster; sign-off
       placement, signoff-5
   * - RR-4
     - One tie cell per cluster would drive 41 inputs against the kit's
       fanout limit of eight, and a later fix that lengthens a net could not
       add an antenna diode.
     - medium
     - Each cluster has four tie cells of at most eight inputs each, and one
       ``sg13g2_antennanp``.
     - ``make spare-check`` (largest tie fanout 8) and ``make
       spare-check-bad`` (a tie with nine inputs refused); sign-off
       electrical, signoff-5
   * - RR-5
     - Release 1.1's flow changes would also change release 1.0's build, so
       the released layout could no longer be rebuilt.
     - high
     - Release 1.1 has its own build folder, settings and sign-off
       configuration. A shared script changes only behind a setting whose
       default keeps 1.0.
     - 1.0's final DEF and netlist equal, by SHA-256, as built at 9aa1c6b and
       at the closing commit (runs/signoff.rst); ``make signoff`` of 1.0,
       signoff-4
   * - RR-6
     - The spares must stay open, tied within their cluster and in place
       through the later stages, and nothing checked it.
     - medium
     - ``scripts/check_spares.py`` lists the clusters and fails on a spare
       input not tied within its cluster, an output on a net, a tie over
       eight inputs or a spare off its place.
     - ``make spare-check`` on route-9, with four bad rows refused by ``make
       spare-check-bad``
   * - RR-7
     - The sign-off command does not run the kit's stricter antenna rules,
       which count only a diode or driver joined at or below each layer, and
       release 1.0's GDS had never been checked against them.
     - medium
     - A run-time copy of the kit's deck with that change is run on the GDS
       and its report judged at the kit's limits, by kind of net.
     - ``make antenna-strict`` on route-8 and route-9 (runs/antenna.rst);
       ``make antenna-strict-bad`` refuses an input that lost its diode
   * - RR-8
     - 2,020 off-grid Metal1 pin markers of the kit's off-grid table were
       not traced, and could have come from what the flow draws.
     - low
     - Traced to the kit's output pad clamps and the single-port SRAMs'
       bit-line drivers. Nothing the flow draws raises one, so there is
       nothing to mend.
     - run record "Off-grid Metal1 pin markers, route-8"
   * - RR-9
     - Sign-off read the worst fast hold about 30 ps below the ECO stage's
       extraction, so the ECO's hold margin was partly illusory.
     - medium
     - Traced to the database's cut resistance (2 ohm against the kit's
       20 ohm) and to the fast corner's capacitance scale. Release 1.1's ECO
       judges hold on parasitics extracted as sign-off extracts them.
     - run record "Hold at the fast corner, ECO against sign-off"; route-9:
       ECO +0.158 ns, sign-off +0.155 ns at the fast corner
   * - RR-10
     - Three mutants of the control draw survived unlisted: ``armed`` in the
       register file, ``ring_issue`` at the accumulator's ring read, and the
       candidate compare that writes ``res_valid``.
     - low
     - None of them changes a port in any bench run or, by the reasons in
       the run record, in any run. They are listed in the README with their
       reasons, and the bench is unchanged.
     - run record "Mutant survivors of the control draw"; sign-off mutants,
       signoff-4
   * - RR-11
     - The rtl check leaves some compare points (the lanes' multiplier
       products) to random cycles, while the README gave it as a plain pass.
     - low
     - The README and the integration notes give the count of those points
       beside the full proof of the final netlist against synthesis.
     - sign-off rtl and equiv, signoff-3 (202 of 23,891 points), release-1
       (228)

   * - RR-12
     - The frozen check of the metal-only revision named the layers that may
       change, but its ``layers`` key holds the layers that must stay.
     - high
     - ``layers`` lists Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1,
       TopVia2 and TopMetal2, held against release 1.1's DEF, with the base
       layers in ``keep``.
     - sign-off frozen of release 1.2 (13 items, 0 changes); per-layer XOR
       of the two GDS files, ``make RELEASE=1.2 eco-masks``
   * - RR-13
     - A top parameter cannot select the revision: the bench sets no
       parameter, and any edit of rtl/ would synthesize releases 1.0 and
       1.1 again.
     - high
     - Revision 0x02's RTL, model and testbench are patches applied to a copy
       under release 1.2's build folder, which its own design file names.
       rtl/ and tb/ are unchanged.
     - 1.0 and 1.1 rebuilt with equal SHA-256 at the closing commit
       (run record of the sign-off); ``make RELEASE=1.2 eco-sources``
   * - RR-14
     - Release 1.1 had no checksum record, so a patch had no fixed start.
     - medium
     - Its final DEF and netlist were recorded from two independent clean
       builds, which agreed, and their GDS files had no XOR difference on any
       layer. The patch stage checks the start against that record.
     - run record of release 1.2, start record; ``make RELEASE=1.2 final``
   * - RR-15
     - A patch cannot be read off a difference of netlists, since a new
       synthesis renames every gate and lacks scan, tree, repair buffers and
       spares.
     - medium
     - The patch is written from the next-state functions of the changed
       registers, and the resynthesized revision is files.synth, so that
       sign-off's equiv and rtl prove the hand patch.
     - ``make RELEASE=1.2 eco-equivalence`` (equivalent); sign-off equiv
       and rtl of release 1.2
   * - RR-16
     - The bench has room for one more run only, so new runs for the
       revision would exhaust it.
     - low
     - The new cases go into the existing ``triggers`` and ``registers``
       runs, and the bench stays at eleven runs.
     - sign-off bench of release 1.2; the bad cases on revision 0x01 RTL and
       on release 1.1's netlist
   * - R13-1
     - The core period and every one-period bound were written as 10.0 in
       constraint files that every release reads. Left alone, release 1.3
       is laid out and timed at 10 ns; edited in place, releases 1.0 to 1.2
       no longer rebuild as recorded and 1.2 is timed at 8 ns.
     - high
     - One setting, ``CORE_PERIOD`` (10.0 by default), gives the core clock
       and each one-period bound, in the functional and the scan modes.
       Release 1.3 sets 8.0 in its flow and in its modes' variables. The
       scan tester budgets stay a quarter of 40 ns.
     - release 1.0 rebuilt with equal SHA-256 after the change; 1.1 and 1.2
       rebuilt on a clean clone with equal SHA-256 and 1.2 signed off again
       (signoff-10); sign-off sdc of 1.3, max_delays_ns 8 (signoff-11)
   * - R13-2
     - The timed BIST fixed its period at 10 ns, so a run "at 8 ns" ran at 10
       and passed, and its bad case (15 ns) fails at either period.
     - high
     - The period is a simulation argument, 10.0 by default and checked
       against the period that the run prints. Release 1.3 runs it at 8.0
       at both corners. A new bad case reads one measurement macro in 9 ns,
       which passes at 10.0 and must fail at 8.0.
     - ``make RELEASE=1.3 timed-sims timed-sims-bad`` (in signoff-11);
       release 1.2's timed BIST at 10 ns unchanged
   * - R13-3
     - No sign-off configuration set a power window, so power and IR drop
       were taken over the whole workload run while the specification names
       the peak interval.
     - medium
     - Every configuration sets ``from_ns`` and ``to_ns`` to the workload's
       ``peak_start_ns`` and ``peak_end_ns``. Power and IR were run again on
       the released layouts, and the records say which figure is which.
     - ``--only power,ir --record`` on releases 1.0 to 1.2 (runs/ir.rst);
       sign-off power and ir of 1.3 (signoff-11)
   * - R13-4
     - The plan allowed a missed target on the pending list and then asked
       for the release run on the same build, which fails while anything is
       open.
     - medium
     - The release run is made only when nothing is open. With a listed
       miss, release 1.3 ends at its recorded sign-off and is not called
       released.
     - run record of release 1.3 (runs/grade_125.rst)
   * - R13-5
     - The outline is frozen and the starting utilization held to 52.0%
       within half a point, so an 8 ns synthesis has about 20,000 um2 to
       grow, and an outline computed from a larger synthesis changes the
       frozen core area.
     - medium
     - The outline is computed from release 1.0's synthesis. The 8 ns
       synthesis is held to the 52% bar, and upsizing is left to placement
       repair.
     - own check start_utilization of 1.3 (52.0%, 1,620 um2 over 1.0's
       synthesis); sign-off frozen outline (signoff-11)
   * - R13-6
     - The mutant draw caught 26 of 30 against a bar of 85%, so one new
       survivor fails the release, and RTL patches move the draw while the
       bench is locked.
     - medium
     - RTL is patched only for a timing report's path, and each patch is
       judged with the draw first. Synthesis, floorplan, placement and clock
       came first, and closed 8 ns with no RTL patch, so the draw is
       revision 0x02's. Two control mutants that the bench catches at 10 ns
       survived at 8 ns, and release 1.3's own bench patch, which only adds
       lines, gives a twelfth run that catches both at any period.
     - sign-off mutants of 1.3: 15 of 20 control in signoff-11, 17 of 20
       with the new run (signoff-12); bench at 8 ns in 32.6 s against
       40 s (runs/grade_125.rst, section Mutants at 8 ns)
   * - R14-1
     - The workload's window is frame 2's first shot, where the
       accumulators only write their bins. Every later shot also reads each
       bin, about 7 mW more in the macros, so a target or a peak figure taken
       there describes neither the peak nor normal accumulation.
     - high
     - Release 1.4's bench patch prints the same 255 cycles of frame 2's
       second shot, with the same inside-a-fit check, and 1.4's power goal,
       power and IR use it. Release 1.2 was measured in both windows and over
       the run. The specification, the IR record, the integration notes and
       the README say which window each released figure is taken in. The
       released configurations stay.
     - start figure: release 1.2 at 57.6 mW in the second shot against
       50.7 mW in the first (runs/power_1_4.rst); make RELEASE=1.4 bench
       (the window lies inside the fits)
   * - R14-2
     - The plan read the registers' 13 mW as idle clock pins. Every register
       is already behind a gate with its functional enable, only the twenty
       gates tied open clock their registers in every cycle (about 1,000 of
       7,137), and most register power is data switching of the working
       units, so gating gives 1 to 2 mW, not the 15% cut planned.
     - high
     - The goal is 10% of release 1.2's clock, register and logic power in
       the same window, 2.54 mW, from a measured start figure. Each class of
       fix was estimated from the start figure and the clock-gate activity
       before it was made.
     - start figure and attempts lp-0 to lp-8 (runs/power_1_4.rst); make
       RELEASE=1.4 power-activity (23 gates open in every cycle with their
       registers changing in under half, 482 bits)
   * - R14-3
     - Power recovery with no slack floor on estimated wires, routing then
       costs slack (about 0.18 ns in release 1.3), and the ECO repairs only
       below 0, so recovered paths reach sign-off under the 0.30 ns bar.
     - medium
     - Recovery runs on global routes with a floor of 0.5 ns (the bar plus
       the routing loss), and release 1.4's ECO aims at 0.30 ns on the
       sign-off's parasitics.
     - lowpower/grt_recover.tcl and ECO_SETUP_MARGIN in
       lowpower/release_1.4.mk; goal setup_slack_ns at least 0.30 in
       signoff-15 (+0.830 ns); the electrical misses that recovery left in
       signoff-14 are repaired by the ECO (lp-8)
   * - R14-4
     - A mutant that holds a new gate open changes no port, so no functional
       run sees it, and the draw over all modules sits at its bar (26 of 30),
       so one such survivor leaves the release open.
     - medium
     - The specification states each new gate's closing condition, and each
       gate's RTL asserts it, written apart from the enable. The bench may
       not reach inside the design, so the assertions, which every bench run
       evaluates, stand in for a check in the bench patch. The patch was
       judged with the draw before it was adopted.
     - draw on the patched RTL: 27 of 30 and 17 of 20, no new survivor, and
       survivor 29 proved equal (make RELEASE=1.4 proof-29, runs/mutants.rst);
       port trace of every bench run against revision 0x02 (make RELEASE=1.4
       port-trace, with its bad case)
   * - R14-5
     - The final netlist is flat: logic, tree and repair cells are numbered,
       so grouping instance power by name leaves the logic and most of the
       clock network in no unit.
     - low
     - Each numbered cell is given to the unit of the registers, gates or
       macros that its output reaches, shared in proportion where it reaches
       several, the tree above the gates is a root row, and what stays
       unattributed is listed. The parts must equal the sign-off's figures.
     - make RELEASE=1.4 power-units and power-units-bad; tables in
       runs/power_1_4.rst (unattributed: fill cells only, 0 mW)
   * - R15-1
     - Capture goes idle while the accumulator still writes bins 2,043 to
       2,047 for up to five cycles, and a ring read is accepted from the
       next cycle. In releases 1.0 to 1.4 such a read returns a bin without
       the last shot's sample, or undefined data where it meets the write
       of its own word. With one port it would also take a write's slot.
       The specification said the testbench asserts the read and write
       rule, which only the front-end unit bench does.
     - high
     - A ring read of a measurement or reference buffer waits until both
       accumulation pipelines are empty, stated in the specification, the
       interface and asserted in the RTL. The specification's statement is
       corrected. The integration notes, the interface and the README list
       the case for releases 1.0 to 1.4 with the host's workaround (read
       ``STATUS`` and see capture idle first).
     - the drain part of bench run ``revision3``: 36 reads from one cycle
       before capture goes idle to ten after, each against the model,
       passes on releases 1.5 and 1.6 and fails on release 1.4's RTL (make
       RELEASE=1.6 revision-0x03-bad, in CI)
   * - R15-2
     - The final-netlist BIST check plants its stuck cell by the run's name,
       so the runs for ``u_meas_bN_lo`` and ``_hi`` would find no cell in
       release 1.5, and a wrapper with its half comparators swapped would
       pass.
     - medium
     - Release 1.5 has its own stuck-cell core for the 1P 1024x64, which
       maps the ``lo`` and ``hi`` names onto the one macro with the stuck
       bit in bits 31..0 or 63..32. The nine runs stay.
     - make RELEASE=1.5 final-sims: each of the nine runs raises its own
       flag alone on the final netlist; bist-halves-bad (flags swapped in
       the netlist) is refused; both in signoff-18
   * - R15-3
     - Release 1.4's eleven runs took 37.3 of the 40 s in signoff-15 under
       load, so a twelfth run of average length and new assertions could
       take the bench over its bar.
     - medium
     - The eleven runs were timed with release 1.5's assertions first, the
       added run takes about 1.3 s, and the sign-off runs with the machine
       not oversubscribed.
     - bench times of release 1.5: eleven runs 24.7 s and the drain run
       1.3 s of simulator time under a load of 12 to 21, and the twelve
       runs 27.4 s in signoff-18 (runs/derivative_1_5.rst, section Bench)
   * - R15-4
     - The plan kept the two-port reference buffers because the kit's 1P
       256x64 was said to be no smaller; it is 3.2% smaller (93,180
       against 96,267 um2).
     - low
     - The decision stands on its real grounds: 6,174 um2 over both
       buffers, about 6 um of core width, against strips 82 um longer and
       the reference accumulation under the slot rule.
     - specification, section Single-port derivative
   * - R15-5
     - The plan left the slot parity open. At the shortest trigger period
       (2,049 cycles) the tail of one shot meets the head of the next, and
       a parity taken from each shot's start puts a read of the new shot on
       a write of the old one for either trigger parity.
     - high
     - The slots follow the clock from reset and are never realigned, so
       the pair starts of two shots lie at least three cycles apart and
       their reads and writes never meet. The RTL asserts one access a
       cycle and reads and writes only in their slots.
     - bench run ``triggers`` (frames of three shots 2,049 cycles apart,
       both parities, against the model) with the slot assertions in every
       run; port trace of the eleven runs equal to release 1.4 (make
       RELEASE=1.5 port-trace, with its bad case, a write slot a cycle late)
   * - R16-1
     - Three echoes in a row, a strong one of 100,000 at bin 100, 3,000 at
       bin 115 and 5,000 at bin 130, with ``THRESHOLD`` 1: the candidate at
       130 has the weaker maximum at 115 as its nearest below, so it is not
       masked, and the strong echo saturates its window from lag -16 to 1.
       With ``THRESHOLD`` 4,000 bin 115 is no maximum and it is masked.
     - high
     - Revision 0x03 states the limit. Revision 0x04 mends it: every bin of
       the window counts, read again after the list is complete, so one
       running minimum serves all eight candidates in turn. Release 1.6
       keeps the limit.
     - bench run ``revision4``, three echoes in a row (the candidate at 130
       must fit exactly as a lone echo of its height)
   * - R16-2
     - A strong echo whose tail starts at bin 0, with the weak candidate at
       bin 25: bins 0 and 2,047 are never maxima, so nothing is masked and
       the tail saturates the window.
     - medium
     - Revision 0x03 states the limit. Revision 0x04 mends it, since every
       bin counts, bins 0 and 2,047 included.
     - bench run ``revision4``, input 2 (a strong echo that peaks at bin
       2,047)
   * - R16-3
     - A run started through the ring right after a frame's end waits for
       that frame's report and ends near *F* + 20,660, twice the run time
       given, and done and the fail flags were not said to clear at the
       start.
     - medium
     - The interface gives the start edge, that done and the fail flags
       clear there, when the march begins and the longest waits.
     - bench run ``revision3`` (BIST requested during a shot, during the
       fits and at a shot's end, done timed from the quiet units)
   * - R16-4
     - A trigger whose edge *E* + 2 is the start edge, or a frame whose last
       shot ends there, had two possible outcomes.
     - medium
     - The interface ignores such a trigger and drops such a frame, as the
       RTL does.
     - specification; no bench run places a trigger on the start edge
       exactly
   * - R16-5
     - A ring read of the correlation memory taken a cycle before a run
       starts, waiting for a fit's idle cycle, was both "answered error while
       BIST runs" and waited for by the march.
     - medium
     - The interface completes an access taken before the start as usual
       and answers 11 from the start on; the march waits for it.
     - specification; RTL (the register file's memory state is part of the
       idle condition); no bench run times an access onto the start
   * - R16-6
     - A weak candidate at bin 1,000 and a strong echo peaking at 1,048:
       the strong echo is 48 bins away and not counted, while its flank
       from bin 1,038 is read from lag 6 on.
     - low
     - Revision 0x03 states the limit. Revision 0x04 mends it for the flank
       bins that exceed the candidate's peak in magnitude, which are the
       ones that saturate.
     - specification, section Lane samples; bench run ``revision4``
   * - R16-7
     - A kept frame whose report falls while ``bist_mode`` is high: whether
       ``FRAMES`` counts it, and what a report half covered shows.
     - low
     - The interface says that ``FRAMES`` counts it and that a report
       covered in part is seen in part.
     - bench run ``revision3`` (the report of a frame fitted during a run
       is checked on time)
   * - R16-8
     - The utilization of 52.3% could not be reproduced from the plan's
       sizes, and the peak search's new clock gates were not described.
     - low
     - The plan gives release 1.0's core area and the measured starting
       utilization, and describes the new gates as load enables of data
       registers.
     - own ``check-targets`` on release 1.6's layout (52.4%)
   * - R16-9
     - About 200 new registers in the peak search's group could push it
       past 28%, as release 1.5's 146 did.
     - low
     - Release 1.6's group 2 reached 29.0% on its second layout, so its
       last two correlator lanes move to group 3; the plan gives the shares.
     - own ``check-targets`` (group 2 at 26.0%), release 1.6 layout r3-3
   * - R16-10
     - If busy fell with ``BIST_EN``, a template read in the next cycle
       would enable the macro in the cycle after ``BIST_EN`` falls.
     - low
     - The interface states that busy falls eight or more cycles after
       ``BIST_EN`` falls.
     - the SRAM wrappers' assertions in every bench run
   * - R17-1
     - A candidate of 3,000 at bin 1,000 twenty bins above a stronger echo of
       400,000 whose undershoot holds -6,000 in bins 986 to 990. Only bins
       above 3,000 counted, so the undershoot stayed in the window, its
       lane samples saturated at -512, and the foil template's best lag moved
       to +3 and the class to prism.
     - high
     - A bin counts as stronger when its magnitude exceeds the candidate's
       peak, on both sides. The bins' one's complement with the sign below
       the LSB keeps it to one comparator a bin.
     - bench run ``revision4``, case undershoot; the model and the RTL in
       every run
   * - R17-2
     - The window reads fold 96 bins where the window holds 95, and the
       plan did not say whether the bin at 48, bins outside the buffer or
       the candidate's own bin are folded, or whether the minimum starts
       again at the candidate: folded, an echo at bin 952 would cut a
       candidate at 1,000 only when the candidate's bin was even.
     - high
     - The plan states that the bin at 48, bins outside 0 to 2,047 and the
       candidate's bin are not folded and that the minimum starts again at
       the candidate, as the specification's rule needs.
     - the model against the RTL in every bench run; runs with echoes near
       both ends of the frame (``revision4`` input 2)
   * - R17-3
     - On a tie the lowest bin was taken on both sides, which is the bin
       nearer the stronger echo below the candidate: a side lobe of the
       stronger echo in a flat zero valley stayed in the window below the
       candidate and was cut above it.
     - medium
     - A tie goes to the bin nearer the candidate on both sides.
     - the model against the RTL in every bench run
   * - R17-4
     - The register map gave ``ID`` 0xED0A03\ *LL* after reset, against
       the revisions table.
     - medium
     - The register map gives 0xED0A\ *RR*\ *LL* with the revision from
       the revisions table.
     - bench run ``registers`` and the start-up simulation read 0xED0A0409
   * - R17-5
     - The latency budget counted the first delay line load twice, and a
       template access at the fit start seemed to wait 88 cycles against
       the 66 stated.
     - medium
     - The hand-over row is only margin. The interface says that the
       template memory is free in every cycle outside the 64 tap cycles of
       a pass, the delay line load included, so the bound of 66 holds.
     - specification; bench runs ``registers`` and ``revision4`` (template
       reads during the fits)
   * - R17-6
     - The low-power gate of the peak search was said to stay open until
       ``meas_done``, which the window reads outlast.
     - medium
     - The plan names ``mask_done`` in its place. The gate's enable
       (``busy``) already covers the window reads.
     - the peak search's gate assertions in every bench run
   * - R17-7
     - *m* and *z* named both the stronger bin and mask end of Lane samples
       and the tracker's measurement and range, and "lowest bin" meant both
       the smallest value and the lowest number.
     - low
     - The tracker's measurements are *x*\ [*i*], the stronger bin is *w*,
       and the rules say "bin of smallest value".
     - specification
