CI side by side (C1 to C11)
===========================

``make ci`` used to run every part after the last, and its rehearsal at 19bda7d took 101 minutes beside a record run, 49 of them in the one sign-off run that held the mutant check. The specification asks for 20 minutes, and 45 on an idle machine of 15 cores and 47 GB is the ceiling. We measured each part alone, split the work into parts that share nothing but the copies of the RTL, and let them run side by side at pinned thread counts.

Parts measured alone
--------------------

Each part ran at 4 threads in one clone's build folder at fa09dc4 (the derivative's equivalence at 318566e), one after another but for the mutant check, which ran beside the release 1.2 and grade parts. Other layout runs kept the machine's load between 9 and 23. CPU is user and system time. Memory is that of the largest single process.

.. list-table::
   :header-rows: 1

   * - part
     - wall
     - CPU
     - memory
     - what bounds it
   * - model test (4 workers)
     - 1:30
     - 168 s
     - 0.03 GB
     - the model's own cases
   * - flow to stitching with its checks: release 1.2, grade, derivative
     - 1:28, 1:07, 1:07
     - 183, 165, 158 s
     - 0.9 to 1.0 GB
     - global placement (41 s) and synthesis (27 s)
   * - equivalence of both netlists: release 1.2, grade, derivative
     - 1:53, 1:37, 1:57
     - 265, 235, 277 s
     - 2.8 to 3.1 GB
     - two proofs of about a minute each
   * - placement and floorplan check: release 1.2 (with the three planted copies), grade, derivative
     - 0:58, 0:38, 0:44
     - 117, 101, 119 s
     - 1.0 GB
     - detailed placement
   * - early run at -j 4: release 1.1.1's configuration, grade, derivative
     - 10:28, 9:27, 9:51
     - 1,564, 1,415, 1,500 s
     - 1.4 to 1.5 GB
     - six timing runs of about 2.5 min on one core each, then two audits of 4.5 to 5 min on one core each, which wait for all six
   * - unit benches but the tree engine check
     - 4:04
     - 586 s
     - 0.6 GB
     - one bench after another (engine 98 s, masked core 61 s)
   * - ``unit_bad`` and survivor 22's two proofs
     - 0:09, 0:17
     - 19, 35 s
     - 0.3 GB
     -
   * - lock, design, bench, coverage and mutants at -j 4
     - 20:18
     - 4,506 s
     - 5.5 GB
     - the mutant check, with 5 min of elaboration, bench build and proof model before about 60 mutants, each a proof of at most 20 s of CPU and bench runs until one fails

The parts add up to 68 minutes one after another and to 190 minutes of CPU. Spread over 15 cores the CPU alone needs 13 minutes, so the target is reachable only if the mutant check keeps its cores and the early runs start soon enough for their audits to end with it.

How CI runs now
---------------

``make ci`` first makes the patched RTL and the derivative's copy, then runs 13 parts side by side under ``make -j``, each in a make of its own with its log in build/ci. A product's early run and its netlist part wait for its flow. Every part prints a line with its time when it ends; at the end each part that failed prints the last 40 lines of its log, or that it did not run, and the last line counts the parts that passed and failed. Make's stamps now write a temporary file of their own, because three makes checking the patched RTL's stamp at once failed 20 rounds of 20 with the shared name.

.. list-table::
   :header-rows: 1

   * - part
     - runs
     - threads
   * - mutants
     - sign-off's mutant check on release 1.2's configuration
     - 6
   * - bench
     - sign-off's lock, design, bench and coverage checks, niced
     - 2
   * - model, unit
     - the model test; the unit benches, ``unit_bad`` and survivor 22's proofs, niced
     - 4
   * - main_flow, grade_flow, r2_flow
     - synthesis to stitching with the constraint, macro and supply checks
     - 4
   * - main_early, grade_early, r2_early
     - the early run on the stitched DEF, which checks the lock (release 1.1.1's configuration for the shared netlist)
     - 3
   * - main_netlist, grade_netlist, r2_netlist
     - equivalence of both netlists, placement and the floorplan and scan check (release 1.2 also the three planted copies), niced
     - 4

Rehearsals
----------

C1 ran the first version on fa09dc4 of the main branch, with each product as one part that ran its flow, equivalence, floorplan check and early run in turn. ``.ci/run`` from a clean clone took 22.0 minutes with an empty HOME, niced and beside other layout runs:

::

  PASS  model       103 s
  PASS  bench       357 s
  PASS  unit        408 s
  PASS  mutants    1035 s
  FAIL  r2         1069 s
  PASS  grade      1305 s
  PASS  main       1318 s

The mutant check at 6 cores ended after 17.3 minutes with the same verdict as before (25 of 30, open). The release 1.2 and grade parts bounded the total: their early runs started only after equivalence and placement, 6 minutes in, and their timing runs shared saturated cores. The derivative's part failed because its early run received a SIGTERM from outside the run during its audits (make's exit 143); its flow, equivalence and floorplan check had passed. We then started each early run right after its flow and niced the parts with time to spare.

