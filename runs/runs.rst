Runs
====

RTL freeze is declared at commit 421a906, the last RTL change (the reset
bypass mux that the crossings check of signoff-1 called for). Later RTL
changes need a reason from a report, a review or a failing test, named in
their commit.

Each row is one layout run. WNS, TNS and hold are the slow corner in
``func`` unless noted, in ns. Records of the runs that decided something are
beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - state
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
   * - place-1
     - commit 29dce39, 8 lanes
     - global placement
     - -1.21
     - -7.87
     - -0.64 (no tree)
     - not routed
     - not routed
     - 587,870 (synthesis)
   * - place-2
     - commit 013b5df, 9 lanes
     - global placement
     - +0.40
     - 0
     - -0.64 (no tree)
     - not routed
     - not routed
     - 603,909 (synthesis)
   * - cts-1
     - commit 29dce39 and the back-end flow, 8 lanes, macros asked 0.7 ns early
     - global route
     - -2.52 (forwarded clock pin)
     - -2.52
     - +0.10 (all modes)
     - 16 tracks
     - not routed
     - 783,565 (placed, with tree)
   * - route-1
     - as cts-1, global route cut 0.45 / 0.3 / 0.05, macros 0.65 ns early
     - ECO, extracted
     - -5.80 (bond pad charge)
     - -5.80
     - -0.13 (shift)
     - 0
     - 0 router markers
     - 783,616
   * - route-2
     - as route-1, pad nets uncharged, forwarded clock pin left out
     - final
     - +1.35
     - 0
     - +0.08 (fast)
     - 0
     - 0 router markers
     - 780,676
   * - route-3
     - as route-2, macros 0.6 ns early
     - GDS with fill
     - +1.48 (sign-off +1.48)
     - 0
     - +0.05 (fast, sign-off +0.05)
     - 0
     - 0 router markers
     - 780,386
   * - route-4
     - commit 9ad9763 (9 lanes) and the back-end flow
     - hand-off
     - +1.31 (sign-off +1.35)
     - 0
     - +0.05 (fast, sign-off +0.05)
     - 0
     - 0 router markers; deck: 16 density windows
     - 783,507
   * - route-4, second fill
     - as route-4, 1 um fill squares with an origin per gap (taken back)
     - GDS with fill
     - +1.31
     - 0
     - +0.05 (fast)
     - 0
     - deck: 24 of 27 rules fail (fill width and spacing)
     - 783,507
   * - route-5
     - commit cb9e6c5: one pin per signal port, on TopMetal1
     - hand-off, whole sign-off signoff-1
     - +1.23 (sign-off +1.22)
     - 0
     - +0.06 (fast; sign-off +0.004 in shift at fast)
     - 0
     - 0 router markers; deck: 17 density windows
     - 788,037
   * - route-6
     - commits 421a906 to 1c03ef6: reset bypass mux, supply pad straps, no global-route reserve on TopMetal1
     - final
     - +1.44
     - 0
     - +0.05 (fast)
     - 0
     - 10 router markers (TopVia2, one VSS pad strap on a stripe's via)
     - 784,100
   * - route-7
     - commit 15b6f9e: pad straps clear of every TopMetal1 stripe, third metal fill
     - hand-off, whole sign-off signoff-2 (make signoff on a clean clone): SIGNOFF PASS
     - +1.44 (sign-off +1.42)
     - 0
     - +0.05 (fast; sign-off +0.044 in every mode)
     - 0
     - 0 router markers; deck: 0
     - 784,100
   * - route-8 trial
     - as route-8, with the clock tree stage's hold margin raised from 0.10 to 0.15 ns as well (not kept)
     - final
     - +1.43
     - 0
     - +0.17 (fast; 3.74% hold buffers against 2.68%)
     - 0
     - 0 router markers
     - 805,211
   * - route-8
     - commit 9aa1c6b: ECO repairs hold to 0.15 ns on extracted wires
     - hand-off, whole sign-off signoff-3 and release run release-1 (make signoff on a clean clone): SIGNOFF PASS
     - +1.44 (sign-off +1.40)
     - 0
     - +0.16 (fast; sign-off +0.131 in every mode)
     - 0
     - 0 router markers; deck: 0
     - 794,983
   * - route-9
     - release 1.1, commit 95814d7: 42 spare clusters after global placement, ECO judging hold on sign-off's parasitics
     - hand-off, whole sign-off signoff-5 and release run release-2 (make RELEASE=1.1 signoff on a clean clone)
     - +1.34 (sign-off +1.45)
     - 0
     - +0.158 (fast, every mode; sign-off +0.155 in every mode; before the ECO -0.067 in shift)
     - 0
     - 0 router markers; deck: 0
     - 816,406
   * - eco-1
     - release 1.2, commit fbbf343: revision 0x02 as a metal-only patch of route-9, 4 spares, 11 nets on Metal1 to Metal3
     - hand-off, whole sign-off signoff-9 and release run release-3 (make RELEASE=1.2 signoff on a clean clone)
     - +1.34 (sign-off +1.45)
     - 0
     - +0.158 (fast, every mode; sign-off +0.155; patched paths +0.355)
     - 0 (patched nets only)
     - 0 router markers on patched nets; deck: 0
     - 816,406
   * - grade-1
     - release 1.3, commit e107c51 in progress: synthesis and placement at 8 ns on release 1.0's outline (ideal clocks)
     - global placement
     - -0.44 (macro reads, ideal clocks)
     - -64.2
     - -0.27 (fast, macro writes, no tree)
     - not routed
     - not routed
     - 605,389 (synthesis)
   * - grade-2
     - release 1.3: macros 0.9 ns ahead, host outputs with two delay cells and left out of the flow's repairs
     - ECO and final; sign-off timing
     - +0.107 (ECO); sign-off: host outputs -0.063
     - -0.15 (sign-off, 3 host outputs)
     - +0.162 (fast); sign-off: host outputs -0.041
     - 0
     - 0 router markers
     - 811,109
   * - grade-3
     - release 1.3, commit e107c51: three delay cells on each host output, set by the ECO from one-corner timing; signed off at 7455877 and 98f62b5
     - ECO and final; sign-off timing, then the whole sign-off (signoff-11, signoff-12)
     - +0.085 (ECO); sign-off +0.052 (host_data[15])
     - 0
     - +0.157 (fast); sign-off +0.104 (host_data[3], fast)
     - 0
     - 0 router markers
     - 811,033
   * - lp-0
     - release 1.4 at commit 9398d86: release 1.1's flow on revision 0x02, 10 ns
     - final; sign-off power in the second shot 57.023 mW
     - +1.263 (ECO)
     - 0
     - +0.165 (fast, ECO)
     - 0
     - 0 router markers
     - 814,020
   * - lp-1
     - release 1.4: the tree built without the gates' insertion delays (build/trial_a)
     - clock tree, stopped
     - -2.44 (after the tree, ADC inputs)
     - -95.2
     - not reached
     - not routed
     - not routed
     - not recorded
   * - lp-2
     - release 1.4: tree leaves aim at 0.15 ns of slew (build/trial_b)
     - final; 56.383 mW
     - +1.481 (ECO)
     - 0
     - +0.166 (fast, ECO)
     - 0
     - 0 router markers
     - 801,892
   * - lp-3
     - lp-2 with power recovery on global routes to 0.5 ns and the ECO at 0.30 ns (build/trial_c)
     - final; 56.315 mW; sign-off slack and clocks
     - +0.521 (ECO); sign-off +0.659
     - 0
     - +0.161 (fast, sign-off)
     - 0
     - 0 router markers
     - 800,816
   * - lp-4
     - lp-3 with leaves at 0.2 ns (build/trial_d)
     - final; 56.166 mW; sign-off clocks
     - +0.732 (ECO)
     - 0
     - +0.165 (fast, ECO)
     - 0
     - 0 router markers
     - 802,447
   * - lp-5
     - lp-3 with leaves at 0.25 ns (build/trial_e)
     - final; 56.143 mW; clock slew 138 ps of 150
     - +0.741 (ECO)
     - 0
     - +0.161 (fast, ECO)
     - 0
     - 0 router markers
     - 800,510
   * - lp-6
     - commit 0d0f9c6: lp-4's flow with the RTL patch of new clock gates
     - final; 55.392 mW
     - +0.784 (ECO)
     - 0
     - +0.167 (fast, ECO)
     - 0 (after the overflow figure was mended, e3a3bc1)
     - 0 router markers
     - 791,198 (global route)
   * - lp-7
     - commit 31c919c: lp-6 with each clock gate moved to its registers before the tree; whole sign-off signoff-14 failed electrical
     - final; 54.728 mW, then the whole sign-off
     - +0.723 (ECO)
     - 0
     - +0.165 (fast, ECO)
     - 0
     - 0 router markers
     - 804,360
   * - lp-8
     - commit 7747780: lp-7 with slew, capacitance and fanout repaired by the ECO on the sign-off's parasitics; signed off as signoff-15
     - final; sign-off electrical, slack, power and clocks, then the whole sign-off
     - +0.753 (ECO); sign-off +0.830
     - 0
     - +0.165 (fast, sign-off)
     - 0
     - 0 router markers
     - 804,955
   * - sp-1
     - commit b664ac5: release 1.5's first layout, single-port buffers on the derived outline of 2,379 x 2,640 um
     - final; power windows; the whole sign-off signoff-17, stopped after its own checks and most groups
     - +0.619 (ECO); +0.620 on the sign-off's extraction
     - 0
     - +0.165 (fast, ECO)
     - 0
     - 0 router markers
     - 789,504
   * - sp-2
     - commit 474098b: sp-1 with the accumulator and lanes trading shift-clock groups and the spare search mended
     - final; own target and spare checks, then the whole sign-off
     - +0.718 (ECO)
     - 0
     - +0.165 (fast, ECO)
     - 0
     - 0 router markers
     - 788,565
   * - r3-1
     - working tree before commit ebecbdc: release 1.6 (revision 0x03) with the first compact peak search
     - final; own targets
     - +0.587 (ECO)
     - 0
     - +0.166 (fast, ECO)
     - 0
     - 0 router markers
     - 833,318
   * - r3-2
     - working tree before commit ebecbdc: r3-1 with the peak search's area cut
     - final; own targets (group 2 at 29.0% of the scan registers, over 28%)
     - +0.941 (ECO)
     - 0
     - +0.157 (fast, ECO)
     - 0
     - 0 router markers
     - 815,872
   * - r3-3
     - commit ebecbdc: r3-2 with correlator lanes 7 and 8 in shift-clock group 3
     - final; own targets, then the whole sign-off
     - +0.727 (ECO)
     - 0
     - +0.149 (fast, ECO)
     - 0
     - 0 router markers
     - 822,936
   * - sp-3
     - commit 72d54d3: release 1.5 at revision 0x03, on its die goal at 52.4% starting utilization
     - final; the whole sign-off
     - +0.827 (ECO)
     - 0
     - +0.165 (fast, ECO)
     - 0
     - 0 router markers
     - 800,404
   * - r4-1
     - working tree before commit df77252: release 1.7 with the first rule of revision 0x04 (bins above the peak, lowest bin on a tie, 32 bits)
     - final; own targets, sign-off slack and electrical (+0.733, +0.162 fast)
     - +0.724 (ECO)
     - 0
     - +0.166 (fast, ECO)
     - 0
     - 0 router markers
     - 826,445
   * - sp-4
     - working tree before commit df77252: release 1.5 with the same first rule
     - final; own targets, sign-off slack and electrical (+0.800, +0.156 fast)
     - +0.654 (ECO)
     - 0
     - +0.155 (fast, ECO)
     - 0
     - 0 router markers
     - 800,241
   * - r4-2
     - commit df77252: release 1.7 at revision 0x04 (magnitudes, ties nearer the candidate, 25-bit peak search)
     - final; own targets, sign-off slack and electrical, then the whole sign-off
     - +0.385 (ECO)
     - 0
     - +0.155 (fast, ECO)
     - 0
     - 0 router markers
     - 815,027
   * - sp-5
     - commit df77252: release 1.5 at revision 0x04, 52.2% starting utilization on its die goal
     - final; own targets, sign-off slack and electrical, then the whole sign-off, which failed the clock slew at 8 pins behind one leaf (237.9 ps at typical against 150) and was then stopped by the machine's memory
     - +0.682 (ECO)
     - 0
     - +0.159 (fast, ECO)
     - 0
     - 0 router markers
     - 790,819
   * - sp-6
     - commit 90e52fc: sp-5 with every clock leaf whose farthest load lies beyond 200 um at the strongest cell of its kind (29 leaves)
     - final; own targets, sign-off clocks, slack and electrical (+0.697, +0.157 fast), then the whole sign-off
     - +0.561 (ECO)
     - 0
     - +0.158 (fast, ECO)
     - 0
     - 0 router markers
     - 789,026
   * - ring-1.0
     - commit 4ca8708: release 1.0 with the core ring's lines 5 um apart (TM2.bR)
     - hand-off, whole sign-off signoff-24 (make signoff on a clean clone): SIGNOFF PASS
     - +1.44 (sign-off +1.370)
     - 0
     - +0.164 (fast, ECO; sign-off +0.130 in every mode)
     - 0
     - 0 router markers; deck: 0, TM2.bR: 0
     - 794,774
   * - ring-1.7
     - commit 4ca8708: release 1.7 with the 5 um core ring
     - hand-off, whole sign-off signoff-25: clock slew 160.35 ps at 2 pins behind one leaf, against 150
     - +0.670 (ECO; sign-off +0.765)
     - 0
     - +0.155 (fast, ECO; sign-off +0.154)
     - 0
     - 0 router markers; deck: 0, TM2.bR: 0
     - 814,446
   * - ring-1.5
     - commit 4ca8708: release 1.5 with the 5 um core ring
     - hand-off, whole sign-off signoff-26 (make RELEASE=1.5 signoff on a clean clone): SIGNOFF PASS
     - +0.668 (ECO; sign-off +0.853)
     - 0
     - +0.156 (fast, ECO; sign-off +0.154)
     - 0
     - 0 router markers; deck: 0, TM2.bR: 0
     - 788,493
   * - ring-1.6
     - commit 4ca8708: release 1.6 with the 5 um core ring
     - hand-off, whole sign-off signoff-27 (make RELEASE=1.6 signoff on a clean clone): SIGNOFF PASS
     - +0.576 (ECO; sign-off +0.627)
     - 0
     - +0.166 (fast, ECO; sign-off +0.152)
     - 0
     - 0 router markers; deck: 0, TM2.bR: 0
     - 822,413
   * - ring-1.7b
     - commit 3e73ae0: ring-1.7 with every clock leaf whose farthest load lies beyond 200 um at the strongest cell of its kind (27 leaves)
     - hand-off, whole sign-off signoff-29 (make RELEASE=1.7 signoff on a clean clone): SIGNOFF PASS
     - +0.563 (ECO; sign-off +0.645)
     - 0
     - +0.158 (fast, ECO; sign-off +0.157)
     - 0
     - 0 router markers; deck: 0, TM2.bR: 0
     - 817,540
   * - ring-1.1
     - commit 4ca8708: release 1.1 with the 5 um core ring
     - hand-off, own checks, whole sign-off signoff-28 stopped by the machine's memory, then signoff-30 on the same build: SIGNOFF PASS
     - +1.320 (ECO; sign-off +1.442)
     - 0
     - +0.162 (fast, ECO; sign-off +0.162)
     - 0
     - 0 router markers; deck: 0, TM2.bR: 0
     - 815,939
   * - ring-1.3
     - commit fe8dee6: release 1.3 (8 ns) with the 5 um core ring
     - hand-off, whole sign-off signoff-31 (make RELEASE=1.3 signoff on a clean clone): the project's hold goal missed, 0.098 ns at the output hold of host_data[7] against 0.10
     - +0.101 (ECO; sign-off +0.050 at host_data[15])
     - 0
     - +0.159 (fast, ECO; sign-off +0.098 at host_data[7])
     - 0
     - 0 router markers; deck: 0, TM2.bR: 0
     - 810,667
   * - ring-1.3b
     - commit after fe8dee6: ring-1.3 with the host balance's 15 ps hold guard
     - hand-off, whole sign-off signoff-34 (clean clone of aab1144): every group but goals, which failed on the pending row that no longer covered a miss; signoff-35 (clean clone of f01bb52, row removed): SIGNOFF PASS
     - +0.101 (ECO; sign-off +0.026 at host_data[7])
     - 0
     - +0.159 (fast, ECO; sign-off +0.120 at host_data[3])
     - 0
     - 0 router markers; deck: 0, TM2.bR: 0
     - 810,665
   * - ring-1.4
     - commit fe8dee6: release 1.4 with the 5 um core ring
     - hand-off, whole sign-off signoff-32 (make RELEASE=1.4 signoff on a clean clone): SIGNOFF PASS
     - +0.623 (ECO; sign-off +0.677)
     - 0
     - +0.164 (fast, ECO; sign-off +0.155)
     - 0
     - 0 router markers; deck: 0, TM2.bR: 0
     - 801,725
   * - ring-1.2
     - commit fe8dee6: revision 0x02's metal-only patch on ring-1.1, the same 11 nets, 4 of them new
     - hand-off, whole sign-off signoff-33 (make RELEASE=1.2 signoff in the working tree): SIGNOFF PASS
     - +1.320 (ring-1.1's ECO; sign-off +1.442)
     - 0
     - +0.162 (fast; sign-off +0.162)
     - 0 (patched nets only)
     - 0 router markers; deck: 0, TM2.bR: 0
     - 815,939
