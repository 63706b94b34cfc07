Hold at the fast corner, route-7 to route-8
===========================================

Route-7 signed off with hold of +0.044 ns at the fast corner in every mode
(signoff-2). That was no more than the ECO stage's own hold margin of
0.05 ns, and sign-off timing has no crosstalk analysis, so coupling on the
shortest paths could take it. We set +0.10 ns at the fast corner in every
mode as the bar, with hold buffers under 8% of cell area and setup at the
slow corner of at least +1.0 ns.

``make hold-paths`` writes the ten worst hold paths of ``func`` and
``shift`` at the fast corner, one endpoint each, with the count of
endpoints under 0.10, 0.15 and 0.20 ns and those under 0.15 ns by kind of
path (``flow/hold_paths.tcl``). It loads the fast corner alone and extracts
the routed database as the ECO stage does.

Before: route-7
---------------

The ten worst paths of both modes were the same, the write data of the
reference buffer's macro ``u_ref_b0`` (port B)::

   1  0.051  u_accum.u_ref_b0.write_data_q[20]/Q -> u_accum.u_ref_b0.u_macro/B_DIN[20]
   2  0.056  u_accum.u_ref_b0.write_data_q[11]/Q -> u_accum.u_ref_b0.u_macro/B_DIN[11]
   3  0.058  u_accum.u_ref_b0.write_data_q[18]/Q -> u_accum.u_ref_b0.u_macro/B_DIN[18]
   4  0.059  u_accum.u_ref_b0.write_data_q[15]/Q -> u_accum.u_ref_b0.u_macro/B_DIN[15]
   5  0.061  u_accum.u_ref_b0.write_data_q[22]/Q -> u_accum.u_ref_b0.u_macro/B_DIN[22]
   6  0.061  u_accum.u_ref_b0.write_data_q[10]/Q -> u_accum.u_ref_b0.u_macro/B_DIN[10]
   7  0.064  u_accum.u_ref_b0.write_data_q[28]/Q -> u_accum.u_ref_b0.u_macro/B_DIN[28]
   8  0.064  u_accum.u_ref_b0.write_data_q[26]/Q -> u_accum.u_ref_b0.u_macro/B_DIN[26]
   9  0.064  u_accum.u_ref_b0.write_data_q[8]/Q -> u_accum.u_ref_b0.u_macro/B_DIN[8]
  10  0.070  u_accum.u_ref_b0.write_data_q[7]/Q -> u_accum.u_ref_b0.u_macro/B_DIN[7]

The ``shift`` list is the same ten endpoints at the same slack, on
``scan_clk``. Each path is the write data register's output straight into
the macro, through at most one buffer. What sets it is the macro's own hold
time at ``B_DIN`` and the small clock advance at this corner. The macro's
clock reaches it 0.55 ns before its registers at the slow corner but only
0.13 ns before at the fast corner (0.677 ns against 0.804 ns), so the data
path of about 0.26 ns (clock to output 0.17 ns, one buffer) covers the
macro's hold with 0.05 ns to spare.

Endpoints under 0.15 ns at the fast corner, by kind:

.. list-table::
   :header-rows: 1

   * - kind
     - func
     - shift
   * - SRAM input
     - 279
     - 279
   * - scan data within a shift group (``SCD``)
     - 217
     - 219
   * - register data (``D``)
     - 55
     - 77
   * - input port into a register
     - 0
     - 1
   * - scan data across two shift groups
     - 0
     - 0
   * - all
     - 551
     - 576

58 endpoints were under 0.10 ns in each mode, and 4,666 (``func``) and
4,716 (``shift``) under 0.20 ns.

Fix
---

The ECO stage used to repair only negative slack, at a margin of 0.05 ns.
It now starts a round wherever setup or hold is short of its ECO margin,
and the hold margin is 0.15 ns (``ECO_HOLD_MARGIN`` in flow/backend.mk).
The repair runs on the routed database with extracted wires in all four
modes at both corners, then the touched nets are routed again.

