Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty, ideal clocks before the tree. Area is the standard-cell area that the placer reports; utilization counts cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - R
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - P1
     - e46c970 with unit edits in progress
     - 2
     - placement
     - 91,543
     - -38.9
     - -133.3
     - not timed
     - not routed
     - not routed
     - 24,254
     - first_placements.rst
   * - P2
     - 4eb82bb with unit edits in progress
     - 1
     - placement
     - 83,251
     - -30.1
     - -129.2
     - not timed
     - not routed
     - not routed
     - about 22,800
     - first_placements.rst
   * - P3
     - 52f597c
     - 1
     - placement
     - 83,413
     - +59.6
     - 0
     - not timed
     - not routed
     - not routed
     - 22,764
     - p3_placement.rst
   * - R0
     - f5040ea
     - 1
     - GDS
     - 83,413 at synthesis
     - +55.4 func SS (sign-off)
     - 0
     - shift -32.9 SS, -20.2 FF (sign-off)
     - 0 after repair
     - 0 (router)
     -
     - r0_r1_first_route.rst
   * - R1
     - a4eff7b
     - 1
     - GDS
     - 83,413 at synthesis
     - +35.2 SS, +236.4 FF (flow, extracted)
     - 0
     - +19.5 SS, +8.2 FF (flow, func)
     - 0 after repair
     - 0 (router)
     -
     - r0_r1_first_route.rst
   * - P4
     - 88ca8f3
     - 1
     - placement (CI rehearsal from a clean clone)
     - 84,399
     - +47.2
     - 0
     - not timed
     - not routed
     - not routed
     - 23,089
     - p4_placement.rst
