Mutant survivors of the control draw
====================================

The mutants check of signoff-3 caught 17 of the 20 mutants in its control
draw (the bar is 14) and 26 of the 30 in its draw over all modules. The
README listed the four survivors of the second draw. The three survivors of
the control draw are these, from the check's mutant table:

.. list-table::
   :header-rows: 1

   * - number
     - mutation
   * - 95
     - ``rtl/edm_regs.sv:266``, the value after ``if (req_sync && armed)``
       inverted, in the logic of ``u_core.u_regs.armed``
   * - 102
     - ``rtl/edm_accum.sv:301``, ``ring_issue`` stuck at 1 as the condition
       that loads ``u_core.u_accum.ring_is_ref``
   * - 110
     - ``rtl/edm_corr.sv:713``, ``pick_candidate == 3'(c)`` inverted as the
       condition that writes ``u_core.u_corr.res_valid``

We looked for a testbench run that sees each of them, and found that none
can, because none of the three changes anything at the chip's ports in
functional mode. Each mutant was applied by hand to a copy of the RTL. Every
one of the eleven bench runs passes on each mutant. The real and the mutant
chip were then simulated side by side in each run and every output bit was
compared on every change. Mutants 95, 102 and 110 gave no difference in any
run, although the mutated register differed from the real one in 4,485 to
9,880 cycles of a run (95), up to 280,678 (102) and up to 18,698 (110). A
control mutant that changes report word 0 gave 14 to 30 differences in each
run, so the comparison does see a difference where one reaches a port.

Why they cannot be seen
-----------------------

Each survivor now has a property check that can be rerun from a clean
checkout with ``make proof-95``, ``make proof-102`` and ``make proof-110``.
The checks run on SymbiYosys with Yosys and ABC, and their files are in
proofs/. Each check builds a miter that holds the real unit and its mutant
side by side. The mutant is a copy of the RTL file with the patch from
tests/cases/mutant_N applied under build/proofs, so rtl/ never changes. Both
copies get the same free inputs, and the miter asserts that their outputs are
equal in every step. The clocks are free inputs, so every clock ratio and
phase is covered.

Each check first runs its cover statements, which must show that the miter
reaches the states that the argument is about. For 95 and 102 this includes
the mutated register differing from the real one while the resets are
released, so a proof over a miter that never gets there cannot pass. For 110
the cover run reaches only the start of a frame and a ring access, because
its first result write lies too deep for it. The
proof itself is PDR, after signal correspondence has merged the registers
that the two copies share. A target passes only on a complete, unbounded
proof. A timeout or an unknown answer fails the target as undecided.

These rules hold in all three miters:

- Both designs start with their resets asserted in the first step. After
  that every reset pin is a free input. Registers without a reset start at
  zero in both designs.
- Only functional mode is checked, with ``test_mode`` and ``scan_en`` tied
  low. The mutants check also runs the bench in functional mode.
- The kit's clock gate and clock mux are behavioural models.
- The SRAM macros are port models without a bit array, and both designs read
  the same free data from them. This is sound only while the two copies
  drive equal pins into each macro, and the miter asserts that too.

The table gives the last runs on this RTL, on one thread each.

.. list-table::
   :header-rows: 1

   * - target
     - miter
     - result
     - time
   * - ``proof-95``
     - register file with the clock and reset block
     - proved
     - 56 s
   * - ``proof-95-bad``
     - the same, with ``req`` free during the ring reset
     - counterexample at step 19
     - 7 s
   * - ``proof-102``
     - accumulator with the register file
     - proved
     - 20 s
   * - ``proof-102-bad``
     - the same, with the ring reads from free inputs
     - counterexample at step 8
     - 7 s
   * - ``proof-110``
     - correlator with its nine lanes
     - undecided at the 20-minute cap
     - 1,213 s

``make proof-110`` therefore fails, and mutant 110 has no bad case.

Mutant 95
~~~~~~~~~

``armed`` is read only in the idle state. After a request is taken, the
register file returns to idle from the answer state only once ``req_sync`` is
low, and that edge sets ``armed`` in both designs. A core reset clears it in
both. An abort comes from the ring reset, which also clears the ring's
``req``. Both pass through two-stage synchronizers of the same length, so an
abort always meets ``req_sync`` low.

