Releases
========

The installed ``signoff`` command is the project's sign-off, and a release is signed off only when it gives SIGNOFF PASS. Each release is judged from a clean checkout with an empty build folder, first by a record run and then by a release run in the same checkout.

Release 1.0
-----------

Release 1.0 is commit 7e54dc8 and the last release signed off in full. It rebuilds from its own commit with ``make signoff`` (runs/f3_signoff.rst), and chip integration starts from doc/integration.rst and ``make handoff``. It was judged in two steps in the same checkout:

- ``make signoff SIGNOFF_FLAGS=--record`` at aeccc45 (run F3, 71 minutes): the flow from synthesis to the hand-off views, the whole sign-off and the own checks. It ended in SIGNOFF PASS with 30 checks passed and every own check passing, and wrote runs/signoff.csv, which was committed as 2d9e9d6 and pulled into the checkout.
- ``signoff run signoff/qujing_slh.toml --release --out build/signoff/release`` at 2d9e9d6, on the build of the first step, in 75 minutes:

::

  SIGNOFF PASS qujing_slh: 31 passed; not applicable: frozen, antenna, levels
  figures: bench_cycles=1.0231e+05 bench_wots_pk_cycles=12789 bench_round_units=1 synth_cells=84785
    die_area_um2=50581 core_area_um2=47870 cell_area_um2=15115 wire_length_um=1.3322e+06
    power_mw=77.636 period_ns=0.941 setup_slack_ns=0.037691 hold_slack_ns=0.00951
    timed_endpoints=83390 exceptions=5 excepted_endpoints=20 max_delays_ns=0.941 wots_pk_slots=532.88
  record: 19 of 19 items passed
  faults: 3 of 3 items passed, 240 s
  rebuilt: 5 of 5 items passed

The release run compares its figures with the runs/signoff.csv that the first step wrote, so its record check is the one that the first step could not make.

A CI rehearsal, ``.ci/run`` from a clean clone of eefbd8a with an empty HOME, passed in 30 minutes beside the release run.

Release 1.1
-----------

Release 1.1 is commit 9f996dd, the RTL with clock gates on the register banks and the SRAM clocks, laid out anew. It rebuilds from its own commit. runs/r11_signoff.rst has its figures against F3, and power on the workload fell from 77.6 to 48.7 mW. It was judged the same way as release 1.0:

- ``make signoff SIGNOFF_FLAGS=--record`` at a63edae (run R11, 65 minutes): SIGNOFF OPEN, 29 checks passed, with the mutants' all draw open in tb/pending at 80% (24 of 30), and every own check passing. runs/signoff.csv was committed as a6574ba and pulled into the checkout.
- ``signoff run signoff/qujing_slh.toml --release --out build/signoff/release`` at a6574ba, on the build of the first step, in 50 minutes. A release run takes no open item, so the mutants' all draw fails it:

