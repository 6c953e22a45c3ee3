Bench of release 1.1.1
======================

Release 1.1.1 keeps release 1.1's RTL and layout and changes only the tests. The bench gained steps for the survivors of M6 (runs/mutants.rst, M7), the stall part was aimed from the ports, and the long runs were cut so that the gate-level and mutant runs stay short.

Cycles by run
-------------

Core cycles from each run's last line ("run X ended after N core cycles"), from ``signoff run --only design,bench`` on release 1.1 (9f996dd), on the bench with the new steps (8ab5f4f) and on release 1.1.1's bench (842a982).

.. list-table::
   :header-rows: 1

   * - run
     - release 1.1
     - with new steps
     - release 1.1.1
   * - workload
     - 110,186
     - 110,186
     - 110,186
   * - sign
     - 462,752
     - 565,344
     - 589,018 (with the stall part)
   * - stall
     - 363,702
     - 473,714
     - joined the sign run
   * - sign256
     - 450,298
     - 450,298
     - 405,298
   * - keygen256
     - 405,784
     - 405,784
     - removed
   * - verify
     - 282,718
     - 295,500
     - 121,294
   * - resets
     - 81,226
     - 81,226
     - 81,226
   * - errors
     - 78,878
     - 79,122
     - 79,122
   * - stream
     - 49,216
     - 49,216
     - 49,216
   * - scan
     - 30,012
     - 30,012
     - 30,012
   * - clocks
     - 22,802
     - 22,802
     - 22,802
   * - total
     - 2,337,574
     - 2,563,204
     - 1,488,174

Sign-off's own count of the runs' time was 66 s for release 1.1.1's bench, with nothing else on the machine (``--only design,bench``). Sign-off runs the bench's runs side by side, each at about 22 us of simulated time a second, while one run alone reaches about 37. The bench is still over the 40 s that the bench rules set.

What changed
------------

- The sign run now holds the stall part. One LOAD_KEY and one SIGN_FORS serve both: R and trees 0 to 2 leave as they come, which times the tree period at the port (7,680 cycles), and the rest is held. A SIGN_LAYER on the FORS key follows with its output held too, which leaves 496 beats in the buffers. The second SIGN_FORS holds from tree 0, and its releases are spaced by the measured period, with the aim swept over offsets 0 to +6 at odd trees 1 to 13. A core reset ends it, and after a second core reset ``sign_reset_128f`` signs on the zero node.
- The verify run checks VERIFY_FORS and one final VERIFY_LAYER at LAYER d-1 for each set but 128f, against roots from the model, and then ``verify_reset_128f`` on the node that the 128s stage left.
- The 256s sign run waits 405,000 cycles, 2.9% over the 393,719 at which a SIGN_LAYER with 256f's tree height ends on this RTL (mutant 24).
- The 256f keygen run was removed. It caught no mutant first in R11 and reached no line that other runs miss. The tree engine check in ``make unit`` still runs ``keygen_256f``.

Dropped from the bench:

- the full verify of a 128s signature through all seven layers, and the same signature with one SIG_FORS bit inverted;
- VERIFY_LAYER below LAYER d-1 at every set but 128f, and a 128f stage in the verify run (the stream, errors, resets, clocks and scan runs verify at 128f);
- the KEYGEN_LAYER at n = 32 (the 256f root at tree height 4, and a 32-byte root into the output);
- the SIGN_LAYER of layer 1 in the sign run, so no run chains one SIGN_LAYER onto another's root;
- stall offsets -3 to -1, and the output drained at random through two SIGN_LAYERs (it is now drained at random only after the last release and in the zero-node SIGN_LAYER).

Mutants kept
------------

Every mutant that only the changed runs caught in R11 was made by hand in a scratch copy of the RTL and run on the new bench, with the unchanged RTL passing beside it:

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - first error
   * - 1 (all)
     - verify
     - ``verify_stages command 2 VERIFY_FORS set 2 LEAF: register 02c reads 0000001e, expected 00000138``
   * - 3 (all)
     - verify
     - ``command 26 VERIFY_FORS set 0: TREE is 003ab4ee827ccd58, expected 00065762728f24f2``
   * - 6 (all)
     - sign
     - ``m_axis beat changed or was withdrawn before it was taken``
   * - 8 (all)
     - sign
     - ``sign_reset_128f output beat 0 is dfdb7ff7478437c7, expected 30bfabdfb88e8fb7``
   * - 15 (all)
     - sign
     - ``sign_128f command 4 SIGN_LAYER set 1: no interrupt after 600000 core cycles``
   * - 21 (all)
     - sign
     - ``sign run: 7 entropy beats taken for 2393 masked permutations, expected 266``
   * - 24 (all)
     - sign256
     - ``sign_256s output beat 283 ... (last 1), expected ... (last 0)``
   * - 101 (control)
     - sign
     - ``sign_reset_128f output beat 0 is c8e2e4d4e0cf4477, expected 30bfabdfb88e8fb7``
   * - 107 (control)
     - sign
     - ``sign_128f output beat 16 is 0000000000000000, expected 389fecdf44ab6fb1``
   * - masked-result (M6)
     - sign
     - ``sign_128f output beat 594 is 91b0c2e972155d71, expected 7bf2e8fc9409e6ec`` (tree 3, offset 0)

Mutant 101 needs two whole SIGN_LAYERs in one run: its register has no reset, so a lone SIGN_LAYER after a reset passes with it. The planted fault ``message_digest_cut`` still fails ``test=verify``. Coverage stayed at 98.74% of lines and 96.89% of branches, and coverage/uncovered.txt is unchanged.

Stall copies
------------

tests/cases/stall_copies holds four timing copies of the RTL as patches, the masked-result mutant, and ``run_copies.sh``, which runs the stall part on each copy plain, with the mutant, and with the mutant under release 1.1's bench. Its table (in tests/cases/stall_copies/README.rst) on the merged sign run:

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - plain
     - mutant caught
     - release 1.1 bench caught
   * - none
     - the RTL as it is
     - PASS
     - yes, beat 594 (tree 3)
     - yes
   * - sign_start
     - 3 more cycles before the FORS trees
     - PASS
     - yes, beat 594
     - yes
   * - secret_late
     - masked results 2 cycles later
     - PASS
     - yes, beat 594
     - yes
   * - output_item
     - item ready a cycle later
     - PASS
     - yes, beat 594
     - yes
   * - tree_node
     - each H job offered a cycle later
     - PASS
     - yes, beat 760 (tree 15, offset +6)
     - no

The tree period comes from the port, but the 76 cycles by which a root trails the next tree's first secret are an RTL figure that no port shows. The window of 0 to +6 covers a climb 0 to 6 cycles longer. A change outside it makes the run pass without reaching the collision, and the run's log shows it as the time tree 15 takes to leave after the last release (7,901 cycles on ``tree_node`` against 7,895).