The miter holds the register file with the clock and reset block. Both
clocks and both reset pins are free. The ring is replaced by free inputs for
``req`` and the command, which may change in any step rather than only on a
ring clock edge. The status inputs and the memory answers are free as well.
We make one assumption: ``req`` is low while the ring reset
(``ring_reset_n``) is asserted, because the ring's ``req`` register is
cleared by that reset. The check proved all 25 outputs of the register file
equal.

.. code-block:: text

   engine_0: Property proved.  Time =    48.90 sec
   MUTANT 95 PROOF PASS

The bad case drops that assumption. BMC then finds a difference at step 19,
where a request that is still high when an abort ends is carried out a
second time by the mutant. The ring never produces it.

Mutant 102
~~~~~~~~~~

``ring_is_ref`` is read only when the read data register loads, three cycles
after a ring read is issued. With the mutant it takes the address bit of two
cycles later, which differs only if the address register loads in between.
That needs the register file's execute state. A ring read is issued only
while the register file is in its memory state, and it cannot reach execute
in those two cycles.

The miter holds the real and the mutant accumulator and one register file,
which issues the ring reads to both and takes its answers from the real one.
The proof shows those answers equal to the mutant's, so a second register
file would behave the same. Every input of the register file is free,
including its abort input and the answers of the other memories. So is every
accumulation, processing and BIST input of the accumulator. No assumption is
made beyond the reset in the first step. The check proved every output of
the accumulator equal.

.. code-block:: text

   engine_0: Property proved.  Time =     3.28 sec
   MUTANT 102 PROOF PASS

The bad case drives ``rb_req`` and ``rb_addr`` from free inputs instead of
the register file. BMC finds a difference at step 8, where the address
changes in the two cycles after a read is issued.

Mutant 110
~~~~~~~~~~

The fit writes one result per candidate, in order 0 to 7. With the mutant,
after write k the other seven entries take the new value and entry k keeps
the old one. After write 7, all eight equal ``cand_valid`` in both designs.

The miter holds the real and the mutant correlator with their nine lanes,
the pick unit and the divider. It makes three assumptions besides the reset:

- ``frame_end`` arrives only while the correlator is idle. The capture keeps
  a frame end only 10,240 cycles or more after the previous one and counts
  an overrun otherwise, and the fits of a frame end near cycle 7,380.
- ``cand_valid`` holds still while the fits run. The peak search changes it
  only before the fit start at cycle 1,088 of the frame.
- ``res_valid`` is compared only while the correlator is idle or preparing.
  Every other output is compared in every step. The tracker and the report
  read ``res_valid`` from ``fit_done`` until the report has gone out near
  cycle 10,360 of the frame, and the next fits write it near cycle 12,140 at
  the earliest.

The third rests on the timeline of the tracker and the report, which are not
part of the miter. PDR did not finish within the 20-minute cap. After the
merging step the macro pins and every output but ``res_valid`` were equal
trivially, so the open assertion is the one on ``res_valid``.

.. code-block:: text

   engine_0: Proved output 2 in frame 0 (trivial).
   DONE (TIMEOUT, rc=8)
   MUTANT 110 PROOF UNDECIDED (TIMEOUT after 1201 s)

The invariant that PDR needs ties the order of the result writes to the pass
counters of a fit that runs about 6,270 cycles. It was at frame 46 when the
cap stopped it. Two earlier runs without the merging step also stopped at
the cap, and a run with the lanes replaced by free outputs was still adding
frames after ten minutes. A bad case cannot be shown either, because the
first result write comes near cycle 1,900 of a frame, about 3,800 steps deep
with a free clock. A run with ``frame_end`` allowed at any time was still
searching at the cap. Mutant 110 therefore still rests on the argument above
and the side-by-side simulations, not on a proof.

Result
------

The testbench, the model and the bench runs are unchanged, and the RTL is
unchanged. A rerun of the mutants check on the same RTL and bench gave the
same verdicts as signoff-3: the control draw 17 of 20 with survivors 95, 102
and 110, and the draw over all modules 26 of 30 with survivors 0, 11, 19 and
29, which the README lists with their reasons. Bench time, the sum of the
eleven runs, stayed within its 40 s budget (20.7 s in signoff-3).

Mutants 95 and 102 are now proved to change no output of their units under
the stated rules, so they cannot be seen by any test at the ports. Mutant
110 stays a survivor with its argument, since its proof did not finish.
Release 1.2's bench adds cases to the triggers and registers runs; the
mutants check of release 1.2 is in its sign-off record.

Release 1.3 at 8 ns
-------------------

