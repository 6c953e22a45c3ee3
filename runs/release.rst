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
