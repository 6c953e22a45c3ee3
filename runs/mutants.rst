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

M2 ran the same check in a CI rehearsal from a clean clone at 88ca8f3 (740 s, with the faster masked core description), after the bench gained three tests: the sign run counts the entropy beats taken against 7 plus 7 for every 64 masked permutations (2,673 permutations, 294 beats; catches 20), the keygen case uses a key whose root has bit 119 set and checks it through a VERIFY_FORS (catches 9), and the errors case ends a VERIFY_FORS and a VERIFY_LAYER with a short segment right after a command that ended without error (catches 10).

::

  OPEN  mutants      1 of 2 items passed, 740 s
        fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent, 1 set aside)

The control draw passed (19 of 20). Of the nine survivors of the "all" draw, reading the RTL shows that four change no output at the ports, and the checker's proof did not decide them within its time:

- 21: the input buffer's ready compares the fill against 512 with ``<``, which only bit 9 of the sum decides, so inverting bit 8 changes nothing;
- 12: inside the queue a pop is ``head_take & head_valid_q``, so the extra tvalid term matters only in a cycle that the synchronous reset clears anyway;
- 25: the stream buffer returns the old word on a write, so a read turned into a write returns correct data and overwrites a word that has just been read and is never read again;
- 5: push_odd is loaded whenever push_active rises, before anything reads it.

Survivor 14 changes one PRNG bit, which only feeds masks. Four remain to be tested:

- 18: the keygen root's node-buffer address bit 2 matters only at tree height 4 (256f); a 256f KEYGEN_LAYER catches it but adds about 390,000 cycles to the bench;
- 23: no sign command runs at 256s, whose first outputs come millions of cycles in;
- 13: the sign tree engine's auth capture enable inverted still passes the sign run, which is not yet understood;
- 15: shows only after a load that ends with FORMAT, where the seeds are now undefined by the interface.