Release 1.3 draws the same mutants from the same RTL, but its bench runs at
8 ns. There the noisy frames of the edges and track runs fall differently,
since the ring keeps its 50 ns period, and control mutants 91 and 105
survived signoff-11 (15 of 20, within the bar of 14). Release 1.3's bench
patch adds the noise-free run ``close_echoes``, which catches both; the draw
is then 17 of 20 with the survivors above (run record of release 1.3,
section Mutants at 8 ns).

Release 1.4
-----------

Release 1.4's RTL patch (new clock gates) was judged with the draw before it
was adopted (``signoff run signoff/edm_chip_1_4.toml --only
mutants,coverage``, commit 5753d3b with the patch applied): the draw over
all modules caught 27 of 30 (bar 85%) and the control draw 17 of 20 (bar
70%). The survivors are the released ones: 0, 19 and 29 over all modules,
and 95, 102 and 109 in the control draw, where 109 is the inverted candidate
compare that writes ``res_valid`` (110 in the released draw). Mutant 11,
``bist_re_q`` of the history macro without reset, is caught now, since that
register moved behind the macro's BIST gate.

Survivor 29 removes the reset of ``bist_mode_q`` in the BIST sequencer,
which in release 1.4 sits behind a gate that opens when ``bist_mode``
differs from it. ``make RELEASE=1.4 proof-29`` runs the sequencer from
release 1.4's patched RTL against its mutant, with both units powering up
free. Reset is asserted in the first step and free after it, ``bist_mode``
comes from the core's synchronizer, ``bist_fail`` is low while the gate is
shut (the wrappers raise it four cycles after a BIST read, and reads end
before DRAIN), and ``scan_en`` is low. The proof found every output equal in
9 s. Each of these assumptions is needed: dropped one at a time, each gave a
difference within 2 s. ``make RELEASE=1.4 proof-29-bad`` takes
``bist_mode`` straight from a free input, and the check then finds a
difference at step 2, where a reset without a clock edge leaves the mutant's
register high and a start from the pin is missed. The unit's own gate
assertions are taken out of both copies for the proof, because the proof's
reader does not take their ``|->``; they drive no logic.

Release 1.5
-----------

The draw on release 1.5's RTL (``signoff run signoff/edm_chip_1_5.toml
--only lock,design,bench,coverage,mutants``, commit 29931d3) caught 27 of
30 over all modules and 16 of 20 in the control draw. Over all modules the
survivors are release 1.4's: 0, 19 and 30 (release 1.4's 29). In the control
draw 95 and 110 are the earlier releases', and two lie in the accumulator
that release 1.5 patched:

- 99: ``~meas_first`` stuck at 1 in the read request, so the first shot of
  a frame also reads the words that it overwrites. The sum takes no read
  data on a first shot, the read falls in a read slot, and no ring read
  issues while a sample enters.
- 103: ``ring_issue`` stuck at 1 where it loads ``ring_is_ref``, release
  1.4's 102 and release 1.0's proved 102. ``rb_addr`` holds from a ring
  read's issue until its data is taken, since the register file reloads it
  only in EXECUTE, three cycles after the issue at the earliest.

``make RELEASE=1.5 proof-99`` and ``proof-103`` prove both equal to the real
accumulator at every output in every step (complete PDR proofs, 38 s and
4 s). Mutant 103's miter drives both accumulators from one register file
with every other input free, and needs no assumption. Mutant 99's compares
every write and makes the mutant repeat every real read, with free read
data shared where both copies read one word in one cycle. It rests on three
assumptions, each of which the chip guarantees and each of which is needed:
dropped one at a time (``proof-99-bad``), each gives a difference.

.. list-table::
   :header-rows: 1

   * - assumption of proof 99
     - dropped
   * - the peak search and the correlator never read the buffer that a
       sample enters
     - a processing read meets the mutant's read, step 2
   * - the BIST sequencer raises its strobes only with ``bist_en`` high
     - ``bist_fail_meas[1]`` differs, step 12
   * - no functional access meets ``bist_en``
     - ``pr_meas_odd`` differs, step 10

``proof-103-bad`` drives ``rb_req`` and ``rb_addr`` from free inputs in
place of the register file, and finds a difference at step 8. The checks
in the RTL are cut from the proof's copies, as for proof 29, since the
proof's reader does not take their implication; they drive no logic.

Revision 0x03
-------------

The draws of the whole sign-offs signoff-19 (release 1.6, commit 3f6a201)
and signoff-20 (release 1.5, commit 72d54d3) caught 27 of 30 over all
modules in both, and 17 of 20 and 16 of 20 in the control draws. Every
survivor is of a kind that survives in the earlier releases:

