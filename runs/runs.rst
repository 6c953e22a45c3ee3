Runs
====

The RTL is frozen at 5d0b947; F1 is the first run on it, and the runs from F3a on include the RTL changes that the README lists after the freeze. One row per run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty, ideal clocks before the tree. Area is the standard-cell area without the six SRAMs (8,395 um2). For P1 to P4 it is the design area that the placer reported, less the SRAMs; from F1 on it is sign-off's cell_area_um2, which leaves fill and decap out. Utilization counts cells, taps and macros over the core.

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
     - 15,859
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
     - about 14,400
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
     - 14,369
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
     - 14,694
     - p4_placement.rst
   * - F1
     - 0573af1 (RTL 5d0b947)
     - 1
     - GDS, whole sign-off
     - 85,021 at synthesis
     - +36.7 func SS (sign-off)
     - 0
     - +7.7 FF, +16.0 shift SS (sign-off)
     - not read
     - router 0; deck 510 (M7 width, V6 spacing)
     - 15,062
     - f1_full_pass.rst
   * - T1
     - 2c48f75 with the grid of 8d6a14d
     - 1
     - GDS; sign-off's drc, ir, electrical and slack
     - 85,021 at synthesis
     - +24.6 func SS (sign-off)
     - 0
     - +8.6 FF (sign-off)
     - none past the layers' tracks (7,381 edges over the adjusted capacity)
     - router 0; deck 0
     - not read
     - f1_full_pass.rst
   * - F2
     - 4188da4 (RTL 5d0b947)
     - 1
     - GDS, whole sign-off: SIGNOFF PASS
     - 85,021 at synthesis
     - +24.6 func SS (sign-off)
     - 0
     - +8.6 FF (sign-off)
     - none past the layers' tracks (7,381 edges over the adjusted capacity)
     - router 0; deck 0
     - 15,151
     - f2_signoff.rst
   * - F3a
     - c3f92d7 (2:1 die, RTL with 176549a)
     - 1
     - GDS; sign-off killed for memory after 941 s with 15 checks passed; scan flush failed
     - 84,970 at synthesis (its log)
     - not kept
     - 0
     - not kept
     - not read
     - router 0
     - not read
     - f3_signoff.rst
   * - F3b
     - cf24919 (RTL with 5a1109e)
     - 1
     - GDS, whole sign-off: SIGNOFF PASS, own checks pass
     - 84,785 at synthesis
     - +28.9 func SS (sign-off)
     - 0
     - +1.8 shift FF (sign-off, scan_in into a chain head)
     - not read
     - router 0; deck 0
     - 15,123
     - f3_signoff.rst
   * - F3c
     - 5246600, clean checkout
     - 1
     - GDS, whole sign-off: SIGNOFF PASS; own utilization check failed (52.2%)
     - 84,785 at synthesis
     - +36.8 func SS (sign-off)
     - 0
     - +14.6 FF (sign-off)
     - not read
     - router 0; deck 0
     - 16,458
     - f3_signoff.rst
   * - F3
     - aeccc45, clean checkout, --record
     - 1
     - GDS, whole sign-off: SIGNOFF PASS, own checks pass
     - 84,785 at synthesis
     - +37.7 func SS (sign-off)
     - 0
     - +9.5 FF (sign-off)
     - not read
     - router 0; deck 0
     - 15,115
     - f3_signoff.rst
   * - X0
     - 715fbe2 (gated RTL), release 1.0's region widths, 4 threads
     - 1
     - global route and detailed route
     - 75,277 at synthesis
     - -78.5 func SS (global routes, after repair)
     - not read
     - not read
     - not read
     - not read
     - not read
     - r11_regions.rst
   * - X4
     - ac5a11c (controllers in the ring region), 4 threads
     - 1
     - global route and detailed route
     - 75,398 at synthesis
     - +17.1 func SS (global routes, after repair)
     - 0
     - +11.9 FF (global routes)
     - not read
     - router 0
     - 14,018 (own check, 8 threads)
     - r11_regions.rst
   * - R11
     - a63edae, clean checkout, --record
     - 1
     - GDS, whole sign-off: SIGNOFF OPEN (mutants' all draw open), own checks pass
     - 75,696 at synthesis
     - +34.9 func SS (sign-off)
     - 0
     - +10.7 FF (sign-off)
     - not read
     - router 0; deck 0
     - 14,045
     - r11_signoff.rst
   * - R111
     - 747ef7b, clean checkout, --record
     - 1
     - GDS, whole sign-off: SIGNOFF OPEN (mutants' all draw open at 25 of 30), own checks and unit benches pass; DEF equal to R11's
     - 75,696 at synthesis
     - +34.9 func SS (sign-off)
     - 0
     - +10.7 FF (sign-off)
     - not read
     - router 0; deck 0
     - 14,045
     - r111_signoff.rst, bench_111.rst
   * - R12a
     - 3bdab0c, ECO on R111's database, patience 10
     - 1
     - ECO and GDS, whole sign-off of the ECO's configuration: SIGNOFF FAIL (mutants' all draw 25 of 30, record not yet written); frozen 6 of 6, 0 cells added or moved, 472 nets rerouted
     - 75,259 at synthesis (patched RTL)
     - +34.9 func SS (sign-off)
     - 0
     - +10.6 FF (sign-off)
     - not read
     - router 0; deck 0
     - 14,045
     - r12_eco.rst, mutants.rst (M8)
   * - R12
     - b23610a, clean checkout, --record
     - 1
     - release 1.1.1 rebuilt (DEF equal to R111's), ECO, GDS, whole sign-off of the ECO: SIGNOFF OPEN (mutants' all draw open at 25 of 30), own checks, capture test and unit benches pass
     - 75,259 at synthesis (patched RTL)
     - +34.9 func SS (sign-off)
     - 0
     - +10.6 FF (sign-off)
     - not read
     - router 0; deck 0
     - 14,045
     - r12_eco.rst
   * - G1
     - 1ba5590, the 1.125 GHz grade, release 1.2's settings
     - 1
     - final database; sign-off's timing groups alone: setup +16.2, hold +11.5 FF
     - 75,409
     - +13.8 func SS (flow)
     - 0
     - +12.0 FF (flow)
     - none
     - router 0
     - 14,177
     - r13_grade.rst
   * - G2
     - grade, all six SRAM clock gates beside their macros
     - 1
     - final database
     - 75,409
     - +22.3 func SS (flow)
     - 0
     - +12.0 FF (flow)
     - none
     - router 0
     - not read
     - r13_grade.rst
   * - G4
     - grade, NB1's clock gate beside its macro (ebba186)
     - 1
     - final database
     - 75,409
     - +15.9 func SS (flow)
     - 0
     - +9.5 FF (flow)
     - none
     - router 0
     - not read
     - r13_grade.rst
   * - G5
     - grade, route hold ECO margin 15 ps
     - 1
     - final database
     - 75,409
     - +15.9 func SS (flow)
     - 0
     - +10.3 FF (flow)
     - none
     - router 0
     - not read
     - r13_grade.rst
   * - G6
     - 67d426d, grade, margin 12 ps and a last hold pass at FF alone
     - 1
     - GDS, hand-off views, own checks all pass
     - 75,409
     - +15.9 func SS (flow)
     - 0
     - +12.0 FF (flow)
     - none
     - router 0
     - 14,038
     - r13_grade.rst
   * - R13a
     - 5f8366c, G6's build, --record
     - 1
     - whole sign-off of the grade's configuration: SIGNOFF FAIL (mutants' all draw 25 of 30, rebuilt could not pair the models, the scan fault's build failed); frozen 4 of 4
     - 75,403 (sign-off's count)
     - +19.5 func SS (sign-off)
     - 0
     - +11.0 FF (sign-off)
     - not read
     - router 0; deck 0
     - 14,038
     - r13_grade.rst
   * - R13
     - bc4a72c pulled to 52a9667, clean checkout, make handoff, make signoff --record, then --release on the grade
     - 1
     - both grades rebuilt (release 1.2's DEFs equal R12's, the grade's equal R13a's); release 1.2's part SIGNOFF OPEN (30 passed); the grade's record sign-off killed for memory beside a second run; the grade's release run alone: SIGNOFF FAIL, 31 passed, only the mutants' all draw failed, record 19 of 19; all own checks and unit benches pass
     - 75,403 (sign-off's count)
     - +19.5 func SS (sign-off)
     - 0
     - +11.0 FF (sign-off)
     - not read
     - router 0; deck 0
     - 14,038
     - r13_grade.rst, release.rst

   * - D1
     - 1fb7fcc, derivative, release 1.2's settings in its 581-row outline
     - 2
     - final database, own checks
     - 100,230 logic cells
     - not kept (+28.1 was the flow's SS hold)
     - not kept
     - +12.1 FF (flow)
     - none
     - router 0
     - not read
     - r14_derivative.rst
   * - D3
     - 00e4ec0, derivative, controllers west, density 0.70, SRAM climb after repair with two steps ahead, clock loads mended
     - 2
     - final database, own checks
     - 99,791 logic cells
     - not kept (+25.5 was the flow's SS hold)
     - not kept
     - +12.1 FF (flow)
     - none
     - router 0
     - 15,854
     - r14_derivative.rst
   * - D4
     - aa57e86, derivative, clock target 56 ps after the tree, hold delay cells
     - 2
     - GDS, hand-off views, own checks; record run R14a: SIGNOFF FAIL, 28 passed, power goal 70.232 mW over 70.0, mutants open
     - 84,385 (sign-off's count)
     - +21.9 func SS (sign-off)
     - 0
     - +11.3 FF (sign-off)
     - none
     - router 0; deck 0
     - 15,630
     - r14_derivative.rst
   * - D5
     - 6937837, derivative, placement without the timing-driven mode, 60 ps at the registers' clock pins
     - 2
     - GDS, hand-off views, own checks all pass but utilization (48.8%, in tb/pending); power 68.056 mW on sign-off's power check
     - 95,179 logic cells
     - +8.0 func SS (flow), +20.6 in sign-off (R14)
     - 0
     - +12.1 FF (flow)
     - none
     - router 0
     - 15,455
     - r14_derivative.rst, r15_correlation.rst
   * - R14
     - 09b2435 pulled to a1fb459, clean checkout, make handoff, make signoff_r2 --record, then --release on the derivative
     - 2
     - every product rebuilt (release 1.1.1's, 1.2's and the grade's DEFs equal their records); record run: 28 passed, faults not run for want of disk space, mutants open; release run: SIGNOFF FAIL, 30 passed, only the mutants' all draw failed, record 19 of 19, faults 3 of 3
     - 84,385 (sign-off's count)
     - +20.6 func SS (sign-off)
     - 0
     - +11.3 FF (sign-off)
     - none
     - router 0; deck 0
     - 15,455
     - r14_derivative.rst, release.rst
   * - D6
     - cfc3a60, derivative, port budgets' reference read after each stage's wires (SDC_AFTER_PARASITICS)
     - 2
     - GDS, hand-off views, own checks all pass but utilization (48.9%, in tb/pending); power 68.20 mW, setup +32.7 and hold +10.1 on sign-off's timing and power checks
     - 95,619 logic cells
     - +22.8 func SS (flow), +32.7 in sign-off
     - 0
     - +12.1 FF (flow), +10.1 FF (sign-off)
     - none
     - router 0
     - 15,504 (own count)
     - r15_correlation.rst
   * - R15
     - 2305c05, clean checkout, the three products built side by side, then make signoff --record; release run of the derivative at f65d33e
     - 1 and 2
     - every product rebuilt (1.1.1's, 1.2's and the grade's DEFs equal their records, the derivative's equals D6's); SIGNOFF OPEN for release 1.2 (30 passed), the grade (30) and the derivative (29), only the all draw open; own checks all pass but the derivative's utilization; unit benches pass; the derivative's release run: SIGNOFF FAIL, 30 passed, only the all draw failed
     - 84,385 (derivative, sign-off's count)
     - +34.9, +19.5 and +32.7 func SS (sign-off)
     - 0
     - +10.6, +11.0 and +10.1 FF (sign-off)
     - none
     - router 0; deck 0
     - 14,045, 14,038 and 15,504
     - release.rst (1.4.1), r15_correlation.rst
   * - D7
     - release 1.5's flow, two units (settings_r2.mk), working tree
     - 2
     - final
     - 84,128 after synthesis
     - +11.5 func SS (flow); +13.7 (sign-off)
     - 0
     - +14.2 FF (flow)
     - 5,204 edges at global routing
     - router 0
     - 15,742 (sign-off)
     - r16_layouts.rst
   * - R16
     - fc96f4c's tree, clean checkout, the three products built side by side, then make signoff --record
     - 1 and 2
     - every product rebuilt from the mended RTL (final DEFs 790f390a, 05fe9a38, 77e346fe, equal to the working tree's); release 1.2 SIGNOFF OPEN (30 passed) and the grade SIGNOFF OPEN (30), only the all draw open; the derivative SIGNOFF FAIL (28 passed): setup and power goals missed, all draw open
     - 75,115, 75,508 and 84,122 (sign-off's count)
     - +33.2, +20.5 and +13.7 func SS (sign-off)
     - 0
     - +11.3, +11.3 and +13.0 FF (sign-off)
     - none
     - router 0; deck 0
     - 13,956, 14,390 and 15,742
     - release.rst (1.5), r16_layouts.rst
   * - D12
     - release 1.5's flow with the four mends, two units (settings_r2.mk, density 0.76), synthesis against the whole constraints, working tree
     - 2
     - final
     - 84,414 after synthesis
     - +38.0 func SS (flow); +37.5 (sign-off probe)
     - 0
     - +14.1 FF (sign-off probe)
     - none left after the repair's reroute
     - router 0
     - 15,396 (R17)
     - r17_layouts.rst
   * - R17
     - 0a5ce45, clean checkout, make handoff, then make signoff --record
     - 1 and 2
     - every product rebuilt from the four mends (final DEFs 07fdc267, 816ac880, 030da741, equal to the working tree's); SIGNOFF OPEN each (30, 30 and 29 passed), every goal met, only the all draw open
     - 75,186, 75,485 and 84,408 (sign-off's count)
     - +42.0, +20.8 and +37.5 func SS (sign-off)
     - 0
     - +13.9, +11.4 and +14.1 FF (sign-off)
     - none
     - router 0; deck 0
     - 14,118, 14,108 and 15,396
     - release.rst (1.5), r17_layouts.rst

CI rehearsals lay each product out only to placement and have no row here. ci.rst records them: C5, on ce1c997, passed in 14.8 minutes with its 14 parts side by side on an otherwise idle machine, against 101 minutes for the serial CI at 19bda7d; C7, on 56fca7c with the pending register guard, in 17.6 minutes beside R15's last checks, C8, on f42f148, in 16.1 minutes on an idle machine, and C11, on 0a5ce45, release 1.5's final code, in 15.1 minutes beside R17's hand-off build.