::

  SIGNOFF FAIL qujing_slh (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels
  figures: bench_cycles=1.0231e+05 bench_wots_pk_cycles=12789 bench_round_units=1 synth_cells=75696
    die_area_um2=50581 core_area_um2=47870 cell_area_um2=14045 wire_length_um=1.1929e+06
    power_mw=48.696 period_ns=0.941 setup_slack_ns=0.034944 hold_slack_ns=0.010724
    timed_endpoints=83206 exceptions=5 excepted_endpoints=20 max_delays_ns=0.941 wots_pk_slots=532.88
  record: 19 of 19 items passed
  faults: 3 of 3 items passed, 218 s
  rebuilt: 5 of 5 items passed
  mutants: all 80 % (at least 85), 24 of 30 caught; control 85 % (at least 70), 17 of 20 caught

Every other check passed in both runs, and the release run's figures equal the record. The equivalence check notes in both runs that 18 of its 50,372 compare points (bits of ``u_sign.u_wots.checksum_q`` and others) rest on 20,000 random cycles rather than a proof.

A CI rehearsal, ``.ci/run`` from a clean clone of 3eb7299 with an empty HOME, passed in 56 minutes, run at low priority beside the record and release runs.

Release 1.1 closed the power and cell area goals, utilization under 48% after routing, the units held to their regions, and the scan chain order among the hand-off views.

Release 1.1.1
-------------

Release 1.1.1 is commit 4facbe2, release 1.1's layout with a reworked testbench. It rebuilds from its own commit, and runs/r111_signoff.rst has its record. Its configuration, signoff/qujing_slh.toml, still runs on the rebuilt database: ``make signoff_base`` gave SIGNOFF OPEN with 30 checks passed and record 19 of 19 (runs/r12_eco.rst). It was judged in a clean checkout of 747ef7b:

- ``make handoff``, then ``make signoff SIGNOFF_FLAGS=--record`` (run R111, 55 minutes of sign-off): SIGNOFF OPEN, 29 checks passed, with the mutants' all draw open in tb/pending at 83.3% (25 of 30). Every own check and every unit bench passed. The recorded figures equal R11's, so runs/signoff.csv did not change, and the final DEF equals R11's byte for byte.
- ``signoff run signoff/qujing_slh.toml --release --out build/signoff/release`` in the same checkout, on the build of the first step, in 51 minutes:

::

  SIGNOFF FAIL qujing_slh (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels
  figures: bench_cycles=1.0231e+05 bench_wots_pk_cycles=12789 bench_round_units=1 synth_cells=75696
    die_area_um2=50581 core_area_um2=47870 cell_area_um2=14045 wire_length_um=1.1929e+06
    power_mw=48.696 period_ns=0.941 setup_slack_ns=0.034944 hold_slack_ns=0.010724
    timed_endpoints=83206 exceptions=5 excepted_endpoints=20 max_delays_ns=0.941 wots_pk_slots=532.88
  record: 19 of 19 items passed
  faults: 3 of 3 items passed, 210 s
  rebuilt: 5 of 5 items passed
  mutants: all 83.333 % (at least 85), 25 of 30 caught; control 90 % (at least 70), 18 of 20 caught

A release run takes no open item, so the mutants' all draw fails it, and release 1.1.1 is not signed off on that item. Every other check passed, the release run's figures equal the record, and the bench's runs took 71 s by sign-off's count.

A CI rehearsal, ``.ci/run`` from a clean clone of 02733d3 with an empty HOME, passed in 55 minutes, run at low priority beside the release run. It ran the unit benches but the tree engine check (5 of 5) and saw ``make unit_bad`` fail the ring bench, and its mutant check gave the same 25 of 30.

Release 1.1.1 closed the following (runs/mutants.rst, M7):

- Survivors 8 and 109 of the earlier draw are caught by new bench steps.
- The tree engine's pending register is shown never to be reached.
- The stall part of the bench is aimed from the ports.
- ``make unit`` runs every unit bench, a line each.

The reworked bench left these weaknesses:

- Survivor 13 sits in the tree engine's pending register, which is never loaded. Survivors 16, 17 and 26 change only mask values, a stream buffer word that is never read again, or ``m_axis_tdata`` and ``m_axis_tlast`` while ``m_axis_tvalid`` is low, which the interface leaves free (M7).
- That the pending register is unused rests on the leaf schedule as measured, not on a formal proof. Its check (tests/unit/tree, 10 to 17 minutes) runs in ``make signoff`` but not in CI.
- The bench's runs took 66 s by sign-off's count on an idle machine (67 s in R111, 71 s in the release run), over the 40 s that keep the gate-level and mutant runs short. Release 1.1's bench took 2.34 million cycles against 1.49 million now (runs/bench_111.rst).
- The bench no longer verifies a 128s signature through all seven layers. It runs no VERIFY_LAYER below LAYER d-1 except at 128f, no KEYGEN_LAYER at n = 32 (only the tree engine check does), and no SIGN_LAYER on another SIGN_LAYER's root.
- The 256s sign run waits 405,000 cycles, 2.9% over the end of a SIGN_LAYER with 256f's tree height on this RTL, so a slower SIGN_LAYER would let that mutant pass unseen.
- The stall part aims with the tree period from the port, but the 76 cycles by which a root trails the next tree's first secret are an RTL figure that no port shows. Its window of 0 to +6 covers a climb up to 6 cycles longer. A change outside it passes without reaching the collision and shows in the log only as a longer tree time.

Release 1.2
-----------

Release 1.2 is an ECO on release 1.1.1's routed database. The register banks' clock gates take the internal scan enable on their test pins in place of ``scan_mode``, so that in a capture cycle each bank loads only when its own enable is high and scan patterns can reach the bank load enables (doc/design_review.rst, GR-3). Release 1.1.1 stays frozen and make rebuilds it. The change is the patch eco/scan_capture.patch on a copy of the RTL and the script flow/capture.tcl on the routed database, judged by its own configuration, signoff/qujing_slh_eco.toml, with a frozen table.

The script moves 174 gates' test pins onto the nearest scan enable nets and routes the touched nets again. No cell is added, removed or moved. Against release 1.1.1, setup moved by 0.03 ps, hold by 0.14 ps and power by 0.002 mW, and the cell area not at all (runs/r12_eco.rst). A capture test on the final netlist shows the banks following their enables, and every bank loading on release 1.1.1's netlist.

Release 1.2 was judged with its own configuration in a clean checkout of b23610a with an empty build folder:

- ``make handoff``, then ``make signoff SIGNOFF_FLAGS=--record`` (run R12, 67 minutes). The first rebuilt release 1.1.1's database, with its final DEF equal to R111's byte for byte, applied the ECO and built the views. The second gave SIGNOFF OPEN on signoff/qujing_slh_eco.toml: 30 checks passed, antenna, levels and record were not applicable, and the mutants' all draw stands open in tb/pending at 83.3% (25 of 30). Every own check and every unit bench passed (runs/r12_eco.rst). runs/signoff.csv took the ECO's rows and was committed as 0c20b17 and pulled into the checkout.
- ``signoff run signoff/qujing_slh_eco.toml --release --out build/signoff/release`` at 0c20b17, in the same checkout, on the build of the first step, in 67 minutes:

::

  SIGNOFF FAIL qujing_slh_eco (not signed off): 31 passed; failed: mutants; not applicable: antenna, levels
  figures: bench_cycles=1.0231e+05 bench_wots_pk_cycles=12789 bench_round_units=1 synth_cells=75259
    die_area_um2=50581 core_area_um2=47870 cell_area_um2=14045 wire_length_um=1.1919e+06
    power_mw=48.695 period_ns=0.941 setup_slack_ns=0.034912 hold_slack_ns=0.010587
    timed_endpoints=83380 exceptions=5 excepted_endpoints=20 max_delays_ns=0.941 wots_pk_slots=532.88
  record: 19 of 19 items passed
  faults: 3 of 3 items passed, 216 s
  rebuilt: 5 of 5 items passed
  frozen: 6 of 6 items passed
  mutants: all 83.333 % (at least 85), 25 of 30 caught; control 90 % (at least 70), 18 of 20 caught

A release run takes no open item, so the mutants' all draw fails it, and release 1.2 is not signed off on that item. Every other check passed, the frozen check, record 19 of 19 and faults 3 of 3 among them, and the release run's figures equal the record.

The five survivors of the all draw are those of release 1.1.1. Survivor 22 changes no output, as an own proof shows, but sign-off's proof that would replace it stops at a CPU limit that its patience setting does not raise, and no run has shown a replacement caught (runs/mutants.rst, M8). Release 1.0 stays the last release signed off in full.

A CI rehearsal, ``.ci/run`` from a clean clone of 0c20b17 with an empty HOME, passed in 61 minutes, run at low priority beside the release run. Its mutant check, on the ECO's configuration and the patched RTL, gave the same 25 of 30 and took 2,685 s.

R12's figures beyond the log above (runs/r12_eco.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - R12
   * - setup at SS
     - +34.9 ps, TNS 0, routed and extracted
   * - hold
     - +10.6 ps at FF and +27.2 ps at SS, in func and shift (R111 +10.7 ps at FF)
   * - WOTS+ public key, SHAKE-128f
     - 12,789 cycles in the workload run, on the RTL and both netlists
   * - cells
     - 75,696 synthesized for the layout (75,561 without buffers and ties), 75,259 for the patched RTL alone, which equivalence compares
   * - ECO in metal
     - 0 cells added, removed or moved; 472 nets rerouted, 98 of them by the script and the rest by the router's repairs
   * - scan capture (own check)
     - 174 of 174 bank gates seen holding with the enable low and 151 seen loading with it high over 48 patterns; on release 1.1.1's netlist every bank loads
   * - outline
     - die 318.06 x 159.03 um (50,581 um2) around a core of 309.42 x 154.71 um; 47.2% after routing, fill not counted (own check)
   * - SLVT share, register loads in the ring and dispatch (own checks)
     - 3.6%, worst 56
   * - mutants
     - all draw 83.3% (25 of 30), open; control 90.0% (18 of 20)
   * - DRC, LVS
     - DRC deck clean and router 0; LVS clean with the SRAMs as black boxes

Release 1.2 closed the following:

- The bank gates follow their enables in a capture cycle (GR-3), by an ECO in metal alone. Sign-off's frozen check keeps placement, base layers, clock tree, pins, pin order and outline.
- ``make scan_capture`` passes on the ECO's netlist and shows every bank loading on release 1.1.1's. A copy with one gate back on ``scan_mode`` and a copy whose gates stay shut through the wipe both fail. The scan flush passes on the final netlist with its clock tree, and the planted wipe fault is still caught.
- The design review of the change (SC-1 to SC-3 in doc/design_review.rst) found no logic fault. Its test gap, a wipe with ``scan_en`` low, is part of the capture test.
- Survivor 22 of the all draw is proved equivalent by an own proof (``make survivor22_proof``, runs/mutants.rst M8).

Its weaknesses:

- The all draw is 83.3% (25 of 30) against a bar of 85% (26 of 30), in R111 and R12 alike, and the patched RTL draws the same sample. Sign-off's proof of survivor 22 runs under a 20 s CPU limit that its patience setting does not raise (3 and 10 tried), so sign-off does not replace it (M8). No run has shown whether a replacement would be caught.
- In the capture test, 23 of the 174 bank gates had their enable low in all 48 random patterns, so they are shown holding but never loading. The capture runs are zero-delay (doc/integration.rst, Scan).
- Three buffers of the ``scan_mode`` tree drive nothing after the ECO (SC-1), because removing them would make the change more than a change in metal. Inside the units, the input named ``test_mode`` carries the scan enable (SC-2), a name that the patch keeps to stay small.
- The router moved the wires of 374 nets beside the 98 that the ECO rerouted.
- The unit benches run on rtl/, release 1.1.1's units. The patch changes only the ports that carry the scan test enables.
- Release 1.2 keeps 2,358 hold buffers into the SRAMs, since its layout is frozen. The grade's fix (NB1's gate beside the macro) is a flow setting that only the grade uses. Each gated macro is still clocked through its gate and a buffer behind it (runs/r11_hold_buffers.rst).
- Hold has 10.6 ps of margin at FF, which a chip's flat timing can read a few picoseconds smaller (doc/integration.rst, Figures).

Release 1.3: the 1.125 GHz grade
--------------------------------

Release 1.3 is a second product, the 1.125 GHz speed grade (``clk_core`` at 888 ps) of release 1.2's RTL, laid out anew in the same die, macros, pins, pin order and outline, with its own limits in signoff/qujing_slh_1125.limits.toml and its own configuration, signoff/qujing_slh_1125.toml. It needs no RTL change. Release 1.2 stays as it is, and make still rebuilds it (its final DEF and release 1.1.1's are byte for byte those of R12 after the flow's new settings, which only the grade changes).

The grade was judged in a clean checkout of bc4a72c, pulled to 52a9667, with an empty build folder (runs/r13_grade.rst):

- ``make handoff`` (13 minutes) and ``make signoff SIGNOFF_FLAGS=--record``. Release 1.2's part gave SIGNOFF OPEN, 30 passed, with the mutants' all draw open at 25 of 30 and runs/signoff.csv unchanged, and all its own checks passed. The grade's part ran every own check, all passing, but its sign-off was killed when the machine ran out of memory with a second sign-off beside it. The six unit benches passed.
- ``signoff run signoff/qujing_slh_1125.toml --release``, alone, in 55 minutes:

::

  SIGNOFF FAIL qujing_slh_1125 (not signed off): 31 passed; failed: mutants; not applicable: antenna, levels
  figures: bench_cycles=1.0231e+05 bench_wots_pk_cycles=12789 bench_round_units=1 synth_cells=75403
    die_area_um2=50581 core_area_um2=47870 cell_area_um2=14038 wire_length_um=1.2129e+06
    power_mw=50.193 period_ns=0.888 setup_slack_ns=0.019486 hold_slack_ns=0.011043
    timed_endpoints=83380 exceptions=6 excepted_endpoints=22 max_delays_ns=0.888 wots_pk_slots=532.88
  record: 19 of 19 items passed
  faults: 3 of 3 items passed
  rebuilt: 5 of 5 items passed
  frozen: 4 of 4 items passed
  mutants: all 83.333 % (at least 85), 25 of 30 caught

The grade fails only the mutants' all draw, the same item and survivors as release 1.2 on the same RTL, so it is not signed off. The record check matched the rows that R13a, the grade's first whole run, wrote into runs/signoff.csv. Neither a finished record run of the grade's configuration nor a new release run of release 1.2's was made in this checkout; release 1.2's release run stays the one at 0c20b17 above.

A CI rehearsal, ``.ci/run`` from a clean clone of 19bda7d with an empty HOME, passed in 101 minutes at low priority beside the record run; an earlier one at ac2a1a9 had failed after 58 minutes at a lock run of the grade's configuration that judged nothing, since replaced by the grade's early run.

R13a's figures beyond the log above (runs/r13_grade.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - R13a
   * - setup at SS
     - +19.5 ps, TNS 0 (``m_axis_tready`` to the output queue)
   * - hold
     - +11.0 ps at FF and +22.5 ps at SS, in func and shift
   * - WOTS+ public key, SHAKE-128f
     - 12,789 cycles, with release 1.2's RTL and bench
   * - cells
     - 75,403 synthesized at 888 ps
   * - scan capture (own check)
     - 174 of 174 bank gates seen holding and 143 seen loading, on the stitched and the final netlist
   * - outline
     - release 1.2's die and core, with pins and pin order copied from its LEF (frozen check 4 of 4); 47.2% after routing (own check)
   * - SLVT share, register loads in the ring and dispatch (own checks)
     - 7.4%, worst 55
   * - DRC, LVS
     - DRC deck clean and router 0; LVS clean

Release 1.3 closed the following:

- The grade meets every locked limit at 888 ps with no RTL change, and its goals: setup +19.5 ps, hold +11.0 ps at FF, 50.2 mW, 14,038 um2 of cells, SLVT 7.4%. Its LEF pins equal release 1.2's (``make grade_check_grade_pins``).
- The hold buffers into the SRAMs: NB1's clock gate stood 36 um from the macro's clock pin and made it 35 ps late, so the grade places that gate beside the macro. The class fell from 3,101 to 1,641, against 2,358 in release 1.2.
- Hold at the input ports read 4.75 ps better in the flow than in sign-off, with both corners loaded, so the grade's last hold pass runs at FF alone.
- A third of the output formatter's cells sit at the node buffers' read ports, in both grades. They are the stage slices and multiplexers that read both node buffers, so the cause is the RTL's structure, not the layout, and the placement stays.

Its weaknesses:

- The grade's record sign-off in R13's clean checkout did not finish. It was killed for memory when a second sign-off ran beside it, since each run's mutant proofs take up to 4.8 GB apiece. The grade's committed rows are R13a's, which R13's release run matched.
- The output formatter's cells at the node buffers' read ports lie west of the east region. The floorplan check judges only units of more than 3,000 cells.
- The five other SRAM clock gates stay where placement puts them, because beside their macros their clocks no longer climbed the tree (run G2). The early-clock climb takes one branch at a time and stops at the first step that does not help.
- The worst setup path, +19.5 ps, runs from ``m_axis_tready`` through three hold buffers into the output queue and OUT1's enable. The port's 420 ps budget, a macro clocked early and the macro's 50 ps hold meet on this one path.
- The grade's scan fault differs from release 1.2's, whose edit falls in the context of the patch in eco/. Both cut the wipe, at different lines.

Release 1.4: the two-unit derivative
------------------------------------

Release 1.4 is a third product of release 1.2's RTL: two round units in the ring (``ROUND_UNITS`` = 2), made as a copy by ``make r2_rtl``, laid out anew at 941 ps in an outline of its own (322.38 x 161.19 um, fixed at its first synthesis by the 2:1 and 46% rule), with its own limits in signoff/qujing_slh_r2.limits.toml and its own configuration, signoff/qujing_slh_r2.toml. No RTL change beyond the parameter was needed. The flow's new options are settings that only the derivative sets, and releases 1.1.1, 1.2 and 1.3 rebuild byte for byte (3e3d2a53..., e5b5991c..., ffe86e97...), in the working tree and in a clean checkout.

The derivative was judged in a clean checkout of 09b2435 (pulled from 86e2561) with an empty build folder at first:

- ``make handoff`` (30 minutes at low priority, and again after each flow change): release 1.1.1's, 1.2's and the grade's final DEFs equal their records byte for byte, the derivative's equals the working tree's (1a8e1e9e...), and every LEF and timing model equals abstract/.
- ``make signoff_r2 SIGNOFF_FLAGS=--record`` (record run R14, 49 minutes):

::

  SIGNOFF FAIL qujing_slh_r2 (not signed off): 28 passed; failed: faults; open: mutants; not applicable: frozen, antenna, levels, record
  figures: bench_cycles=52430 bench_wots_pk_cycles=6554 bench_round_units=2 synth_cells=84385 die_area_um2=51964
    core_area_um2=49216 cell_area_um2=15455 wire_length_um=1.2397e+06 power_mw=68.056 period_ns=0.941
    setup_slack_ns=0.020617 hold_slack_ns=0.011321 timed_endpoints=91583 exceptions=5 wots_pk_slots=546.17
  goals: 5 of 5 items passed
  mutants: all 83.333 % (at least 85), 25 of 30 caught [open: tool: ...]
  faults: error scan_wipe_short: the project could not be copied: [Errno 28] No space left on device

  The faults check failed because the disk filled while the run copied the project for each fault, with other runs on the machine. Space was freed and the release run below repeats the check. The own checks that follow the sign-off in the target were cut off after the register loads; they had run in full on the same database (the DEF is the same byte for byte) in the working tree, all passing but utilization, which stands open in tb/pending.

- ``signoff run signoff/qujing_slh_r2.toml --release`` in the same checkout, pulled to a1fb459 (documents only since 09b2435), alone on the machine (51 minutes):

::

  SIGNOFF FAIL qujing_slh_r2 (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels
  goals: 5 of 5 items passed
  faults: 3 of 3 items passed
  record: 19 of 19 items passed
  rebuilt: 5 of 5 items passed
  mutants: all 83.333 % (at least 85), 25 of 30 caught

A release run takes no open item, so the mutants' all draw fails it, and the derivative is not signed off on that item. Every other check passed, the faults that R14 could not copy among them, and the release run's figures equal R14's record.

CI rehearsals, ``.ci/run`` from clean clones with an empty HOME and the machine otherwise idle, passed 14 of 14 parts in 15.6 minutes at 04f423b (C4) and in 14.8 minutes at ce1c997 (C5), the final code, which only drops a floorplan option that no product sets (runs/ci.rst).

The derivative's first record run, R14a on D4's layout in the working tree, had failed only the power goal at 70.232 mW. D5 places without the timing-driven mode and gives the tree 60 ps at the registers' clock pins, which took the power to 68.056 mW (runs/r14_derivative.rst).

R14's figures beyond the log above:

.. list-table::
   :header-rows: 1

   * - figure
     - R14
   * - setup at SS
     - +20.6 ps, TNS 0 (``m_axis_tready`` to OUT1's address); +144.5 ps at TT, +208.1 ps at FF
   * - hold
     - +11.3 ps at FF (a scan link in the masked core) and +29.9 ps at SS (a scan link in the verify controller), in func and shift
   * - WOTS+ public key, SHAKE-128f
     - 6,554 cycles against 7,920, on the RTL and both netlists
   * - power on the workload at TT
     - 68.06 mW: cells 48.7 mW (clock 8.2, sequential 19.2, combinational 21.3), SRAMs 19.3 mW; 56.7 us, 3,862 nJ
   * - static IR drop
     - VDD 1.72% (12.0 mV), VSS 1.78% (12.4 mV), beside ring clock buffers
   * - clocks
     - 34.4 ps at the register clock pins at TT (limit 60), port register skew 15.8 ps at SS (limit 47.1)
   * - outline
     - die 322.38 x 161.19 um, core 313.74 x 156.87 um, 48.8% after routing (own check, open)
   * - own checks (D5's database)
     - stage balance 745.1 and 792.3 ps (spread 47.2), loads 49, SLVT 4.3%, worst clock pin 72.6 ps at SS, scan flush and capture on the stitched and final netlists (200 of 200 bank gates holding, 180 loading), floorplan and scan check, pin order, abstract 15 of 15
   * - DRC, LVS
     - DRC deck clean and router 0; LVS clean

Release 1.4 closed the following:

- The derivative meets every locked limit at two round units and 941 ps, and its goals: setup +20.6 ps, hold +11.3 ps, 68.06 mW, die 51,964 um2 against the 51,965 um2 derived at its freeze. The WOTS+ key takes 6,554 cycles against the bound of 7,920.
- The design review of the plan's derivative section (doc/design_review.rst, DR2-1 to DR2-6) found no fault in the RTL; its two flow rows are closed by the clock-path mending and the measured stage balance.
- A clock-path transition cap of 80 ps stands in the derivative's constraints, the tree is built to meet it at SS, and the own check reads every tree pin at SS and FF in both modes (72.6 ps at worst) and fails on a 60 ps cap without a tree.
- The SRAM hold cells are 1,120 of the kit's delay cells and buffers, against release 1.2's 2,358 buffers and the grade's 1,641, and the output formatter's placement is measured and explained by its RTL.
- Each product's timing models carry its own library names.
- CI runs its parts side by side and gained the derivative's part (runs/ci.rst).

Its weaknesses:

- Utilization after routing is 48.8% against the own ceiling of 48%, after three attempts, since the outline was fixed at exactly 46.0% of the first netlist (tb/pending, ``qujing_slh_r2/utilization``).
- The worst setup path, +20.6 ps against the goal of +20 ps, runs from ``m_axis_tready`` into OUT1's address. The flow's final report read the same path at +8.0 ps on the same database, 12.6 ps worse than sign-off, so the flow's setup figure does not predict sign-off's on this port path. runs/r15_correlation.rst traces the gap to the port budgets' reference register, which the constraints picked before the wires were loaded (33 ps late of the mean), and to the router's extraction, which reads 7.9% more mean net capacitance than sign-off's.
- NB0's clock gets no step up the tree in D5, since the node address path leaves too little setup into it, so NB0 takes 551 of the 1,120 SRAM hold cells.
- Power and IR drop are higher than the single-unit block's (68.1 mW and 1.78%), because two units work every cycle of the workload.
- The controllers and the address unit are not judged by the floorplan check, since they sit across NB0's column in every run.
- The bench, coverage and mutants run on the derivative's RTL in its configuration; CI runs the bench on it and leaves its mutants to the record run, since they draw release 1.2's sample.

Release 1.4.1: correlation and one integrated sign-off
------------------------------------------------------

Release 1.4.1 keeps the RTL and release 1.2's and the grade's layouts. The derivative's outline goal now stands in its locked limits, and the configuration no longer repeats it. The derivative is laid out again as D6, with the one flow change that runs/r15_correlation.rst derives: ``SDC_AFTER_PARASITICS``, which makes each stage after the tree read its constraints once its wires are in place, so the port budgets count from a register picked on real latencies. The record also corrects the old reading of the flow's figures. The flow had read the worst port path 12.6 ps worse than sign-off, not 10 ps better.

The integrated run R15 was made in a clean checkout of 2305c05 with the specification's files beside it and an empty build folder:

- ``make capture_rtl`` and the two design descriptions, then the three products' hand-off views built side by side (release 1.2 with release 1.1.1's layout under it, the grade and the derivative), 11.5 minutes. The final DEFs are release 1.1.1's 3e3d2a53…, release 1.2's e5b5991c…, the grade's ffe86e97… and the derivative's cedce312…. The first three equal their records, and the last equals the working tree's D6.
- ``make signoff SIGNOFF_FLAGS=--record`` (3 hours 7 minutes, exit 0, alone on the machine but for CI rehearsals at its start and end). It signs off each product in turn with its own checks after it, then runs the unit benches.

.. list-table::
   :header-rows: 1

   * - product
     - verdict
     - open
     - figures
   * - release 1.2 (signoff/qujing_slh_eco.toml)
     - SIGNOFF OPEN, 30 passed, goals 9 of 9, frozen 6 of 6, faults 3 of 3
     - the mutants' all draw, 25 of 30 (tb/pending, ``tool:``)
     - equal R12's: setup +34.9 ps, hold +10.6 ps, 48.70 mW, 14,045 um2. runs/signoff.csv did not change
   * - 1.125 GHz grade (signoff/qujing_slh_1125.toml)
     - SIGNOFF OPEN, 30 passed, goals 6 of 6, frozen 4 of 4, faults 3 of 3
     - the mutants' all draw, 25 of 30 (tb/pending, ``tool:``)
     - equal R13a's: setup +19.5 ps, hold +11.0 ps, 50.19 mW, 14,038 um2. runs/signoff.csv did not change
   * - two-unit derivative (signoff/qujing_slh_r2.toml)
     - SIGNOFF OPEN, 29 passed, goals 5 of 5, faults 3 of 3, frozen not applicable
     - the mutants' all draw, 25 of 30 (tb/pending, ``tool:``)
     - setup +32.7 ps (``u_sign.u_wots.checksum_q[6]``), hold +10.1 ps at FF (+23.3 ps at SS), 68.20 mW, 15,504 um2, IR 1.72% and 1.77%, 43.3 ps at the register clock pins at TT. Five rows of runs/signoff.csv changed (f65d33e)

Every own check passed after its product's sign-off, but the derivative's utilization, 48.9% against 48%, which stands open as listed in tb/pending. For the derivative these were the stage balance (749.3 and 761.4 ps, spread 12.1), the register loads (49), the SLVT share (9.5%), the clock-path transition at every tree pin in both modes (72.8 ps at SS, 55.4 ps at FF), the scan flush on the stitched and final netlists, the capture test (200 bank gates holding, 180 loading), the floorplan and scan check, the pin order, the abstract (15 of 15) and the hold cells (2,593, of which 1,136 end at the SRAMs). The setup correlation printed its table, 20 endpoints of 20 more than 2 ps apart (runs/r15_correlation.rst), and its bad case failed. The six unit benches passed, and ``unit_bad`` failed the ring bench as it must.

R15 ran on 2305c05, before the tree engine check and the pending register guard joined the derivative's checks and CI. Both ran afterwards in a clean clone of f65d33e, beside the release run below. ``make r2_tree_check`` failed 1 of its 8 runs, ``keygen_128s``, which hangs through DR2-7, and reported the miss as open and listed in tb/pending. ``make pending_guard`` failed 0 of 9 runs on each copy of the RTL, with no pending load in any engine, and ``make pending_guard_bad`` failed its sign run as it must.

The ``tool:`` rows were tried again in all three runs. Sign-off 1.6d still runs each mutant's proof under ``prlimit --cpu=20`` (``mutants/proofs/proof22.log.cmd``), and the proof of survivor 22 again ended with no answer, so the rows keep their reason.

Then ``signoff run signoff/qujing_slh_r2.toml --release`` in the same checkout, pulled to f65d33e (records, documents, the guard and the tree engine check since 2305c05), alone on the machine but for the tree engine check above (49 minutes):

::

  SIGNOFF FAIL qujing_slh_r2 (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels
  goals: 5 of 5 items passed
  faults: 3 of 3 items passed
  record: 19 of 19 items passed
  rebuilt: 5 of 5 items passed
  mutants: all 83.333 % (at least 85), 25 of 30 caught

A release run takes no open item, so the all draw fails it, as in release 1.4. Every other check passed, and its figures equal R15's record. Release 1.2's and the grade's configurations had no release run this time; theirs stay R12's and R13's, and R15 reproduced their figures.

A sign-off's disk use, from a log of free space taken every minute through R15: the three products' builds took 14.9 GB, and each sign-off then left 4.3 GB in its folder, about 28 GB in all. Its faults check copies the project once per fault, leaving out built files over 1 MB. Before a product's sign-off we keep at least 10 GB free, and 30 GB before the integrated run. R14's record run had failed its faults check on a full disk.

Release 1.4.1 closed the following:

- The flow's final setup at SS no longer rests on a reference register that was picked without wires. On D6 the flow and sign-off agree within 0.5 ps on the register paths once they share sign-off's extraction, and the flow's own extraction makes it 2 to 10 ps pessimistic. Release 1.2's and the grade's flow figures are compared in the same record, and doc/integration.rst says how to read them.
- Every product rebuilds and signs off from one clean checkout in one ``make signoff``, with each verdict OPEN only on the listed all draw.
- Survivor 13 and control survivor 105 were tried at two units (runs/mutants.rst, M11). No bench run loads the pending register on either copy, and ``make pending_guard`` now fails a bench run that does (CI runs it).
- DR2-2's stage balance and the constraints' tree target name the final layout's figures.
- CI passed 14 of 14 parts in 16.1 minutes on the final code with the machine otherwise idle (C8, runs/ci.rst).

Its weaknesses:

- The tree engine check found a fault in the arbiter's issue multiplexer (DR2-7). A chain step granted in the cycle where a T compression takes the block register leaves with the T job's tag, and the derivative's KEYGEN_LAYER at SHAKE-128s hangs after 40 of 512 leaves. The RTL stays as released, so the fault is open in tb/pending (``qujing_slh_r2/tree_engine``, ``make r2_tree_check``). No run at one unit showed the coincidence, which is measured, not proven. A scratch copy with the multiplexer mended ends the layer with the right root.
- The flow's extraction reads about 8% more capacitance than sign-off's, so its setup figures stay under sign-off's, by 2 to 10 ps on D6.
- D6 spends more SLVT cells (9.5% against 4.3%) and 0.15 mW more than D5, because the global routes still read the clocks late and the repair there works on port paths that the extracted wires did not need.
- The derivative's utilization after routing is 48.9% against the own ceiling of 48% (tb/pending).

Release 1.5: four RTL faults mended, every product laid out again
-----------------------------------------------------------------

Release 1.5 mends four faults in the RTL that all three products share (commits e0464e8 and 875bdcf, the table below), adds a test for each, and lays every product out again from synthesis. The outline, the pins and the locked limits stay as they were.

- A short segment whose tlast falls on the last word of a node that does not close the segment now ends the command with FORMAT at that tlast, and the next segment stays in the stream. The bench's ``short_nodes`` run covers VERIFY_LAYER and VERIFY_FORS, each followed by a command that reads the queued segment.
- A COMMAND write taken at the first control clock edge of a core reset is done at the next edge, inside the reset, and ends with CORE_RESET. The bench's ``reset_write`` run sweeps the write over the control edges around the reset's first edge in both phases, and the ``resets`` run now judges a command by the edge its write was taken.
- The arbiter's issue multiplexer puts a multi-block job on the job bus only in a cycle without a single grant (DR2-7). The arbiter unit bench checks the job on the bus for every pair of levels, and the tree engine check now runs a SIGN_LAYER at SHAKE-128s beside its KEYGEN_LAYER runs.
- A write of TREE_LO or TREE_HI alone replaces only that word of the core's TREE, and the other keeps the value that it reads, after a command has moved TREE, after a core reset and after a control reset. The bench's ``tree_words`` run writes each word alone in those three cases and then checks that a VERIFY_LAYER starts at the TREE read back.

Each test fails on a copy with its mend put back: ``make short_segment_bad``, ``reset_write_bad``, ``arbiter_issue_bad`` and ``tree_word_bad``, which CI's unit part runs. ``tree_word_bad`` fails all five single-word writes of ``tree_words``. On the derivative both 128s layers now end with the model's root and signature (3,317,362 cycles for the SIGN_LAYER), and ``make r2_tree_check`` passes 9 of 9 runs, counting the four leaves that wait in the pending register in each (doc/plan.rst, Leaf schedule).

The first three mends were laid out and judged by the integrated run R16 (runs/r16_layouts.rst). The fourth mend came after it, and the layouts were made again (runs/r17_layouts.rst). They also found that the grade's and the derivative's synthesis had not read their constraints whole since releases 1.3 and 1.4. Mended, the derivative meets its goals again.

R16 was made in a clean checkout of b3cab81 (the tree of fc96f4c), with the specification's files beside it and an empty build folder. ``make handoff`` built the three products side by side in 7.9 minutes, and ``make signoff SIGNOFF_FLAGS=--record`` took 2 hours 14 minutes:

- release 1.2's product: SIGNOFF OPEN, 30 passed, only the all draw open (setup +33.2 ps, hold +11.3 ps, 48.57 mW);
- the grade: SIGNOFF OPEN, 30 passed, only the all draw open (setup +20.5 ps, hold +11.3 ps, 50.09 mW);
- the derivative (D7): SIGNOFF FAIL, 28 passed, setup +13.7 ps against +20 and 72.34 mW against 70, and its abstract failed the acceptance read on ``m_axis_tready``.

R16's rows were written into its own checkout's runs/signoff.csv and not kept, since R17 replaced them.

R17, the integrated run of the four mends, was made the same way in a clean checkout of 0a5ce45. ``make handoff`` took 13.7 minutes, with CI's rehearsal C11 beside it for 11 of them. The final DEFs are release 1.2's product's 07fdc267…, the grade's 816ac880… and the derivative's 030da741… (D12), each equal to the working tree's. Then ``make signoff SIGNOFF_FLAGS=--record`` ran alone on the machine (2 hours 1 minute).

.. list-table::
   :header-rows: 1

   * - product
     - verdict
     - open or failed
     - figures
   * - release 1.2's product (signoff/qujing_slh_eco.toml)
     - SIGNOFF OPEN, 30 passed, goals 9 of 9, frozen 6 of 6, faults 3 of 3
     - the mutants' all draw, 25 of 30 (tb/pending, ``tool:``)
     - setup +42.0 ps (``m_axis_tready`` to OUT0's address), hold +13.9 ps at FF (+30.1 ps at SS), 48.60 mW, 14,118 um2, 75,186 cells, IR 1.19% and 1.33%; the ECO added, removed and moved no cell and routed 208 nets again
   * - 1.125 GHz grade (signoff/qujing_slh_1125.toml)
     - SIGNOFF OPEN, 30 passed, goals 6 of 6, frozen 4 of 4, faults 3 of 3
     - the mutants' all draw, 25 of 30 (tb/pending, ``tool:``)
     - setup +20.8 ps (WOTS+ checksum), hold +11.4 ps (+23.6 ps), 50.35 mW, 14,108 um2, 75,485 cells, IR 1.00% and 1.18%
   * - two-unit derivative (signoff/qujing_slh_r2.toml)
     - SIGNOFF OPEN, 29 passed, goals 5 of 5, faults 3 of 3, frozen not applicable
     - the mutants' all draw, 25 of 30 (tb/pending, ``tool:``)
     - setup +37.5 ps (``m_axis_tready`` to OUT0's address), hold +14.1 ps (+30.0 ps), 68.37 mW, 15,396 um2, 84,408 cells, WOTS+ 6,554 cycles, IR 1.74% and 1.64%

Each product's own checks ran after its sign-off, and all passed but the derivative's listed utilization:

- release 1.2's product: utilization 47.3%, SLVT 5.4%, register loads 56, the capture test (175 bank gates holding, 152 loading), the scan flush, the abstract (15 of 15), survivor 22's proof and its bad case.
- the grade: utilization 47.3%, SLVT 7.7%, register loads 57, the capture test (175 holding, 143 loading), the abstract, the pin check and the floorplan check. Its hold cells fell to 3,829, of which 2,383 end at the SRAMs (R16: 6,854 and 5,354).
- the derivative: open as listed in tb/pending, utilization 48.6% against 48%. Passed: the tree engine check, 0 of 9 runs failed; the clock-path transition, 71.2 ps at SS and 52.1 ps at FF; stage balance 700.0 and 748.1 ps (spread 48.1); register loads 46; SLVT 8.4%; the capture test (201 holding, 186 loading); the floorplan check (ring 95.0% in its region) and the scan check; the abstract (15 of 15); the pin order and its bad case; the setup correlation table (16 of 20 endpoints more than 2 ps apart) and its bad case.

Then the seven unit benches passed (tree 578 s), and unit_bad failed the ring bench as it must.

runs/signoff.csv took the three products' rows from R17 (feed018). No release run was made, since every product stays open on the all draw.

The mutant draw is unchanged by the mends: the same 30 and 20, the same survivors 13, 16, 17, 22 and 26, and 18 of 20 in control logic. The ``tool:`` rows were tried again in every run: sign-off 1.6d still runs each mutant's proof under ``prlimit --cpu=20``, and the proof of survivor 22 ended with no answer again.

Release 1.5 closed the following:

- The four faults, each with a test that fails on the released RTL and passes on the mended one, and DR2-7's row in tb/pending.
- Synthesis reads the grade's and the derivative's constraints whole, and stops on a constraint line that it could not run.
- Release 1.2's layout keeps its pins through a change of netlist, the flow times ports as sign-off does in every product but the grade, and the routed design's first pass repairs setup with hold held in release 1.2's product and the derivative.
- The routed design's first pass puts back an input buffer that repair rebuilt into logic, and mends clock loads that routing left over a product's target.

Its weaknesses:

- The grade keeps the constraints read before the wires and repair free on port nets, and its synthesis estimated its clock missed by 9 ps. Its flow read setup 9 ps under sign-off.
- The derivative's global routes flag about 7,800 edges over their adjusted capacity (D6: 1,318), all with free tracks, and its utilization after routing is 48.6% against the own 48%.
- Releases 1.3 to 1.4.1 were laid out from grade and derivative netlists synthesized without their whole constraints. Those releases rebuild from their own commits as they were signed off.
- The earlier releases rebuild from their own commits: on this machine 7c7e2b9 gave release 1.1.1's final DEF 3e3d2a53… and the derivative's D6 cedce312… again, but the flow at release 1.5 lays out the mended RTL.

Weaknesses of every release
---------------------------

- The scan flush depends on the scan pattern, and ``make signoff`` runs seed 1.
- The model's cycle estimates in tests/cases/index.txt for the keygen cases at the 's' sets are about half the measured counts.
- The equivalence check rests 18 of its 50,372 compare points on random cycles (release 1.1 above).
- The SRAMs' typical-only views and the timing models' omissions are given in doc/integration.rst.

RTL changes after the freeze
----------------------------

The RTL (rtl/, with ROUND_UNITS = 1) is frozen at commit 5d0b947. Its netlist has 85,021 cells, and the outline that it gives at 46% starting utilization is a core of 309.42 x 154.71 um, which the changes below keep. The die around it is 318.06 x 159.03 um, exactly 2:1 (doc/plan.rst). Later RTL changes need a reason from a report, a review or a failing test, and are listed here with it. The 1.125 GHz grade changes no RTL, and the two-unit derivative is a copy of release 1.2's RTL that differs only in ROUND_UNITS.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 176549a
     - the seed store reads the beat's tkeep; a load whose last needed beat keeps fewer than eight bytes ends with FORMAT and leaves KEY_LOADED low
     - a review found that the store counted beats only; the errors case of e6a2a17 failed on the frozen RTL (runs/tkeep_case.rst) and passes with the change
   * - 5a1109e
     - scan exit holds both internal resets six core cycles longer (eight in all), so the register file is reset at a control clock edge before the core domain leaves reset
     - the scan flush on the first netlist of the 2:1 die (c3f92d7) read BUSY after scan exit: the core left reset after two cycles and took a command request that the register file still held from the scan pattern (runs/f3_signoff.rst)
   * - 7240da9, 068b7fc, ecf2ceb
     - release 1.1: the WOTS+ and tree engines, the sign, verify and keygen controllers and the FORS units load their register banks through clock gates in place of feedback multiplexers
     - sign-off's power report of F3: 7,371 enable registers clocked every cycle took 9.8 mW (runs/f3_power.rst); the plan's Clock gating section
   * - c4e7d46, 434c652, f32905f
     - release 1.1: the same for the command unit, the arbiter and the address unit
     - as above
   * - 417edca, 94b131c, 9a054da
     - release 1.1: the same for the entropy port, the seed store (one gate per 64-bit word) and the stream ports
     - as above
   * - 8a1c0d2
     - release 1.1: each SRAM wrapper gates its macro's clock on the access enable
     - each SRAM view charged 2.86 mW of clock power whether accessed or not (runs/f3_power.rst)
   * - 0cc9647
     - the keygen assertions wait for the first reset (no netlist change)
     - a four-state run of the bench from an unknown start exited 1 after BENCH PASS
   * - 16d00de
     - the scan exit reset lasts eight core cycles, as specified
     - 5a1109e's stages counted beside the synchronizers, so the reset lasted six; the periph unit bench measured it
   * - 3bdab0c
     - release 1.2, as a patch in eco/ and an ECO on the routed database: the bank gates' test enable is the internal scan enable; the control clock gate and the SRAM gates stay on ``scan_mode``
     - GR-3: with every gate open in capture, scan patterns could not test the bank load enables
   * - e0464e8
     - release 1.5: the node loader ends a load with short at a tlast on a node's last word when the load does not close its segment; the register file does a write taken at the first control edge of a core reset inside the reset; the issue multiplexer takes a multi-block job only without a single grant
     - tests that follow interface.rst's command outcomes: a short segment on a node boundary hung the command or read the next segment, a COMMAND write at that edge ran after the reset, and DR2-7 hung the derivative's layers at SHAKE-128s
   * - 875bdcf
     - release 1.5: the register file announces TREE_LO and TREE_HI writes apart, and the core loads only the word written
     - interface.rst's register map: a write of one word gave the other the register file's stale copy after a command's update, a core reset or a control reset