Survivor 106 of the control draw (the arbiter's masked-result buffer select stuck at 1) has not been analysed.

M3 ran the check twice on the frozen RTL (5d0b947). With the bench of 12af3e3 it caught 22 of 30 (612 s): mutant 20 is now caught by the entropy count, and 5 was set aside by rule and redrawn. With the bench of eae0619 it caught 25 of 30 and 19 of 20 in control (616 s):

- 13 is caught by the sign run. The mutated auth capture enable toggles every cycle, so only a tree job issued an odd number of cycles after the start loses its authentication path, and in the old case that job only changed layer 1's root, which no command of the case puts out. The case now signs leaf 0 in layer 0 and leaf 2 in layer 1, so layer 0's wrong root shows in layer 1's WOTS+ signature.
- 18 is caught by the run keygen256, a whole 256f KEYGEN_LAYER (about 406,000 cycles), the only tree height at which the root address's bit 2 is set.
- 23 is caught by the run sign256. With the mutant, 256s takes 256f's tree height and a SIGN_LAYER ends after 16 leaves, with tlast on beat 283 of 300. The run checks every beat against the model for 450,000 cycles and then ends the command with a core reset.

Survivors after M3, all draw: 12, 21 and 25 (no change at the ports, above), 14 (masks only; the bench may not reach inside the design, which sign-off's design check forbids), and 15 (a short LOAD_KEY, whose seeds the interface leaves undefined). Control survivor 106: the arbiter's masked-result buffer register is read only when a masked result and a ring write reach the same node buffer in the same cycle. A probe in a scratch copy of the RTL counted no such cycle in any run, nor in FORS runs slowed by output back-pressure, because ring writes land at fixed offsets from masked results. No stimulus has been found that reaches it.

M4 ran the check once on eae0619 with the errors case of 4188da4 (544 s): 26 of 30 (86.7%, bar 85%) and 19 of 20 in control. Mutant 15 is caught by the errors run. The case ends a LOAD_KEY one word into PK.seed and then runs a VERIFY_FORS whose TREE and LEAF hash PK.seed and PK.root. With the mutant, SK.seed words also land in PK.root, and LEAF reads 1 where 2 is expected. The interface now states what a short load leaves, which is what the seed store did before. A hand-made copy of the RTL with the mutant fails the new case and passes the old one. Survivors: 12, 14, 21 and 25 of the all draw, 106 of control; 5 and 28 were set aside by rule.

M5: control survivor 106
------------------------

Survivor 106 is the arbiter's ``masked_buffer_q`` stuck at 1. The register is read only in the cycle after a masked result with its write bit set has met a ring write to the same node buffer, and the stuck value changes a write only when that buffer is node buffer 0.

We first measured why no run reached it, with a probe in the arbiter of a scratch copy of the RTL. Inside a SIGN_LAYER the masked core gives a result every 120 cycles, which is five ring passes, so its results keep a fixed offset to the chain steps. In the sign run the nearest ring write came 1 cycle after a masked write (272 times) or 2 cycles before it (4 times), and never in the same cycle. In SIGN_FORS the ring waits for each leaf secret, and in every tree the secret of leaf 0 of tree j + 1 lands 76 cycles before the ring writes the root of tree j.

The bench can move that offset in SIGN_FORS. The masked core starts the leaf secrets of tree j + 2 only when the SIG_FORS items of tree j have been pushed, and a push waits while the output buffers hold more than 508 beats. Near the first secret of a tree the only ring write to buffer 0 is the root of the tree before it when that tree is even, so the test aims leaf 0 of an odd tree at the root of the even tree before it.

The stall run
~~~~~~~~~~~~~

The case ``sign_stall_128f`` holds a LOAD_KEY and two SIGN_FORS at 128f. The run ``+test=stall`` holds the output through the first SIGN_FORS, which leaves 464 beats in the buffers, and then takes beats by count, 14 for each tree. The last item of each of trees 3 to 11 is released at a cycle counted from the COMMAND write, with constants measured on the RTL. At odd trees the leaf 0 secret of tree j + 2 is aimed at the root write of tree j + 1, from two cycles early to two cycles late. Even trees are released 200 cycles later than that, so the next tree starts on an idle ring. A core reset ends the command once the output of tree 13 has been checked. The generator asserts that none of the odd trees 5 to 13 signs its leaf 0, because that secret would go to buffer 1.

The probe gave these offsets of the leaf 0 secret against the root write (negative is earlier). The arbiter held a masked result once in the run, at the release of tree 7.

.. list-table::
   :header-rows: 1

   * - last item released
     - secret of leaf 0
     - root write
     - aimed (cycles)
     - measured (cycles)
   * - tree 3
     - tree 5
     - tree 4
     - -2
     - -2
   * - tree 5
     - tree 7
     - tree 6
     - -1
     - -1
   * - tree 7
     - tree 9
     - tree 8
     - 0
     - 0, held for one cycle
   * - tree 9
     - tree 11
     - tree 10
     - +1
     - +1
   * - tree 11
     - tree 13
     - tree 12
     - +2
     - +2

Results
~~~~~~~

The mutant copy was made by hand, with the register loading 1 instead of the tag's buffer bit.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - copy with the mutant
   * - stall, Verilator as sign-off builds the bench
     - BENCH PASS, 363,702 cycles, 11.6 s
     - BENCH FAIL at beats 602 and 603 (tree 9, auth node of height 4)
   * - stall, the simulator
     - BENCH PASS, 3.8 s
     - BENCH FAIL at the same beats
   * - the ten other runs, Verilator
     - all pass
     - all pass

Sign-off's checks on b1d72d0:

::

  signoff run signoff/qujing_slh.toml --only design,bench,coverage --out build/signoff/b_bench
  PASS  bench        14 of 14 items passed, 91 s
        note: the runs took 73 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 124 s

  signoff run signoff/qujing_slh.toml --only mutants --out build/signoff/b_mutants
  PASS  mutants      2 of 2 items passed, 605 s
        all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 2 set aside)
        control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Mutant 106 is caught by ``test=stall``. The all draw is unchanged, with survivors 12, 14, 21 and 25.

We conclude that the collision is reachable from the ports, so a proof of unreachability does not apply, and survivor 106 is answered by a test.

The release cycles are constants of the frozen RTL. The bench cannot see inside the design, so a change in the timing of SIGN_FORS, the masked core or the output port would move the collision out of the window of five cycles, and the run would still pass without reaching it. Measuring the offsets again needs a probe like the one above, which is not kept in the repository. The run adds about 12 s to the bench, and the bench check now reports 73 s for all runs on a loaded machine, against 52 s in F2. Gate-level simulation of the new run, which repeats its 363,702 cycles at every start, has not been run.

In F3 (aeccc45, RTL with the tkeep and scan exit changes) the draw set aside only mutant 5, so the survivors of the all draw are numbered 13, 15, 22 and 26. They are the ones listed above as 12, 14, 21 and 25, at the same lines. The check gave 26 of 30 and 20 of 20 in control, with 106 caught by the stall run.

M6: the gated RTL of release 1.1
--------------------------------

The clock gates changed most of the RTL's lines, so the checker draws a new sample. ``signoff run --only design,mutants`` on the gated RTL before and after the scan exit change (16d00de) drew the same sample and gave the same result (790 s and 933 s on a loaded machine): 24 of 30 in the all draw (80%, bar 85%), with one mutant proved equivalent and two set aside, and 17 of 20 in control (85%, bar 70%). The testbench and its vectors are locked for this release, so no survivor can get a new test.

Survivors of the all draw:

- 16, 17, 22 and 26 are the four survivors of release 1.0 (13, 15, 22 and 26 in F3's numbering), at the same lines: an extra tvalid term in the output queue's pop, a PRNG bit that only feeds masks, the input buffer's ready compare, and a stream buffer read turned into a write of a word that is never read again.
- 8 removes the reset from the enable of the sign controller's node register (``node_enable`` in rtl/slh_sign.sv), so the node to sign keeps its value through a core reset. Every SIGN_LAYER and SIGN_FORS writes the node before it is signed, so the stale value is never read, and no port shows it. Release 1.0 cleared the same register in the same reset, through its feedback multiplexer, where the same fault would equally go unseen; the draw did not pick it then.
- 13 inverts bit 9 of the tree engine's pending index. The pending index is used only when a leaf arrives while the engine is still climbing, and control survivor 105 (the pending enable stuck at 0) shows that no bench run reaches that case. It is a gap in the bench's stimulus, not in the gating.

Control survivors: 90 (``pushed_trees != roots_done`` stuck at 1 in the FORS treehash's push path enable), 105 (above) and 109 (the word select ``word_q == 2'(position)`` stuck at 1 in the enable of PK.root's last word in the seed store). 90 and 109 have not been analysed. The mutants row of tb/pending carries the all draw's 80%.

The new control draw holds no mutant of the arbiter's masked-result register, so it no longer shows whether the stall run still reaches its collision after the gating. We made the M5 mutant by hand in a scratch copy of the gated RTL (``masked_buffer_q`` loading 1 in rtl/slh_arbiter.sv) and ran ``signoff run --only design,bench``: 13 of 14 runs passed, and ``test=stall`` failed in the second SIGN_FORS with output beats 602 and 603 wrong (``cadaffb6a4d71d74`` for ``2d41c3a02861dfcf``). The gating moved no cycle, so the release times still aim the collision.

M7: release 1.1.1, new tests for the survivors of M6
----------------------------------------------------

The testbench was opened for this release while the RTL stayed as in release 1.1, so the checker draws the same mutants as in M6. Each survivor was tried by hand on a scratch copy of the RTL with the one change, through the bench runs, and the unchanged RTL was run beside it.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - verdict
   * - 8 (all)
     - the sign controller's node register keeps its value through a core reset
     - caught by the sign run. The interface gives a zero node after a core reset, so the run resets the core after ``sign_128f``, whose last SIGN_LAYER left the layer-1 root, and signs ``sign_reset_128f`` on the zero node. With the mutant, output beat 0 is ``0671deeec2d0684b`` for ``30bfabdfb88e8fb7``. A SIGN_LAYER writes its output only after the whole tree, so the step costs 102,592 cycles. The verify run does the same for the node to check (``verify_reset_128f``), and a scratch copy whose node to check ignores the reset reads an invalid status beat there
   * - 13 (all), 105 (control)
     - the tree engine's pending index, bit 9 inverted; its pending enable stuck at 0
     - no port can show them. The pending register is never loaded (the plan's Leaf schedule), and a pending leaf would be even, whose index the engine reads only through bit 0. A scratch copy whose PRF gate was held one leaf late reached the pending register twice per SIGN_LAYER: the bench passed with mutant 13 and failed with 105 only from an all-ones start. The tree engine check in ``make unit`` fails if a leaf ever lands during a climb
   * - 16 (all)
     - the output queue pops on tready alone
     - free under the interface. The pop differs only while the internal core reset is asserted. A waiting beat with tready high in the first reset cycle shifts the head entries, which changes ``m_axis_tdata`` and ``m_axis_tlast`` while ``m_axis_tvalid`` is low, and every entry is reloaded before tvalid rises. A scratch stimulus showed tdata differing for 44 cycles, all with tvalid low. The interface fixes tvalid low in a core reset and leaves tdata and tlast free while tvalid is low
   * - 17 (all)
     - a PRNG state bit stuck at 0
     - no port can show it. It changes only mask values, and the masked permutation's result is the XOR of its shares, which does not depend on them. The seeded flag and the reseed handshake do not read the PRNG state
   * - 22 (all)
     - bit 8 of the input ready compare's sum inverted
     - equivalent. The sum is at most 513, so ``< 512`` depends on bit 9 alone. The checker's proof did not finish within its time
   * - 26 (all)
     - a read of the output stream buffer also writes
     - no port can show it. The read returns the old word (the macro model reads before it writes), and the queue reads an address again only after a new pair has been written there
   * - 90 (control)
     - the FORS push path register also loads between pushes
     - no port can show it. The extra loads come in idle cycles and are overwritten in the cycle where a push starts, and the register reaches only the push's buffer select, which the arbiter reads only with the push valid
   * - 109 (control)
     - word 3 of SK.prf share 1 loads on every word of the share (M6 read ``g_value[3]`` as PK.root)
     - caught by the errors run. A key loaded at 128f leaves the upper bytes of every seed zero, so a SIGN_FORS at 256f computes R over a 32-byte SK.prf whose upper half is zero (``key_across_sets``). With the mutant, R's four beats are wrong

For each survivor left standing, a second copy of the design with the mutant ran beside the real one on the same inputs over all runs of the bench, and no output differed in any cycle.

The bench was then cut to 1.49 million cycles (runs/bench_111.rst), and every mutant that only a changed run had caught was made again by hand and caught on the new bench. ``signoff run --only design,gatesim,mutants`` on that bench (842a982, 1,558 s on a loaded machine) drew the same sample as M6:

::

  OPEN  mutants      1 of 2 items passed, 1376 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
  PASS  gatesim      18 of 18 items passed, 1558 s

The control draw caught 18 of 20 (90%), with 90 and 105 left. The all draw stays under its bar of 26. No port of this RTL shows 13, 16, 17 or 26 (13 sits in a register that is never loaded, and 16, 17 and 26 change nothing that the interface fixes at a port), and 22 is equivalent, which an own proof shows (M8). The bar would be reached only if sign-off replaced 22 with a mutant that the bench catches, and no run has shown that. The row stays in tb/pending.

M8: release 1.2, the patched RTL and a larger patience
------------------------------------------------------

Release 1.2's RTL is the patched copy in build/capture_rtl. The patch adds one output to the clock and reset unit, one input to each stream port and rewires the units' test enables. The checker draws from each expression's own text, and the draw came out the same as in M6 and M7: the same 30 and 20 mutants, with mutant 7 proved equivalent and mutants 4 and 9 set aside. Mutant 9 is a bank gate's test pin stuck at 1, which now shows in a capture cycle, and the checker still sets it aside by its rule for a pin that [[inserted]] holds at 0.

Survivor 22 is equivalent by reading: for any 10-bit sum x, ``(x ^ 256) < 512`` holds exactly when ``x < 512``, so inverting bit 8 never changes the compare. Sign-off replaces a mutant whose proof shows that it changes no output. Its proof ran out of time at ``patience = 3`` in M7. We ran the whole sign-off once with ``patience = 10`` (R12a, runs/r12_eco.rst). The check took about 46 minutes, from 22:20 to 23:06, against 2,550 s (42.5 minutes) in R111, on a machine loaded by other simulations. The verdicts were those of M7:

::

  FAIL  mutants      1 of 2 items passed, 2846 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
          note: survivor 22 (all): .../build/capture_rtl/rtl/slh_stream_in.sv:44: bit 8 of 'beats_next + 10'(tready_q)' inverted, in the logic of u_stream_in.tready_q (Yosys's $add, pin Y, bit 8 of 10)

The proof did not decide 22. Each mutant's proof is a command in ``mutants/proofs/proofN.log.cmd``, and it runs under ``prlimit --cpu=20`` at patience 10 exactly as at patience 3. The proof of 22 was stopped at that limit with an empty log, and so were those of 13, 16, 17, 26, 90 and 105. ``signoff help`` says that patience multiplies every tool's time-out, and that is not so for this proof. No larger value can therefore decide 22. The committed configuration keeps ``patience = 3``, and CI's mutant check stays as long as before. The row in tb/pending starts with ``tool:`` for this reason.

Since sign-off's proof cannot decide 22, a proof of our own stands in for it (``make survivor22_proof``, in ``make signoff`` and CI). tests/mutants/survivor22.patch makes the mutant as sign-off words it, on a copy of the release's RTL. The input stream port is synthesized alone from that copy and proved equal, register by register, to its own sources and then to the unchanged RTL, with the two fakeram_256x64 macros compared at their pins:

::

  survivor 22: equivalent, full proof of 258 of 258 compare points, 578 registers paired, 1.2 s

The same change on bit 9 (``make survivor22_proof_bad``) fails as it must:

::

  survivor 22: not equivalent at s_axis_tready, next state of tready_q differs, 258 compare points

Synthesis folds the mutant away (the mutant's netlist is the unchanged one), which is why the netlist is also proved equal to the mutated sources. The proof covers the port alone, built with the clock period and none of the top's constraints. It shows that the mutant changes no register of ``slh_stream_in`` and so no output of the block, not that sign-off would replace the mutant. The all draw therefore stays at 25 of 30 in sign-off's count, and the row in tb/pending says so.

M9: the 1.125 GHz grade
-----------------------

The grade's configuration names the same patched RTL as release 1.2's, and R13a drew the same sample: 25 of 30 in the all draw and 18 of 20 in control, with survivors 13, 16, 17, 22 and 26, and 90 and 105 in control. Sign-off 1.6d still runs each mutant's proof under ``prlimit --cpu=20`` (``proofs/proof22.log.cmd``), and the proof of 22 again ended at that limit with an empty log, so the grade's row in tb/pending keeps the ``tool:`` reason. CI runs the mutant check once, on the ECO's configuration, because the two grades share the RTL.

M10: the two-unit derivative
----------------------------

The derivative's configuration names the two-unit copy in build/r2_rtl, which differs from release 1.2's RTL in ``ROUND_UNITS`` alone. Its first mutant check (``signoff run signoff/qujing_slh_r2.toml --only lock,design,bench,coverage,mutants``, 633 s, at 1fb7fcc's copy) drew the same sample as M8 and M9: 25 of 30 in the all draw and 18 of 20 in control, with survivors 13, 16, 17, 22 and 26, and 90 and 105 in control, one mutant proved equivalent and mutants 4 and 9 set aside. No survivor is new, so none needed a hand trial beyond M7's. The two-unit bench takes 43 to 58 s by sign-off's count, against 62 to 69 s at one unit, since each hash makes 12 passes of the ring in place of 24. The proof of survivor 22 again ended at sign-off's 20 s CPU limit with an empty log (``proofs/proof22.log.cmd``), so the derivative's row in tb/pending starts with ``tool:``, as the other products' do.

M11: survivor 13 and control survivor 105 at two round units
------------------------------------------------------------

M7 rests survivor 13 (bit 9 of ``u_sign.u_tree.pending_index_q`` inverted) and control survivor 105 (``u_sign.u_tree.pending_enable`` stuck at 0) on the tree engine's pending register never loading, which was measured at one round unit. Two units halve the time of the work that the ring runs side by side, so the leaf schedule could move. We ran every run of the sign-off bench on both copies of release 1.2's RTL with a check that fails a run when a pending register loads.

The bench cannot hold this check, because sign-off's design check fails a bench that names ``dut.`` or binds a module into the design (item ``bench/inside``). The check therefore lives in the tree engine monitor of tests/unit/tree, which is bound into both tree engines (``u_keygen.u_tree`` and ``u_sign.u_tree``). The monitor now also counts the edges where ``pending_enable`` is high and the cycles where ``pending_q`` is set, both only after the engine's first reset, and either one fails the run. ``make pending_guard`` runs the nine runs of the bench on build/capture_rtl and build/r2_rtl, and CI's unit part runs it.

The RTL holds one assertion on the register, ``leaf_valid |-> !pending_q`` at the end of rtl/slh_tree_engine.sv. The simulator runs RTL assertions unless told not to, and sign-off's bench build does not turn them off, so a failed assertion fails the run. It fires only when a second leaf arrives while one already waits, so a single load passes it.

The bench
~~~~~~~~~

After ``make capture_rtl r2_rtl``:

::

  signoff run signoff/qujing_slh_r2.toml --only lock,design,bench --out build/signoff/s13_r2 -j 4
  PASS  design       14 of 14 items passed, 14 s
  PASS  bench        12 of 12 items passed, 86 s
  figures: bench_cycles=52430 bench_wots_pk_cycles=6554 bench_round_units=2

  signoff run signoff/qujing_slh_eco.toml --only lock,design,bench --out build/signoff/s13_r1 -j 4
  PASS  design       14 of 14 items passed, 14 s
  PASS  bench        12 of 12 items passed, 81 s
  figures: bench_cycles=1.0231e+05 bench_wots_pk_cycles=12789 bench_round_units=1

  make pending_guard
  0 of 9 runs failed      (build/capture_rtl)
  0 of 9 runs failed      (build/r2_rtl)

The lock read N/A in both sign-off runs, since the clone had no locked copy beside it. Three runs give an engine leaves. In the six others (verify, stream, errors, resets, clocks and scan) neither engine takes a leaf or loads its pending register.

.. list-table::
   :header-rows: 1

   * - run
     - engine
     - leaves, one and two units
     - pending loads, cycles pending
     - smallest margin before an even leaf, cycles
     - before an odd leaf
   * - ``test=workload``
     - ``u_keygen.u_tree``
     - 8, 8
     - 0, 0
     - 25,299 and 12,849
     - 140 and 140
   * - ``test=sign``
     - ``u_sign.u_tree``
     - 16, 16
     - 0, 0
     - 25,299 and 12,849
     - 140 and 140
   * - ``test=sign256``
     - ``u_sign.u_tree``
     - 16, 32
     - 0, 0
     - 48,606 and 12,119
     - 428 and 428

A margin counts from the first cycle after the engine's last climb to the leaf. An odd leaf follows its even partner by one T compression, a single sponge, so two units leave that margin unchanged. An even leaf waits for the PRF calls and chain steps of a whole WOTS+ key, which the units share, so two units halve it. The sign256 run stops at a fixed cycle count, so at two units it reaches twice as many leaves.

The tree engine check's own runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check's own runs add a KEYGEN_LAYER at each set that the bench leaves out, and at the 's' sets these build trees of 256 and 512 leaves. ``make -C tests/unit/tree run`` with ``DESIGN`` set to each copy's design.json gave 0 of 8 failed at one unit (694 s) and 1 of 8 failed at two units (621 s). No run at either count loaded a pending register. The keygen cases:

.. list-table::
   :header-rows: 1

   * - case
     - leaves
     - smallest margin before an even leaf, one and two units
     - before an odd leaf
   * - ``keygen_128s``
     - 512
     - 25,173; the run hangs at two units
     - 140
   * - ``keygen_192f``
     - 8
     - 36,939 and 18,583
     - 260
   * - ``keygen_192s``
     - 512
     - 36,813 and 18,517
     - 260
   * - ``keygen_256f``
     - 16
     - 48,606 and 12,143
     - 428
   * - ``keygen_256s``
     - 256
     - 48,522 and 11,951
     - 428

At two units the KEYGEN_LAYER of ``keygen_128s`` stops after 40 of its 512 leaves and runs into the bench's watchdog (``watchdog: run case still going after 12000000 core cycles``). Monitors bound into the WOTS+ engine and the arbiter of a scratch build found the cause. In cycle 260,393 pool entry 3 won a single-block grant for a chain step (level 2) in the same cycle in which a T compression (level 0) asked for the free block register. The arbiter holds the multi-block grant back a cycle in that case (``multi_grant_final``), but the issue multiplexer that drives ``issue_ring_job`` still takes the lowest level with a raw grant, so the ring started the step's slot with the T job's tag and addresses. A result came back under the T job's tag 25 cycles later, and none under the step's, so entry 3 waits for ever. This was the only such cycle in that run. The same count is 0 in every run of both copies but this one, ``keygen_128s`` at one unit included. The derivative's RTL therefore hangs in this KEYGEN_LAYER. The bench runs no layer at SHAKE-128s, so sign-off does not see it. The RTL is unchanged here, and the miss stands in tb/pending as ``qujing_slh_r2/tree_engine``. ``make r2_tree_check`` runs the check on the derivative's copy, and the derivative's part of ``make signoff`` runs it too.

A scratch copy of build/r2_rtl whose issue multiplexer also waits for a single grant to be absent (``multi_grant[l] && (single_grant == '0)``) finishes ``keygen_128s`` with the right root in 3,317,232 cycles. Its KEYGEN_LAYER then loads the pending register four times, at leaves 64, 128, 256 and 384, each an even leaf that lands while the climb after the last leaf of a subtree of 64 or more leaves is still running (228 cycles pending in all). At two units the register is therefore reachable, and only the hang keeps it from being loaded on the real copy. Mutants 13 and 105 made by hand on that mended copy still pass ``keygen_128s`` with the right root, since each pending leaf is even and the engine reads its index through bit 0 alone, as M7 says. Both mutant runs started from zeros, as the bench does.

Bad inputs
~~~~~~~~~~

Scratch copies of build/r2_rtl show that the monitor fails where the bench passes:

- ``pending_enable`` without its ``climb_q`` term (``make pending_guard_bad``). The register loads on every leaf and the flag stays clear. The sign run prints BENCH PASS, and the guard fails it with ``TREE ERROR qujing_slh_tb.dut.u_sign.u_tree.u_monitor: pending register loads leaf 0`` and then ``16 leaves, 0 in a climb, 16 pending loads``.
- ``pending_q`` set in place of cleared at ``start``. The engine takes a stale leaf at the start of each SIGN_LAYER, which its first real leaf overwrites. The sign run prints BENCH PASS, and the guard fails it with ``TREE ERROR ... pending flag set``, 2 cycles pending.

A third copy whose PRF gate admits one more leaf (``prf_leaf_q <= t_done_leaf_q + 10'd2``) hung the workload and sign runs, so it tested the bench and not the monitor. M7 does not record the exact change of its copy whose gate was held one leaf late, so that copy was not made again.

Result
~~~~~~

On the two-unit copy no run of the bench loads a pending register, and no port shows mutant 13 or 105. No bench test was written for them. Of the runs made here, the only one that reaches the register at two units is the full KEYGEN_LAYER at SHAKE-128s, which hangs on the real copy before the first load. No SIGN_LAYER at SHAKE-128s was run, since no case holds one. On a mended copy that run still gives the right root with either mutant, and one such layer takes 3.3 million cycles (about 100 s of simulation), far beyond the bench's time. Both stay survivors of the derivative's draw, which stays at 25 of 30 in the all draw and 18 of 20 in control (M10).

The pending guard adds two builds of the bench and 18 runs to CI's unit part, and its bad copy one build and one run. Alone they took 218 s and 84 s on a machine loaded to 10 to 15. The whole unit part then took 767 s with the machine loaded to 17 to 28, against 4.5 minutes before (runs/ci.rst), which still ends before the mutant check that bounds CI. ``make r2_tree_check`` took 613 s, most of it in the hung run, and runs in ``make signoff`` only.