C2 stopped after 4.5 minutes. The main branch at that moment held two lists of open items (tb/pending and signoff/pending), and every sign-off run ended with ``SIGNOFF ERROR: there are two lists of open items``. All five sign-off parts failed and printed that line, and the eight other parts passed. The list was merged on the main branch before C3.

C3 ran the version described above on 86e2561 of the main branch, from a clean clone with an empty HOME, niced and under the lock that keeps heavy runs apart. It passed in 16.3 minutes (974 s for the parts), with a power analysis of another sign-off run and layout runs on the machine. The load was 4.7 at the start and 24 to 30 while the CPU stayed at 100%, from the first to the tenth minute. Each line is printed when its part ends, and a product's early and netlist parts start after its flow:

::

  PASS  model            67 s
  PASS  r2_flow          68 s
  PASS  grade_flow       69 s
  PASS  main_flow        73 s
  PASS  grade_netlist   506 s
  PASS  main_netlist    517 s
  PASS  r2_netlist      535 s
  PASS  bench           607 s
  PASS  unit            642 s
  PASS  mutants         839 s
  PASS  grade_early     792 s
  PASS  main_early      813 s
  PASS  r2_early        905 s
  ci: 13 parts side by side in 974 s
  ci: 13 passed, 0 failed

The mutant check gave the same draw and verdict as release 1.2's record (``OPEN mutants ... 25 of 30 caught``), every early run passed its sdc, constrained, exceptions and tap checks, and the derivative's floorplan check passed with its controllers and address unit reported between two regions. The niced parts took longer than alone (the netlist parts 8.5 to 9 minutes against 2.3 to 2.9) and still ended more than 5 minutes before the last part. CPU was 9,452 s in all, 9.7 cores on average. The machine's memory in use peaked at 34.6 GB (with the other run's), 3 minutes in, while the mutant check and the bench part each elaborated the RTL (4.6 GB each), three equivalence checkers ran (2.2 to 2.7 GB) and the early runs' first timing runs were loaded.

.. list-table::
   :header-rows: 1

   * -
     - serial, 19bda7d
     - C1
     - C3
   * - wall
     - 101 min
     - 22.0 min
     - 16.3 min
   * - mutant check
     - 49 min, in one run with the bench and coverage, 15 cores
     - 17.3 min, 6 cores
     - 14.0 min, 6 cores
   * - longest part
     - the sign-off run with the mutant check, 49 min
     - release 1.2's part (flow, equivalence, floorplan check and early run in turn), 22.0 min
     - the derivative's early run, 15.1 min
   * - products
     - release 1.2 and the grade
     - all three
     - all three
   * - CPU
     - 153 min
     - 167 min
     - 158 min

All three ran beside other work on the machine, the serial one beside a record run.

C4 ran on 04f423b, after the derivative's bench joined CI as its own part (``r2_bench``, ``signoff run`` on the derivative's configuration with ``--only design,bench`` at -j 2), from a clean clone with an empty HOME at low priority. No other heavy run was on the machine. All 14 parts passed in 932 s, and ``.ci/run`` took 15:34 of wall clock, with 5.4 GB in its largest process:

::

  PASS  grade_flow       79 s
  PASS  main_flow        83 s
  PASS  r2_flow          55 s
  PASS  model           149 s
  PASS  r2_bench        263 s
  PASS  grade_netlist   495 s
  PASS  main_netlist    488 s
  PASS  r2_netlist      523 s
  PASS  bench           594 s
  PASS  unit            627 s
  PASS  grade_early     839 s
  PASS  main_early      846 s
  PASS  mutants         859 s
  PASS  r2_early        877 s
  ci: 14 parts side by side in 932 s
  ci: 14 passed, 0 failed

