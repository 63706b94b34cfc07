Runs
====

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