.. list-table::
   :header-rows: 1

   * - release 1.6
     - release 1.5
     - mutant
     - standing
   * - 0
     - 0
     - shift-slot decode inverted
     - acts only in test mode; the netlist scan simulation covers it
   * - 19
     - 19
     - test input of the core reset mux stuck at 0
     - acts only in test mode
   * - 29
     - 30
     - ``bist_mode_q`` never reset
     - release 1.4's proved 29; the proof ran on release 1.4's BIST
       sequencer, and revision 0x03's quiet wait was not proved
   * - 94
     - 94
     - ``armed`` inverted after a taken request
     - release 1.0's proved 95 (``make proof-95``, on release 1.0's RTL)
   * - 100
     - 101
     - ``ring_issue`` stuck at 1 where it loads ``ring_is_ref``
     - release 1.0's proved 102 and release 1.5's proved 103 (``make
       RELEASE=1.5 proof-103``, which passed in signoff-20 on revision
       0x03's RTL); not proved on release 1.6's accumulator
   * - 
     - 97
     - ``~meas_first`` stuck at 1 in the single-port read request
     - release 1.5's proved 99 (``make RELEASE=1.5 proof-99``, which passed
       in signoff-20 on revision 0x03's RTL)
   * - 107
     - 108
     - candidate compare inverted where it writes ``res_valid``
     - release 1.0's 110, which rests on the schedule argument and the
       side-by-side simulations

No survivor lies in the logic that revision 0x03 adds to the peak search,
the correlator streams or the BIST wait.

Revision 0x04
-------------

The draws of the whole sign-offs signoff-21 (release 1.7, commit df77252)
and signoff-23 (release 1.5, commit 90e52fc) caught 27 of 30 over all
modules in both, and 16 of 20 and 15 of 20 in the control draws. Most
survivors are of kinds that survive in the earlier releases, and two are
new:

.. list-table::
   :header-rows: 1

   * - release 1.7
     - release 1.5
     - mutant
     - standing
   * - 0
     - 0
     - shift-slot decode inverted
     - acts only in test mode; the netlist scan simulation covers it
   * - 18
     - 18
     - test input of the core reset mux stuck at 0
     - acts only in test mode
   * - 29
     - 30
     - ``bist_mode_q`` never reset
     - release 1.4's proved 29, not proved again on this RTL
   * - 94
     - 94
     - ``armed`` inverted after a taken request
     - release 1.0's proved 95 (``make proof-95``)
   * - 101
     - 102
     - ``ring_issue`` stuck at 1 where it loads ``ring_is_ref``
     - release 1.0's proved 102 and release 1.5's proved 103 (``make
       RELEASE=1.5 proof-103``, which passed in signoff-23); not proved on
       release 1.7's accumulator
   * - 
     - 97
     - ``~meas_first`` stuck at 1 in the single-port read request
     - release 1.5's proved 99 (``make RELEASE=1.5 proof-99``, which passed
       in signoff-23)
   * - 92
     - 92
     - the start of a division does not load ``zero_result`` in the
       correlator's interpolation divider
     - a new kind, missed because no scene had a candidate with its best
       lag at -16 or 15 right after a division with a nonzero fraction;
       the run ``revision4`` has one since commit 825a2c8 and fails on the
       mutant at report word 23 (``make RELEASE=1.7 mutant-92-bad``)
   * - 98
     - 99
     - the compare against the peak stuck at 0 above the candidate, in the
       logic of ``low_set`` only
     - equivalent, by the argument below; not proved

Mutant 98 changes only what the running minimum's valid flag takes when a
bin above the candidate is stronger: the real design keeps the flag, the
mutant sets it where that bin is lower than the minimum. That bin closes
the window, so ``stronger`` is 1 from then on, and above the candidate a
set ``stronger`` skips every later bin of the slot. The flag is read again
only at the candidate's own bin, which lies below every bin of the upper
side, and the next slot's start clears it. The gap written at the close
reads the flag before the change. No output can therefore differ. A proof
by the property checker would have to reach the window reads, over 1,046
cycles of the search, which the bounded reach checks of the other proofs do
not cover.

Both draws were made with the bench before commit 825a2c8. With its bench
the function groups were run again on each release (runs/signoff.rst):
release 1.7's control draw then caught 17 of 20 and release 1.5's 16 of 20.
