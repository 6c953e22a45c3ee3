Design review
=============

The plan was reviewed twice before and during the RTL work. Each row below is a fault that a worked case showed in the plan, with its severity, the fix now in the plan and the test or run that covers it. Bench runs are named as in design.json (``+test=NAME``); the scan flush and the placed-timing report are own scripts of the flow.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - SHAKE-256f sign: H_msg gives m = 49 bytes but only the first n = 32 were captured, so the last FORS indices, idx_tree and idx_leaf were lost in every set but 128s.
     - high
     - A 392-bit message-digest register beside the last round unit takes the H_msg result.
     - ``verify`` run: VERIFY_FORS and VERIFY_LAYER for all six sets against the model, which checks md, idx_tree and idx_leaf through the FORS key and the updated TREE and LEAF.
   * - DR-2
     - FORS sign at 128f: the 33 secret values are PRF outputs, and a WOTS+ signature shows the chain start for each zero digit, but the output stream took only the digest register.
     - high
     - The output formatter also takes the masked core's result and node buffer reads; signature parts are staged in the node buffers and leave in signature order.
     - ``sign`` run: SIGN_FORS and SIGN_LAYER at 128f, byte for byte against the model, with a zero digit in the layer's WOTS+ message.
   * - DR-3
     - Verify with a 1 KB message whose DMA pauses after byte 300: the slot returns to unit 0 with no block, and the ring permutes again or absorbs a stale block.
     - high
     - The ring holds through its clock gates while the multi-block slot waits for its block; SIGN_FORS takes the message twice.
     - ``stream`` run: tvalid pauses at every beat of a block, a message longer than both input buffers; ``sign`` run streams M twice.
   * - DR-4
     - Power-on with rst_ctrl_n low: the divider toggle was in the control reset, whose release needs control clock edges, so the gate either never opened or ran at the core rate.
     - high
     - The gate enable follows the registered ``clk_ctrl_phase`` ANDed with the inverse of the last enable, with no reset.
     - ``resets`` and ``clocks`` runs: each reset alone and together at 8 core cycles, an access in the first cycle after each, the phase pin held high and low.
   * - DR-5
     - After half of all resets the block's own divide-by-2 rose one core period from the AXI4-Lite master's, leaving 63 ps for an 88 ps output path that the SDC showed as 1,004 ps.
     - high
     - The input ``clk_ctrl_phase`` carries the chip divider's phase; the SDC declares clk_ctrl on the gate's output.
     - ``clocks`` run: AXI4-Lite transfers after resets released in either core phase; the func SDC.
   * - DR-6
     - rst_core_n asserted mid-burst: the port registers reset at the next edge, so tready stayed high and the master completed a beat that the logic dropped.
     - medium
     - Ready and valid outputs are ANDed with the registered reset of their domain (now synchronous in both directions, see SR-3).
     - ``resets`` run: resets asserted in each cycle of a transfer, no beat accepted or presented while the domain is in reset.
   * - DR-7
     - Seed shares loaded, scan_mode and scan_en raised: both shares leave on scan_out in about 7 us, and a shifted-in PRNG state makes the masks known.
     - high
     - Scan entry wipes every chain before any shift (SR-1); scan exit resets both domains and clears the PRNG's seeded flag; scan_out is gated.
     - Scan flush script (loads a key, enters scan, shifts every chain); ``scan`` run (after exit the masked core waits for fresh entropy).
   * - DR-8
     - The digest register drawn east of NB1 added at least 43 um of wire after the last round unit.
     - low
     - Digest and message-digest registers sit beside the last round unit.
     - Placed timing report: the worst digest-capture path is listed beside the loop path.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - During a sign command unit 0 holds an F input with an unmasked PRF result. Scan entry cleared only the secret group, so the ring state left on scan_out and, Keccak-f being invertible, gave the WOTS+ secret. Seed shares also stayed in the input buffers, readable by a capture cycle.
     - high
     - On scan entry the chains shift a constant for 4,096 cycles with scan_out held low before the wiped flag sets, which overwrites every scan flop with a fixed pattern (ring, block assembly, results, stream registers). The SRAM wrappers block access and force their outputs to zero while scan_mode is high.
     - Scan flush script (a key and a running sign before entry, no secret bit on scan_out); ``scan`` run (scan_out low through the wipe).
   * - SR-2
     - With scan_mode low an attacker holds scan_en high for one chain length and plants controller state that starts a PRF on the real SK.seed with the output as destination.
     - high
     - The scan enable of every scan flop is scan_mode AND scan_en AND the wiped flag (and high during the wipe itself).
     - Scan flush script (scan_en toggled with scan_mode low changes no flop); ``scan`` run (a command's result is unchanged by scan_en in functional mode).
   * - SR-3
     - rst_core_n falls 200 ps before an edge: the AND gate dropped tready inside the DMA engine's setup window, and core flops changed inside their setup window, feeding the live control domain.
     - high
     - Reset assertion is synchronized as well as release; ready and valid are gated by the registered reset. The minimum reset length is 8 core cycles.
     - ``resets`` run: reset edges at arbitrary sub-cycle times, with checks that tready, ent_ready and tvalid change only after core clock edges.
   * - SR-4
     - rst_core_n low alone: a command write was accepted and answered, the controllers in reset ignored it, and firmware waited for an interrupt that never came.
     - medium
     - AWREADY and WREADY stay low while the core is in reset; a core reset while BUSY ends the command with error CORE_RESET.
     - ``resets`` run: a write held off during a core reset, and a command accepted before a core reset ending with CORE_RESET.

Release review
--------------

A review of the repository after the first passing sign-off (F2) found two faults that change the design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RR-1
     - LOAD_KEY at 128f with 12 beats whose last keeps four bytes: the seed store counted beats only, so the load ended without FORMAT and a KEYGEN_LAYER after it ran, where the model reports FORMAT and refuses it with NO_KEY.
     - medium
     - The seed store reads the beat's tkeep. A load whose last needed beat keeps fewer than eight bytes ends with FORMAT, and KEY_LOADED is set only by a full last word.
     - ``errors`` run: a LOAD_KEY and a LOAD_PUBLIC with a partial last beat, a VERIFY_FORS over the words left and a KEYGEN_LAYER that must be refused (runs/tkeep_case.rst).
   * - RR-2
     - The core was 2:1, but with 2.16 um on every side the die that integration sees in the LEF was 313.74 x 159.03 um, 1.97:1.
     - low
     - The die is 318.06 x 159.03 um, exactly 2:1, with the extra width in the west and east margins (4.32 um each) and the core unchanged.
     - Floorplan check (die ratio and margins, and a copy cut back to F2's die that must fail); the acceptance read of the abstract (LEF size against the die, 2:1).

Clock gating review
-------------------

The clock gating plan of release 1.1 (the plan's Clock gating section) was reviewed against the specification and the plan alone, before the gated RTL was merged, with these cases worked through it: scan entry and exit with gated banks, each reset alone and both in mid-traffic, a gate enable in the first cycle after reset, a read whose data is used after the SRAM's clock stops, the wipe, and the timing of the enables. The review found no fault in the wipe, in the reads after an SRAM's clock stops, in the first cycle after reset or in resets in mid-traffic.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - GR-1
     - The tree hooks each SRAM on the branch above its nearest leaf. If that branch lay behind a bank's gate (an input queue head that holds, say), a write to the stream buffer in a cycle when that gate is shut would get no clock edge and be lost.
     - high
     - The hook is found from the root through buffers alone, so it is always an ungated branch, and the plan says so.
     - The tree stage hooks each SRAM gate that way and prints the branch; sign-off's gate-level bench runs every case on the final netlist.
   * - GR-2
     - With a gate in the wrapper, hooking "the SRAM clock pin" through a buffer of its own would either bypass the gate or give the pin two drivers, and the gate's delay would fall outside the balanced tree, late for the node read into unit 0.
     - medium
     - The SRAM's gate takes the place that the macro's clock pin had: its clock input is hooked on the ungated branch.
     - The SRAM clock arrival report of the tree stage; sign-off's setup, hold and clock gating checks at SS and FF.
   * - GR-3
     - Every gate opens on ``test_mode``, so in a capture cycle every bank loads, and a stuck-at-0 fault on a bank's load enable cannot be caught by scan patterns.
     - medium
     - None in release 1.1, whose new gates opened in scan mode as the existing ones did. Release 1.2 gives the bank gates the internal scan enable on their test pins, as an ECO on release 1.1.1's database (see Scan capture review below).
     - The capture test on the final netlists (runs/r12_eco.rst). The project runs no pattern generation of its own.
   * - GR-4
     - The wipe counter, if gated and held open by ``test_mode``, would run past 4,096 and start the wipe again in the middle of a test.
     - medium
     - The clock and reset unit (``u_clocks``) is not gated.
     - Scan flush (the wipe, then shifting through every chain) on the stitched netlist.
   * - GR-5
     - If a gate's enable were only the load and the reset, a LOAD_KEY's clear of the seed shares would not open the shares' gates, and a secret would stay after a short LOAD_KEY.
     - medium
     - The plan defines the enable as exactly the select of the feedback multiplexer that the gate replaces, every clear included.
     - ``errors`` run (a short LOAD_KEY, then a KEYGEN_LAYER that must be refused); equivalence of each netlist to the RTL.
   * - GR-6
     - The digest and message digest registers behind the ring's existing gates keep their contents through a core reset while idle.
     - low
     - None. They have no reset in release 1.0 either, and the interface does not list them among what a reset clears. Their contents are results that the output port has already sent.
     - Not applicable.
   * - GR-7
     - The interface said that leaving scan mode resets the block for at least two core cycles. With ``clk_ctrl_phase`` low in that time, the register file would keep its scan pattern.
     - low
     - The text was out of date: the exit reset lasts eight cycles since CL-1. The interface now says so and asks for ``clk_ctrl_phase`` to toggle through it, as through any reset. The plan's sum for the eight-cycle reset length was also corrected.
     - Scan flush (STATUS after exit). A phase pin held low through scan exit is not run.

Scan capture review
-------------------

The change of release 1.2 (the bank gates' test enable moved from ``scan_mode`` to the internal scan enable) was reviewed from the plan and the patch alone. The cases worked through were scan entry and the wipe, the last wipe cycle into the first shift, shift, a capture cycle with each kind of bank, the register file on the control clock, the SRAM wrappers, scan exit and its reset, functional mode with ``scan_en`` toggling, the resets from their ports in scan mode, the new SE paths in both timing modes and the wipe counter. The review found no fault in the logic: releases 1.1 and 1.2 differ only where ``scan_mode`` and the wipe flag are high and ``scan_en`` is low, which is the capture cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SC-1
     - Three buffers of the ``scan_mode`` tree fed bank gates alone. After the ECO they keep their inputs and drive nothing, so they no longer serve the function.
     - low
     - None. Removing them would make the change more than a change in metal. They switch only with ``scan_mode``, draw leakage only, and are listed in the plan as spares for a later metal change.
     - Sign-off's structure check (an undriven net or an unread input would fail it) and LVS on the ECO's layout.
   * - SC-2
     - Inside the twelve units, the input named ``test_mode`` now carries the scan enable. A use of it other than a gate's test pin would see zero in capture, as the SRAM wrappers' access block would have done.
     - low
     - None in the RTL. Inside every unit ``test_mode`` reaches only ``slh_clock_gate`` test pins and the test inputs of submodules that do the same, and the only SRAM wrappers in a unit, those of the stream ports, take ``sram_test_mode`` (``scan_mode``). The port keeps its name so that the patch stays small. The plan says what it carries.
     - The capture test (every bank held or loaded as its enable says, and the SRAM gates open); a search of ``test_mode`` in rtl/ when the patch was written.
   * - SC-3
     - No test holds ``scan_en`` low through the whole wipe. A gate test enable of ``scan_mode & scan_en & flag`` would leave every idle bank unclocked through the wipe, and the seed shares would be shifted out afterwards. The scan flush toggles ``scan_en`` at random through the wipe, which clocks such banks in about half the cycles and can still clear them.
     - medium
     - No design change, since the patch's expression holds the gates open through the wipe. The capture test enters scan mode with ``scan_en`` low through the wipe and checks every flop at its wiped value before the first pattern.
     - The capture test on the ECO netlist, and its planted input with the moved gates' test pins tied low.

Found in closure
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CL-1
     - Scan exit on the first netlist of the 2:1 die: the core domain left reset after two core cycles, while the register file, which takes a reset only at its second control clock edge, still held a command request from the scan pattern. The core started a command, and STATUS read BUSY after exit.
     - high
     - Both internal resets are held for eight core cycles after scan mode ends, by stages kept out of the chains. The first fix (5a1109e) counted its six stages beside the synchronizers rather than after them, so the reset lasted six cycles; the periph unit bench measured it, and 16d00de made it eight.
     - Scan flush script on the stitched netlist (STATUS idle, unseeded and without a key after exit), run with seeds 1 to 5; the periph unit bench (``make seeds`` in tests/unit/periph) checks the exit reset's length.

Test review of release 1.1
--------------------------

A review of release 1.1's bench and unit benches found four faults in the tests. None changes the design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - TR-1
     - The interface gives a SIGN_LAYER or VERIFY_LAYER after a core reset a zero node, and a LOAD_KEY at one set leaves the upper seed bytes zero for a command at another, but no run checked either, so a node register that kept its value through reset (mutant 8) and an SK.prf word written by the wrong beats (mutant 109) passed.
     - medium
     - The sign and verify runs reset the core and run a SIGN_LAYER and a VERIFY_LAYER on the zero node; the errors run signs at 256f with a key loaded at 128f.
     - ``sign``, ``verify`` and ``errors`` runs (runs/mutants.rst, M7).
   * - TR-2
     - The stall run released the output at cycle numbers measured on one RTL. A tree engine that offered each H job one cycle later moved the arbiter's collision out of the window, and the run still passed.
     - medium
     - The run times the tree period at the output port and spaces its releases by it, sweeping the aim over offsets 0 to +6.
     - ``sign`` run; tests/cases/stall_copies runs four timing copies of the RTL with and without the masked-result mutant.
   * - TR-3
     - The unit benches were run by hand. The periph bench had hidden its failures, the case harness in tests/unit/engine hung at its second AXI4-Lite write since the control clock was gated, and the sigver bench exits 0 whatever it finds.
     - medium
     - ``make unit`` runs every unit bench and judges each by exit status and its own pass line; the case harness takes its control clock edges from the phase pin and has a watchdog.
     - ``make unit`` in make signoff, ``make unit_short`` in CI, ``make unit_bad`` (a flipped round constant bit fails the ring bench).
   * - TR-4
     - The bench's runs took 2.34 million core cycles in release 1.1 and 2.56 million with the new steps, far over the 40 seconds that keep the gate-level and mutant runs short.
     - low
     - The stall run joined the sign run, the verify run keeps one final VERIFY_LAYER per set, the 256f keygen run went and the 256s sign run waits only as long as mutant 24 needs: 1.49 million cycles in nine runs.
     - Still over 40 s (66 s by sign-off's count on an idle machine); listed in the README.

Two-unit derivative review
--------------------------

The plan's section on the derivative (The two-unit derivative) was reviewed from the specification and that section alone, before the derivative's layout was judged. The cases worked through were the outline's arithmetic, a hold with the second unit empty and mid-hash, two jobs that end a cycle apart, the loop and the stage balance, the node read into unit 0, the clock-path cap and the SRAM clocks, the register loads and the WOTS+ bound. Two rows changed the flow or the checks, and four turned out to hold on the RTL or the repository, which the reviewer did not see.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR2-1
     - An H_msg whose next block is late holds the ring with unit 0 empty. If the continue bit and unit 1's enable were decided from unit 0's slot, the held slot in unit 1 would be dropped at release.
     - high (as read)
     - None needed. Both are decided from the slot that sits in the last unit next cycle, which a hold keeps in place (``next_valid``, ``next_round`` and the rest read the held slot), so at R = 2 the held slot is in unit 1 and unit 0's bubble or job waits with it.
     - The ring unit bench at R = 2 (``make unit``, ring): 17 jobs and 15 hold cycles with 0 errors, including a three-block job held with singles in flight and a two-block job alone in the ring. The bench's sign and verify runs pass at R = 2.
   * - DR2-2
     - Only the loop stage carries the input mux, about 86 ps in the plan, so the 100 ps stage balance leaves 14 ps for the loop wire and for the loads that only unit 1's output drives (the loop and the digest taps).
     - medium
     - The balance is measured, not estimated. The derivative's final layout, D6, gives 749.3 ps for unit 0's stage and 761.4 ps for the loop stage, a spread of 12.1 ps. D5 gave 745.1 and 792.3 ps (47.2 ps) and D4 gave 744.5 and 776.1 ps (31.5 ps), and the spread was 30 to 60 ps in every run measured from D1 to D5. The mux costs less than the plan's estimate, and the digest taps hang on the round output after its last gate.
     - ``make check_stage_balance`` on the final database at SS, both stages with their figures (runs/r14_derivative.rst).
   * - DR2-3
     - The clock-slew repair sized drivers only, but the grade's worst pin (OUT0's clock pin, 114.2 ps at SS) is at the end of a long wire, which a stronger driver does not shorten. The claim that 80 ps at SS keeps TT under sign-off's 60 ps rested on no measured ratio.
     - medium
     - A load further than 30 um from its driver gets a repeater half way along the wire, and a nearer one a stronger driver, after the tree and again on global routes (flow/clock_transition.tcl). The TT figure is sign-off's own clock check.
     - ``make check_clock_slew`` at SS and FF in both modes on the final layout, and sign-off's clock check at TT (runs/r14_derivative.rst).
   * - DR2-4
     - Two jobs can end a cycle apart at R = 2. If an output-bound digest were drained from the single digest register over several 64-bit writes, the second capture would overwrite the first.
     - medium (as read)
     - None needed. A digest is written to a node buffer in the cycle that ``done_valid`` is high, through the port that its job reserved, and the output stream reads only the node buffers, so the digest register is never drained over several cycles.
     - The bench's sign runs at R = 2, byte for byte against the model (``signoff run --only design,bench`` on the derivative's configuration, 12 runs).
   * - DR2-5
     - The derivative's pins are read from release 1.2's LEF, a hand-off view, so a clean checkout would need release 1.2's whole flow before the derivative's floorplan.
     - low (as read)
     - None needed. abstract/qujing_slh.lef is committed, and sign-off's rebuilt check holds it equal to the view that release 1.2's flow builds.
     - ``signoff run signoff/qujing_slh_eco.toml`` (rebuilt) and the derivative's pin order check (``make r2_check_pin_order``).
   * - DR2-6
     - 84,391 - 75,259 = 9,132 cells, but the plan gave 8,732 cells for the second unit, so 400 cells were not accounted for, against "every unit but the ring is the single-unit block's".
     - low
     - The plan gives the split: the ring gains 8,732 cells, and synthesis moves 400 more across the flat netlist (the arbiter 132, the node buffer wrappers 301, the masked core and the controllers fewer). Only the ring and the register file's R field change in the RTL.
     - Per-unit counts of release 1.2's and the derivative's synthesis (cells_by_unit.txt), runs/r14_derivative.rst.
   * - DR2-7
     - A chain step wins a single-block grant in the cycle where a T compression at a lower pool level wins the block register. The T grant waits a cycle (``multi_grant_final``), but the issue multiplexer in rtl/slh_arbiter.sv read the raw ``multi_grant``, so the ring started the chain step with the T job's tag and addresses. The step's result never came back and its pool entry waited for ever.
     - high
     - Mended in release 1.5: the multiplexer puts a multi-block job on the job bus only in a cycle without a single grant, as the grant itself does. The cause does not depend on the number of round units.
     - The arbiter unit bench (tests/unit/arbiter, in ``make unit`` and CI) makes a single and a multi-block grant due in one cycle at every pair of levels and checks the job on the bus, and it fails on a copy with the fault put back (``make arbiter_issue_bad``). The tree engine check's KEYGEN_LAYER and SIGN_LAYER at SHAKE-128s on the two-unit copy end with the model's root and signature (``make r2_tree_check``).

The reviewer recomputed and found these to hold: the outline (581 rows, 45.97% start, die 322.38 x 161.19 um and 51,964.4 um2), the region widths (213.80 = 20.0 + 114.0 + 79.8 um), the WOTS+ estimate (about 6,490 cycles against the bench's 6,554 and the bound of 7,920), the PRF supply (4,200 cycles under the chain time), the node read to written digest in 27 to 28 cycles, and the hold register's loads within the 64-load limit.
