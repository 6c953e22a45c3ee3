Release 1.1.1 sign-off (R111)
=============================

Run R111 was made in a clean checkout of 747ef7b with an empty build folder, on 8 threads: ``make handoff`` (10 min), then ``make signoff SIGNOFF_FLAGS=--record`` (71 min: 55 for sign-off, then the own checks and every unit bench). The RTL, constraints and flow are release 1.1's, and the final DEF is byte-identical to R11's (SHA-256 ``3e3d2a53...``). The hand-off LEF and the four timing models equal abstract/. Only the testbench, its cases and the unit benches changed (runs/bench_111.rst, runs/mutants.rst M7).

Sign-off gave SIGNOFF OPEN, as R11 did: 29 checks passed, frozen, antenna, levels and record were not applicable, and the mutants' all draw stands open in tb/pending.

::

  PASS  bench        12 of 12 items passed, 179 s
          note: the runs took 67 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 252 s
  PASS  gatesim      18 of 18 items passed, 2359 s
  OPEN  mutants      1 of 2 items passed, 2550 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
  PASS  faults       3 of 3 items passed, 218 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN qujing_slh (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, record

The figures equal R11's, so runs/signoff.csv came out unchanged:

::

  figures: bench_cycles=1.0231e+05 bench_wots_pk_cycles=12789 bench_round_units=1 synth_cells=75696
    die_area_um2=50581 core_area_um2=47870 cell_area_um2=14045 wire_length_um=1.1929e+06
    power_mw=48.696 period_ns=0.941 setup_slack_ns=0.034944 hold_slack_ns=0.010724
    timed_endpoints=83206 exceptions=5 excepted_endpoints=20 max_delays_ns=0.941 wots_pk_slots=532.88

Against R11
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - R11 (a63edae)
     - R111 (747ef7b)
   * - mutants, all draw
     - 80.0% (24 of 30)
     - 83.3% (25 of 30)
   * - mutants, control draw
     - 85% (17 of 20)
     - 90% (18 of 20)
   * - bench, core cycles of all runs
     - 2,337,574 in eleven runs
     - 1,488,174 in nine runs
   * - bench, sign-off's count of the runs' time
     - 80 s
     - 67 s
   * - mutant check
     - 3,125 s
     - 2,550 s
   * - gate-level runs
     - 2,782 s
     - 2,359 s
   * - coverage, lines and branches
     - 98.7% and 96.9%
     - 98.74% and 96.89%
   * - unit benches
     - run by hand
     - 6 of 6 in ``make unit``
   * - final DEF, SHA-256
     - ``3e3d2a53...``
     - the same file

Power (48.7 mW), cell area (14,045 um2), setup (+34.9 ps at SS), hold (+10.7 ps at FF), the WOTS+ count (12,789), IR drop, DRC and LVS are R11's, on the same layout. The mutant and gate-level times ran beside the other checks and are not idle figures.

Own checks
----------

Every own check passed, as in R11: reset outputs, utilization 47.2% (ceiling 48%), SLVT share, register loads, stage balance, clock slew, the scan flush and the acceptance read of the abstract (15 of 15 rules). ``make unit`` ran all six unit benches (masked core, periph, ring, sigver, the engine folder's block assembly and case harness, and the tree engine check), and ``make unit_bad`` saw the ring bench fail on a flipped round constant bit.

::

  PASS  masked    52 s
  PASS  periph    21 s
  PASS  ring      24 s
  PASS  sigver    33 s
  PASS  engine    97 s
  PASS  tree     834 s
  0 of 6 unit benches failed
  FAIL  ring      10 s  (exit 1, .../build/unit_bad/build/unit/ring.log)
  1 of 1 unit benches failed

The last two lines are ``make unit_bad``, which must see the ring bench fail. The tree engine check printed 0 leaves in a climb for every engine it watched.

Not signed off
--------------

The mutants' all draw needs 26 of 30. Its five survivors cannot be caught at the ports of this RTL (runs/mutants.rst, M7), so release 1.1.1 is not signed off on that item. The release run is in runs/release.rst.
