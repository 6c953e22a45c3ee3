Partial tkeep on a key segment's last beat
==========================================

The seed store counts the beats of a LOAD_KEY or LOAD_PUBLIC segment and has no tkeep input. A segment that has the beat count of its set but keeps fewer bytes on its last beat therefore loads without error, while the model (``read_seeds`` in model/engine.py) ends it with FORMAT, because it counts the kept bytes against ``count * n``. The interface allows a partial tkeep on the last beat of a segment, and the model is the reference. Until now the bench sent no such segment.

The case
--------

The errors case (128f, n = 16) now ends with four commands after its full stage, so that a load taken without FORMAT cannot shift the beats or outputs of the commands before them:

.. list-table::
   :header-rows: 1

   * - command
     - input
     - expected
   * - LOAD_KEY
     - 12 beats, the last with tkeep 8'h0f (92 of 96 bytes)
     - ERROR = FORMAT (6), KEY_LOADED low
   * - VERIFY_FORS
     - R, M and SIG_FORS of the case's signature
     - indices from H_msg over the PK.seed and PK.root that the load left, with the four missing bytes of PK.root zero
   * - KEYGEN_LAYER
     - none
     - refused with ERROR = NO_KEY (4), no output
   * - LOAD_PUBLIC
     - 4 beats, the last with tkeep 8'h0f (28 of 32 bytes)
     - ERROR = FORMAT (6)

The refused KEYGEN_LAYER is what shows KEY_LOADED at the ports. The VERIFY_FORS checks that the partial beat's word still holds its tdata, as the interface states for a load that ends with FORMAT. The bytes outside tkeep are zero, so a store that masks them gives the same indices. The generator asserts the beat counts and the last tkeep, and ``make model_test`` passes (105 passed, 0 failed), including the replay of the new case through the model.

Run on the frozen RTL
---------------------

The bench is at 406cd25, whose RTL is the frozen content of 5d0b947 (``git diff 5d0b947 406cd25 -- rtl/`` is empty). We ran all bench runs through sign-off::

  signoff run signoff/qujing_slh.toml --only bench --out build/signoff/a_bench

::

  FAIL  bench        12 of 13 items passed, 61 s
          fail run/test=errors: BENCH FAIL, after: run errors, seed 1, core clock 941 ps
          note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow

The failing lines of ``build/signoff/a_bench/bench/run.test=errors.log``. The figure after "error" on the command lines is the expected code from the case, not the one read back::

  ERROR at 46674.071 ns: errors command 32 LOAD_KEY set 1: IRQ_STATUS is 01
  ERROR at 46689.127 ns: errors command 32 LOAD_KEY set 1: ERROR is 0, expected 6
  errors command 32 LOAD_KEY set 1: error 6, 14 cycles to the interrupt, CYCLES 14
  errors command 33 VERIFY_FORS set 1: error 0, 7478 cycles to the interrupt, CYCLES 7478
  ERROR at 150082.443 ns: unexpected output beat 204916708f9d6245 (last 0)
  ERROR at 150083.384 ns: unexpected output beat 85a8f2727425672c (last 1)
  ERROR at 150089.971 ns: errors command 35 KEYGEN_LAYER set 1: IRQ_STATUS is 01
  ERROR at 150105.027 ns: errors command 35 KEYGEN_LAYER set 1: ERROR is 0, expected 4
  errors command 35 KEYGEN_LAYER set 1: error 4, 102310 cycles to the interrupt, CYCLES 102310
  ERROR at 150133.257 ns: errors command 36 LOAD_PUBLIC set 1: IRQ_STATUS is 01
  ERROR at 150148.313 ns: errors command 36 LOAD_PUBLIC set 1: ERROR is 0, expected 6
  run errors ended after 181188 core cycles
  BENCH FAIL

Both loads end with DONE and ERROR = 0. The LOAD_KEY sets KEY_LOADED, so the KEYGEN_LAYER runs for 102,310 cycles and gives the two beats of a root. The VERIFY_FORS passes, so the words that the partial LOAD_KEY stored are the ones the model expects. The other nine runs pass.

The same sign-off run on the parent commit (ee15dc7, the old cases) passes the bench, 13 of 13. Its errors log is line for line the same as the new one up to command 30 and again from the end of the case on, where the rest of the errors run (registers, interrupts, BUSY, the verify_empty_128f stage) runs the same commands with the same cycle counts. The only differences are the lines above, the end cycle (71,188 before, 181,188 now) and the verdict. The errors run directly in the simulator, with the file list and timescale of design.json, gives the same failing lines, a few nanoseconds apart.

Times
-----

Other jobs ran on the machine at the same time (load average 17 to 20 on 15 cores), so the times are rough.

.. list-table::
   :header-rows: 1

   * - run
     - old cases (ee15dc7)
     - new case (406cd25)
   * - errors run alone, compiled bench, three runs
     - 2.0 to 2.5 s
     - 5.0 to 5.6 s
   * - errors run, core cycles
     - 71,188
     - 181,188
   * - all ten bench runs, as sign-off adds them up
     - 60 s
     - 47 s
   * - bench check, including the build
     - 71 s
     - 61 s

The errors run is longer only because the frozen RTL runs the KEYGEN_LAYER that should be refused. Once it is refused, the new commands add about 7,700 cycles, nearly all of them the VERIFY_FORS. The ten runs one after another on the compiled bench took 63 s, of which errors 5.3 s, sign 15.1 s, sign256 13.3 s, keygen256 12.7 s and verify 8.0 s. The runs were already over sign-off's 40 s note before this case.

The fix
-------

Commit 176549a gives the seed store the beat's tkeep. A load whose last needed beat keeps fewer than eight bytes ends with FORMAT, and KEY_LOADED is set only by a full last word. With it, ``signoff run signoff/qujing_slh.toml --only bench`` passed all 13 runs (136 s), errors included, with the vectors above unchanged.

Open
----

- The direct simulator run of errors exits 1 even on the old cases, with BENCH PASS, because an assertion in slh_keygen.sv (line 192) fails at 1.4 ns, in the first cycles of the run. Sign-off's run does not show it. This is not looked into here.
- Only 128f is sent a partial last beat, with four bytes kept. Other sets and other tkeep values were not run.
