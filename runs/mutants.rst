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

- 95: ``armed`` is read only in the idle state. After a request is taken the
  register file returns to idle from the answer state once ``req_sync`` is
  low, and that edge sets ``armed`` in both designs. A core reset clears it
  in both. An abort comes from the ring reset, which in functional mode also
  clears the ring's ``req`` at the same instant, and both pass through
  two-stage synchronizers of equal length, so an abort always meets
  ``req_sync`` low. A property check of the register file with the clock and
  reset block, both clocks free and the ring replaced by free inputs that
  only keep ``req`` low while the ring reset is asserted, proved every output
  of the register file equal between the real and the mutant design. Dropping
  that one assumption gave a difference at step 18: a request still high when
  an abort ends would be carried out twice. The ring never produces it. This
  proof was run once in a scratch folder and is not one of the repository's
  make targets. Capture mode was not proved.
- 102: ``ring_is_ref`` is read only when the read data register loads, three
  cycles after a ring read is issued. With the mutant it takes the address
  bit of two cycles later, which differs only if the address register loads
  in between. That needs the register file's execute state, and a ring read
  is only issued while the register file is in its memory state, which cannot
  reach execute in those two cycles. The mutant is equivalent for any input
  and any clock ratio. This rests on that argument and the simulations, not
  on a proof.
- 110: the fit writes one result per candidate, in order 0 to 7. With the
  mutant, after write k the other seven entries take the new value and entry
  k keeps the old one, but after write 7 all eight equal ``cand_valid`` in
  both designs, and ``cand_valid`` changes only during the peak search. In
  the workload run the entries differ from 1,919 to 7,379 cycles after the
  frame end, and the first reader, the tracker at the end of the fit, reads
  them 7,380 cycles after it. The next frame's window opens 12,159 cycles
  after the frame end at the earliest. This rests on the timeline of the
  workload run and on that argument, not on a proof.

Result
------

The testbench, the model and the bench runs are unchanged, and the RTL is
unchanged. A rerun of the mutants check on the same RTL and bench gave the
same verdicts as signoff-3: the control draw 17 of 20 with survivors 95, 102
and 110, and the draw over all modules 26 of 30 with survivors 0, 11, 19 and
29, which the README lists with their reasons. Bench time, the sum of the
eleven runs, stayed within its 40 s budget (20.7 s in signoff-3).