C5 ran on ce1c997, the final code of release 1.4, the same way with the machine otherwise idle: 14 of 14 parts passed in 887 s, 14:49 of wall clock for ``.ci/run``. The mutant check took 826 s and the derivative's early run, again the last part, 830 s after its 57 s flow.

For release 1.4.1 the unit part also runs the pending register guard on both copies of the RTL and its bad copy (runs/mutants.rst, M11). C6, on 2305c05, was started beside the integrated run R15 and stopped after 18 minutes by a watch on free memory, with 2 GB left while R15's first sign-off ran its checks side by side. It judged nothing. C7 ran on 56fca7c from a clean clone with an empty HOME, at low priority, beside the last own checks and unit benches of R15 but no sign-off. All 14 parts passed, and ``.ci/run`` took 17:36 of wall clock:

::

  PASS  r2_flow          65 s
  PASS  grade_flow       90 s
  PASS  main_flow       101 s
  PASS  model           183 s
  PASS  r2_bench        423 s
  PASS  grade_netlist   561 s
  PASS  r2_netlist      607 s
  PASS  main_netlist    573 s
  PASS  bench           705 s
  PASS  mutants         924 s
  PASS  main_early      896 s
  PASS  grade_early     914 s
  PASS  r2_early        945 s
  PASS  unit           1054 s
  ci: 14 parts side by side in 1054 s
  ci: 14 passed, 0 failed

The unit part now ends last, 130 s after the mutant check. C8 ran on f42f148, the final code of release 1.4.1, the same way with the machine otherwise idle: 14 of 14 parts passed in 964 s, 16:05 of wall clock for ``.ci/run``, with 5.4 GB in its largest process. The unit part ended at 962 s, the derivative's early run at 909 s and the mutant check at 861 s.

C9 ran on fc96f4c's tree (committed then as b3cab81), release 1.5 before its layout hooks moved to tools/, with the unit part grown by the three fault copies and the arbiter bench, from a clean clone with an empty HOME and the machine otherwise idle: 14 of 14 parts passed in 781 s, 13:03 of wall clock for ``.ci/run``. The unit part ended last at 781 s, the mutant check at 706 s (the same draw and survivors as before) and the derivative's early run at 585 s. C10 ran on 7e8360d, the code of the three mends with the layout hooks in tools/, the same way: 14 of 14 parts passed in 649 s, the unit part last and the mutant check at 620 s. C11 ran on 0a5ce45, release 1.5's final code with the fourth mend, ``tree_word_bad`` in the unit part and the synthesis log check in every product's flow: from a clean clone with an empty HOME, beside R17's hand-off build for its first 11 minutes, 14 of 14 parts passed in 908 s, 15:09 of wall clock for ``.ci/run``. The unit part ended last at 908 s, the mutant check at 683 s (the same draw and survivors) and the derivative's early run at 543 s.

What bounds CI
--------------

In C3 and C4 the derivative's early run ended last, 974 s and 932 s in. Its six timing runs shared saturated cores for the first 9 minutes, and its two audits then took about 5 minutes on one core each, since they wait for all six timing runs. The mutant check ended at 839 s, and the release 1.2 and grade early runs at 886 and 861 s. The early runs and the mutant check are now within 2 minutes of each other, so a faster CI needs both to shrink. On an idle machine we expect an early run at 3 cores to take about 10 minutes after its flow (two rounds of timing runs and the audits, as measured alone), which would leave the mutant check, about 14 minutes at 6 cores, as the bound.

Not checked
-----------

- The lock. The rehearsal clones had no copy of the locked files beside them, so every lock check read N/A. CI has that copy, and the locked files equal the repository's but tb/pending, which the locked ``*`` row allows.
- C1 to C3 ran beside other layout and sign-off runs (C3: load 4.7 at the start, 24 to 30 at its busiest). C4 had the machine to itself but for document edits, so its 15.6 minutes are the idle figure, within the 20-minute aim.
- Coverage and mutants run on release 1.2's RTL alone, with one round unit. The derivative's copy differs only in ROUND_UNITS; from C4 on CI runs the bench on it too, and its record run drew release 1.2's mutant sample (runs/mutants.rst, M10).