A second attempt raised the repair margin at the clock tree stage from 0.10
to 0.15 ns as well. It added 1,033 buffers there on placement estimates,
the ECO still added 1,940 cells, and hold buffers came to 3.74% of cell
area against 2.68% with the ECO alone, so that change was not kept.

No kind of path called for a change of structure. The repair added 1,231
buffers for 576 endpoints, about two an endpoint, and none was a pile on
one path. Scan data within a group runs from one register's output to the
next one's scan input on the same gated clock, where a lockup latch would
not help. The crossings between shift groups had no endpoint under
0.15 ns, because each group shifts on its own ``scan_clk`` edge. Only one
path from an input port was short.

After: route-8
--------------

The ECO's own figures on extracted wires::

  ECO: setup miss 0, hold miss 1, 1231 cells added.
  slack func     fast  setup    3.308      0.000  hold    0.160      0.000
  slack shift    fast  setup    6.897      0.000  hold    0.160      0.000
  setup_wns_ns           1.439
  hold_buffers           2094
  hold_buffer_area_pct   2.68

The ten worst paths after the ECO, the same in both modes::

   1  0.160  u_accum.meas_stage_sample[1][1]/Q -> u_capture.meas_sample[5]/SCD
   2  0.164  u_corr.u_corr.bist_read_done/Q -> u_corr.u_corr.data_q[9]/SCD
   3  0.165  u_corr.u_template.wdata_q[5]/Q -> u_corr.u_template.u_macro/A_DIN[5]
   4  0.165  u_tracker.gen_slot[1].range_q[26]/Q -> u_tracker.gen_slot[14].range_q[27]/SCD
   5  0.165  u_accum.ref_stage_sample[1][12]/Q -> u_accum.ref_stage_sample[2][12]/D
   6  0.166  u_corr.u_pick.cur_value[19]/Q -> u_corr.u_pick.found_value[19]/D
   7  0.166  u_tracker.gen_slot[10].rate_q[3]/Q -> u_tracker.gen_slot[7].rate_q[3]/SCD
   8  0.167  u_corr.minus_stage[2]/Q -> u_corr.u_pick.candidate_count[0]/SCD
   9  0.167  u_accum.u_meas_b1_hi.write_data_q[8]/Q -> u_accum.u_meas_b1_hi.data_q[5]/SCD
  10  0.167  u_tracker.gen_slot[15].rate_q[14]/Q -> u_tracker.gen_slot[10].rate_q[14]/SCD

No endpoint is under 0.15 ns in either mode, and 3,839 (``func``) and
3,842 (``shift``) are under 0.20 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - route-7
     - route-8
   * - hold at the fast corner, ECO extraction
     - +0.051 ns
     - +0.160 ns
   * - sign-off hold at the fast corner, every mode
     - +0.044 ns (signoff-2)
     - +0.131 ns (signoff-3)
   * - sign-off setup at the slow corner
     - +1.425 ns (signoff-2)
     - +1.396 ns (signoff-3)
   * - hold buffers
     - 863, 1.35% of cell area
     - 2,094, 2.68% of cell area
   * - of which at SRAM inputs
     - 0.73%
     - 0.89% (609 cells)
   * - cell area
     - 784,100 um2
     - 794,983 um2

Sign-off finds its worst fast-corner hold path elsewhere, from
``u_corr.u_pick.template_value[18]`` to ``u_corr.value_minus[27]``, at
+0.131 ns, where the ECO's timing read no path under 0.160 ns. The
difference between the two extractions is about 30 ps on such paths,
against 7 ps on route-7's worst path; we did not trace it further.

Open
----

- The router's coupling estimate warns on two input pad nets at every
  stage from placement on (``rst_n`` and ``test_mode`` from their pads into
  the core), which could move by about two thirds of the supply if their
  neighbours switched together. The sign-off timing has no crosstalk
  analysis, and we have not changed these nets.
- The record of paths comes from the flow's extraction, not the sign-off's.
