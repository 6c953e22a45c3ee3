Planted faults
==============

The faults check of sign-off plants three hazards of the design review in a copy of the project and its build, and each must turn a passing item into a failing one. Each hazard is a patch in tests/cases/faults/ that applies with ``patch -p1`` to the RTL and is never applied in the repository.

.. list-table::
   :header-rows: 1

   * - fault
     - hazard
     - change
     - caught by
   * - scan_wipe_skipped
     - SR-1, DR-7
     - the scan enable in ``slh_clocks`` is scan_mode AND scan_en AND the wiped flag, without the wipe term, so through the 4,096 cycles the chains run their functional logic instead of shifting in a constant, while scan_out stays low
     - the scan flush (``make scan_flush``) on the stitched netlist, after the fault's build remakes synthesis and the layout through ``make scan_stitch``
   * - stream_ready_in_reset
     - DR-6, SR-3
     - ``s_axis_tready`` comes straight from its register in ``slh_stream_in``, without the AND with the core reset
     - ``bench:run/test=resets,seed=7``
   * - message_digest_cut
     - DR-1
     - the message-digest register in ``slh_ring`` takes the last unit's output at NODE_BITS (32 bytes) instead of MD_BITS (49 bytes)
     - ``bench:run/test=verify``

Run
---

The check ran as ``signoff run signoff/qujing_slh.toml --only faults -j 4`` with SYNTH_THREADS=4 and FLOW_THREADS=4, on the build of F2 with synthesis and the stages through global placement remade from this tree. Global placement came out byte-identical to the one of F2, so scan_stitch itself was not rerun. With ``-j 4`` each bench fault gets one core, and its ten bench runs go one after another. A whole run on this machine has 15 cores and gives each fault five.

Run 3 is on e52e522. Runs 1 and 2 had the same entries and patches, before a comment was added above them, and run 2 had the build folder padded to 4.2 GB.

::

  PASS  faults       3 of 3 items passed, 366 s
        pass scan_wipe_skipped: the command exited with 2 and printed 'after the wipe'
        pass message_digest_cut: caught by bench:run/test=verify: BENCH FAIL, after: verify_stages command 1
          LOAD_PUBLIC set 0: error 0, 6 cycles to the interrupt, CYCLES 6
        pass stream_ready_in_reset: caught by bench:run/test=resets,seed=7: BENCH FAIL, after: ERROR at
          280.889 ns: s_axis_tready is high while the core domain is in reset

The first failing line of each fault, the same in all three runs:

.. list-table::
   :header-rows: 1

   * - fault
     - failing line
   * - scan_wipe_skipped
     - ``scan flush: FAIL, chain 0 position 2 holds 1 after the wipe at 42480000``
   * - stream_ready_in_reset
     - ``ERROR at 280.889 ns: s_axis_tready is high while the core domain is in reset``
   * - message_digest_cut
     - ``ERROR at 26386.111 ns: verify_stages command 10 VERIFY_FORS set 1 LEAF: register 02c reads 00000000, expected 00000004 under mask 000001ff``

The scan flush passes the wipe's own window, because scan_out is still held low, and fails at the first flop that is not at the wipe value. The cut digest leaves 128s (m = 30 bytes) intact and fails at the first 128f command. Both bench faults fail more runs than the one named. The open ready fails six of the ten runs and the cut digest nine, every run but sign256.

Time
----

The faults run side by side. A bench fault is judged against the items of a clean bench run, which follows the faulty ones. The machine was shared with other work in all three runs.

.. list-table::
   :header-rows: 1

   * - part
     - run 1 (s)
     - run 2, over 3 GB (s)
     - run 3, e52e522 (s)
   * - scan_wipe_skipped, clean flush
     - 43
     - 67
     - 30
   * - scan_wipe_skipped, build (synthesis to scan_stitch)
     - 97
     - 100
     - 74
   * - scan_wipe_skipped, flush on the faulty netlist
     - 51
     - 49
     - 47
   * - stream_ready_in_reset, faulty bench
     - 238
     - 254
     - 214
   * - message_digest_cut, faulty bench
     - 228
     - 245
     - 206
   * - clean bench
     - 214
     - 220
     - 153
   * - whole check
     - 453
     - 472
     - 366

Before these entries the check had nothing to judge (N/A in F2). It now takes 6 to 8 minutes at four cores, so every fault runs in every sign-off run and none is kept for ``--release``.

A whole build is over 3 GB, and the copies then lack the large built files that the run neither reads nor names. The scan fault names the stitched netlist and the chain list in ``needs``, because the clean flush reads them. Run 2 shows that case, with the note ``the project is over 3 GB, so its copies lack 50 built files of over 1 MB``.

Not checked
-----------

- The runs used the floorplan of F2. No run has been made on the 2:1 die, whose layout was not in this tree. The scan fault's build remakes the stages with whatever flow/ holds.
- Outside the check, alone on four threads, the scan fault's build took 59 s.

In the whole sign-off runs F3b and F3, on the 2:1 layout with every check running beside it, the faults check took 233 s and 231 s.
