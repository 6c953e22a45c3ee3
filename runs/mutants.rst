Mutants (M1)
============

M1 is sign-off's mutant check on bd0ae9b (``signoff run --only mutants``, 1,631 s). A first attempt on f5040ea could not start: with no mutant on, the RTL as the checker's reader elaborates it failed the workload run. Rebuilding the design one module at a time from that reader's output found the seed store, where the variable part-select that writes a loaded word (``sk_seed_share0[64*word_q +: 64]``) became a shift by a negative amount, which the simulator read wrongly. The store now writes each word position by a constant select (bd0ae9b), and every run passes with no mutant on.

::

  FAIL  mutants      1 of 2 items passed, 1631 s
        fail all: 60 % (at least 85), 18 of 30 caught (2 others proved equivalent, 1 set aside)

The control draw passed (19 of 20 caught). Survivors of the "all" draw:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
   * - 5
     - the FORS treehash's push_odd loses its reset
   * - 9
     - bit 119 of the root that KEYGEN_LAYER writes to PK.root stuck at 0
   * - 10
     - a verify state bit stuck at 0 in the end-code logic
   * - 12
     - the output queue pops on m_axis_tready alone
   * - 13
     - the sign tree engine's auth capture enable inverted
   * - 14
     - one PRNG bit stuck at 0 (masks only; no output can show it)
   * - 15
     - a seed-store value bit stuck at 1 in the PK.root decode
   * - 18
     - a bit of the keygen root's node-buffer address stuck at 0
   * - 20
     - the entropy refresh after every 64 permutations never comes
   * - 21
     - the input buffer's fill count miscounted at 256 beats and above
   * - 23
     - u_sign's table entry for SHAKE-256s never taken (no sign command runs at 256s)
   * - 25
     - an output buffer write enable stuck at 1
   * - 107 (control)
     - the arbiter's masked-result buffer select stuck at 1

Each gets a better test in the bench; the table in signoff/pending carries the figure until a run shows the bar met.
