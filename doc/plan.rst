Qujing-SLH plan
===============

Qujing-SLH is the SLH-DSA (FIPS 205) engine of the HSM chip, one flat ASAP7 hard macro (``qujing_slh``) closed at 1.0625 GHz at the slow corner (SS, 0.63 V, 100 C). Each command runs one stage of an operation, and the firmware steps through the layers. A second grade at 1.125 GHz lays out the same RTL again (The 1.125 GHz grade), and a derivative with two round units has an outline of its own (The two-unit derivative). What is seen at the ports and registers is in interface.rst; this note covers the inside.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - module
     - clock
     - job
   * - register file
     - ``u_regs``
     - ``slh_regs``
     - clk_ctrl
     - AXI4-Lite slave, command, status, interrupt
   * - clock and reset block
     - ``u_clocks``
     - ``slh_clocks``
     - clk_core
     - control clock gate, reset synchronizers, scan wipe and scan exit reset, scan enable
   * - controllers
     - ``u_sign``, ``u_verify``, ``u_keygen``
     - ``slh_sign``, ``slh_verify``, ``slh_keygen``
     - clk_core
     - one stage per command, issuing F, H, T, PRF, H_msg and PRF_msg jobs
   * - arbiter
     - ``u_arbiter``
     - ``slh_arbiter``
     - clk_core
     - one job per cycle into the ring and one into the masked core, fixed priority
   * - address and padding unit
     - ``u_addr``
     - ``slh_addr``
     - clk_core
     - ADRS, block assembly and SHAKE256 padding; the next-block register for multi-block absorbs
   * - seed store
     - ``u_seeds``
     - ``slh_seed_store``
     - clk_core
     - SK.seed and SK.prf in two shares, PK.seed, PK.root
   * - stream ports
     - ``u_stream_in``, ``u_stream_out``, ``u_entropy``
     - ``slh_stream_in``, ``slh_stream_out``, ``slh_entropy``
     - clk_core
     - AXI4-Stream in and out with their ping-pong buffers, the DRBG port
   * - Keccak ring
     - ``u_ring``
     - ``slh_ring``
     - clk_core
     - R round units in a loop, digest and message-digest registers
   * - masked Keccak core
     - ``u_masked``
     - ``slh_masked_keccak``
     - clk_core
     - PRF and PRF_msg on the secret seeds, two shares, DOM AND, PRNG
   * - node buffers
     - ``u_nb0``, ``u_nb1``
     - ``slh_sram_256x256``
     - clk_core
     - FORS leaves and nodes, WOTS+ chain values, Merkle nodes, staged output
   * - stream buffers
     - ``u_in0``, ``u_in1``, ``u_out0``, ``u_out1``
     - ``slh_sram_256x64``
     - clk_core
     - input and output ping-pong buffers

Byte and bit order
------------------

The Keccak state is a 1600-bit vector with lane (x, y) at bits ``64*(x+5*y) +: 64`` and sponge byte ``i`` at bits ``8*i +: 8``. A rate block of SHAKE256 is 136 bytes (1088 bits), bits 0 to 1087 of the state. A node (n bytes) is held in the low ``8n`` bits of a 256-bit word, with the rest zero. The digest of a hash is state bits ``[255:0]``; the message digest of H_msg is state bits ``[391:0]`` (m is at most 49 bytes).

Internal interfaces
-------------------

All units share ``clk_core`` and an active-low synchronous reset ``rst_n`` from ``u_clocks``, except ``u_regs``. Clock gates take ``test_mode`` (``scan_mode``) on their test enable.

Keccak ring (``slh_ring``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring holds R slots, one per unit. A slot carries a valid bit, the round index (0 to 23) of the round that its unit applies next, a ``more`` bit (further blocks follow), an ``md`` bit, a tag (``TAG_W`` bits, opaque to the ring) and the 1600-bit state. Unit k's register feeds its round logic, whose output loads unit k+1; the last unit's output goes through the input mux into unit 0.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``issue_next``
     - out
     - a new job may enter unit 0 at the end of the next cycle
   * - ``start_valid``, ``start_block[1087:0]``, ``start_more``, ``start_md``, ``start_tag``
     - in
     - a job enters unit 0 at the end of this cycle; allowed only in the cycle after ``issue_next`` was high. The block is already padded and the capacity is zero.
   * - ``absorb_valid``, ``absorb_block[1087:0]``, ``absorb_last``
     - in
     - the next block of the multi-block job in flight (only one at a time). Once high, ``absorb_valid`` stays high until ``absorb_take``.
   * - ``absorb_take``
     - out
     - the block is XORed into the state entering unit 0 at the end of this cycle
   * - ``done_valid``, ``done_tag``, ``digest[255:0]``
     - out
     - registered, ``done_valid`` for one cycle when a job's final permutation ends; ``digest`` holds until the next ``done_valid``
   * - ``md_valid``, ``md[391:0]``
     - out
     - as ``done_valid`` for jobs started with ``start_md``; ``md`` holds until the next ``md_valid``
   * - ``busy``
     - out
     - a slot is valid

The ring holds (closes every unit's clock gates, and those of the slot tags and digest capture) when the multi-block slot is about to pass into unit 0 and ``absorb_valid`` is low. The hold comes from a register. A read of a node buffer issued in cycle t returns in t+1, when its data is in ``start_block``; that is why ``issue_next`` looks one cycle ahead. A single-block job started at the end of cycle t gives ``done_valid`` in cycle t+25.

Masked Keccak core (``slh_masked_keccak``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``in_valid``, ``in_ready``
     - in, out
     - a block handshake; ``in_ready`` is low until the PRNG has been seeded since reset, and while a permutation runs
   * - ``in_share0[1087:0]``, ``in_share1[1087:0]``
     - in
     - the two shares of a padded block; public bytes go in share 0 with share 1 zero there
   * - ``in_first``, ``in_last``
     - in
     - the block starts a new hash (state cleared), the block is the last
   * - ``in_tag``
     - in
     - opaque tag returned with the result
   * - ``out_valid``, ``out_data[255:0]``, ``out_tag``
     - out
     - registered; one cycle after the last permutation, the two shares of bits [255:0] recombined. ``out_data`` holds until the next ``out_valid``.
   * - ``perm_done``
     - out
     - one cycle at the end of every permutation
   * - ``seed_valid``, ``seed_ready``, ``seed_data[63:0]``
     - in, out
     - reseed beats for the PRNG
   * - ``seeded``
     - out
     - the PRNG has taken at least 7 reseed beats since reset

The core takes at most 120 cycles from the handshake of a block to the end of its permutation, which an assertion in the RTL checks.

Stream in (``slh_stream_in``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input stream appears to the engine as a queue of beats: ``word_valid``, ``word[63:0]``, ``word_keep[7:0]``, ``word_last`` and ``word_take`` (pop). The queue head is a register. Beats are buffered in ``u_in0`` and ``u_in1`` (512 beats together).

Stream out (``slh_stream_out``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine pushes items of 1 to 4 beats: ``item_push``, ``item_source`` (0 node buffer 0 read data, 1 node buffer 1 read data, 2 ring digest, 3 masked core result), ``item_beats``, ``item_last`` (tlast after this item) and ``item_ready`` (room for 4 beats). A push takes its data in the cycle of ``item_push``, so a node buffer item is pushed in the cycle after its read. Items leave in push order through ``u_out0`` and ``u_out1``. A separate ``status_push`` with ``status_word[63:0]`` sends the one-beat verify status.

Node buffers
~~~~~~~~~~~~

Each node buffer has one port: one read or one write per cycle. A write of a result never waits, so the arbiter gives a node buffer's port to the ring's ``done_valid`` write first, then to the masked core's result, the stream input, and reads last. Read data appears in the next cycle and is valid for that cycle only (the macro's output is undefined after a cycle without a read).

Register file to core
~~~~~~~~~~~~~~~~~~~~~

``clk_ctrl`` is the gated ``clk_core``, so the crossings between the two domains are timed as synchronous paths. A command leaves the register file as ``cmd_valid`` held for one ``clk_ctrl`` period (two core cycles) with ``cmd_opcode``, ``cmd_set``, and the LAYER, TREE and LEAF values; the core takes it on the rising edge of ``cmd_valid``. The core reports back with ``core_busy``, ``core_done`` and ``core_error`` (with ``core_error_code``), each event held for exactly two core cycles so that exactly one control clock edge sees it while ``clk_ctrl_phase`` toggles in one phase, as it must while a command runs, and with the levels ``core_seeded``, ``core_verify_ok``, ``core_key_loaded``, ``core_in_reset`` and the engine's LAYER, TREE, LEAF and CYCLES values.

Keccak ring
-----------

Each round unit is a 1600-bit state register followed by one Keccak-f[1600] round. Unit k feeds unit k+1, and the last unit feeds the input mux of unit 0, so a hash makes 24/R passes and R hashes are in flight. We chose R at the first synthesis (see Size).

Slot schedule:

- A slot is free at unit 0 when it is a bubble or its final permutation has just ended in the last unit. The ring raises ``issue_next`` one cycle ahead, the arbiter grants a job and issues its node buffer reads in that cycle, and the block enters unit 0 in the next.
- A job enters only when its result has a reserved place, so a result never waits: the digest write to a node buffer has the first claim on that buffer's port.
- The ring holds in one case, a multi-block absorb (T, H_msg) whose next block is not complete when its slot returns to unit 0. The hold is a register, decided one cycle ahead, and it closes the clock gates of every unit, of the slot tags and of the digest capture. It never reaches the state bits' data inputs.
- The input mux of unit 0 chooses between the loopback state, a fresh padded block (capacity zero) and the loopback state XOR the next block. Its select depends only on ring state, so it is registered a cycle ahead and cloned to at most 64 loads a copy.
- Each unit takes its round constant from its own slot's round index, so the constants reach only the seven lane-0 bits that iota changes.
- The digest register (256 bits) and the message-digest register (392 bits, md, idx_tree and idx_leaf of H_msg) sit beside the last unit and load only when a job ends.

Details of the ring's control, as built:

- ``issue_next`` comes from ring flops (the valid, round and more bits of units R-2 and R-1, and the hold register). At R = 1 it also depends on ``start_valid``, because the single slot can be refilled in the cycle it ends.
- ``done_valid`` pulses for every job and the digest loads for every job; ``md_valid`` pulses in the same cycle for H_msg jobs only. Intermediate permutations of a multi-block job give no result. After an absorb the slot's ``more`` bit becomes the inverse of ``absorb_last``.
- The hold reaches the gates through one registered enable per unit (incoming valid and not hold, decided a cycle ahead), each driving 26 gates. The entry selects are cloned one per lane, 64 loads each.

The loop from the last unit into unit 0 cannot take another register stage. It is the path that sets the clock, and the absorb mux is the only logic that unit 0 has beyond the others, which the 100 ps stage balance must absorb.

Masked Keccak core
------------------

The core holds the state as two 1600-bit shares and is used only for PRF and PRF_msg, the two functions that take the secret seeds. Public bytes (PK.seed, ADRS, opt_rand, M) enter as share 0 with share 1 zero, the seed shares come from the seed store, and only the n-byte result is recombined, after the last permutation. A round takes five cycles: the linear layer (theta, rho, pi) on both shares, then chi on a quarter of the rows per cycle through 400 DOM-independent AND gadgets with registered cross-domain terms, then iota, so a permutation takes 120 cycles. Each gadget takes a fresh mask bit per cycle from a local PRNG with a 400-bit output, which the entropy port reseeds: 7 beats after reset, and 7 more after every 64 permutations. The core refuses to start before the first reseed after reset. An assertion in the RTL holds every permutation to 120 cycles, by counting cycles since the last handshake in a counter that only the assertion reads.

The handshake cycle of a block is round 0's linear cycle, ``perm_done`` is high exactly 120 cycles later, and ``out_valid`` one cycle after that. The chi quarters shift down one slot per cycle, so the 400 gadgets always read the same slot and no wide read mux is needed. The PRNG is a 521-bit LFSR on the trinomial x^521 + x^32 + 1 (primitive, since 2^521 - 1 is prime) advanced 400 steps per cycle, so every mask bit comes straight from a flop; a reseed beat rotates the state by 64 and is XORed in. It is linear, which first-order DOM allows, and it has had no review for leakage. The output XOR sees share 1 only through an AND with an enable that is high in the final cycle of a last block, so intermediate states are never recombined.

For sign, PRF_msg needs all of M before H_msg can start, and M can be longer than the input buffers, so SIGN_FORS takes the message twice on the input stream: once for PRF_msg and once for H_msg on the ring. Verify takes it once.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - instances
     - word
     - use
   * - node buffers
     - fakeram7_256x256
     - ``u_nb0``, ``u_nb1``
     - one n-byte node in bits ``[8n-1:0]``, the rest zero
     - WOTS+ chain values and ends, FORS leaves and roots, treehash stack, auth paths, staged output
   * - input stream buffers
     - fakeram_256x64
     - ``u_in0``, ``u_in1``
     - one stream beat (data; tkeep and tlast beside it in flops)
     - ping-pong queue of 512 beats
   * - output stream buffers
     - fakeram_256x64
     - ``u_out0``, ``u_out1``
     - one output beat
     - ping-pong queue of 512 beats

Each macro has one port and a registered read, and its read data is undefined after a cycle without a read. The two node buffers can be read in the same cycle, so H gets both children at once: the two children of an H are kept in different node buffers. A node read is registered only at unit 0's input, and the SRAM output reaches the absorb mux in one cycle. Chain values stay in a node buffer between WOTS+ steps, so one step is a read, 24 rounds and a write.

Cycle budgets
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - plan
   * - WOTS+ public key, SHAKE-128f (35 chains of 15 steps, then T with 5 absorb blocks)
     - 660 x 24 / R cycles (7,920 at R = 2)
     - 525 F and 5 T blocks over R slots at 24 cycles a pass: about 6,400 cycles at R = 2, plus about 130 cycles before the first PRF result
   * - node read to written digest, no contention
     - 30 cycles
     - read 1, absorb 1, 24 rounds, digest capture 1: the write is in cycle 27 after the read
   * - masked permutation
     - 120 cycles
     - 24 rounds of 5 cycles
   * - PRF supply for WOTS+
     - 35 PRF per key
     - 35 x 120 = 4,200 cycles, overlapped with the chains

The testbench's workload run measures the WOTS+ figure at the ports: a KEYGEN_LAYER for SLH-DSA-SHAKE-128f computes eight WOTS+ public keys and their tree, and the run prints ``FIGURE wots_pk_cycles N`` (command cycles over eight) and ``FIGURE round_units R``, and fails itself when N exceeds 660 x 24 / R, so the bound also holds on the netlists.

Leaf schedule
~~~~~~~~~~~~~

A leaf that reaches the tree engine while it is still climbing waits in the engine's pending register. With one round unit and a pool of four chains this never happens, at any set:

- The PRF calls of leaf X start only once the T compression of leaf X-2 has ended. The pool serves its lowest ready entry and refills a freed entry at once, so leaves finish in pairs (2p, 2p+1) whose compressions run back to back.
- An even leaf is a left child, so its climb lasts one cycle, and the odd leaf lands one compression later (140, 260 and 428 cycles at n = 16, 24 and 32).
- The next even leaf needs len PRF calls and len x 15 F steps, at least 25,173 cycles after the odd leaf's climb, which takes at most 384.
- No port moves this schedule. The layer commands take no input and push only after the root, and reseeds after the first do not stall the masked core.

A pending leaf would also be even, and the engine reads its index only through bit 0. The pending register is therefore unused. The tree engine check (``make unit``, tests/unit/tree) binds a monitor into every tree engine and fails a run when a leaf lands during a climb. It runs the bench's tree runs and a KEYGEN_LAYER at every other set and prints the smallest margin per engine. A scratch copy whose PRF gate was held one leaf late fired it.

At two round units the even leaves' margin halves (12,849 cycles at 128f), and still no bench run loads the register (``make pending_guard`` runs every bench run on both copies with the monitor). At the 's' sets the register is used: in the check's KEYGEN_LAYER and SIGN_LAYER at SHAKE-128s on the two-unit copy, leaves 64, 128, 256 and 384 land during the long climbs before them and wait in the pending register, and both layers end with the model's root and signature. The derivative's check therefore counts leaves in a climb and pending loads and judges the results (``make r2_tree_check``). Mutants 13 and 105 still end the KEYGEN_LAYER with the right root (runs/mutants.rst, M11).

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``clk_core``
     - port ``clk_core``
     - 941 ps
     - everything but the register file
   * - ``clk_ctrl``
     - clock gate ``u_clocks/u_ctrl_clock``, divide by 2 of clk_core
     - 1,882 ps
     - register file and AXI4-Lite slave
   * - ``clk_scan``
     - port ``clk_core`` in shift mode
     - 10 ns
     - every scan flop

The control clock gate opens when the registered ``clk_ctrl_phase`` is high and the gate was closed in the cycle before. Neither register has a reset, so the control clock runs through every reset and never faster than half rate. The generated clock is declared on the gate's output with clk_core as master, both domains hang on one balanced tree, and the crossings between them are synchronous timed paths without synchronizers. Events from the core to the register file last two core cycles, so exactly one control clock edge takes each, given that ``clk_ctrl_phase`` keeps toggling in one phase while a command runs (interface.rst, Clocks).

Setup uncertainty is 28 ps and hold uncertainty 8 ps in every mode, with 5% OCV early and late on cells and nets. Port delays count from the mean clock arrival at the port registers. Each input is driven by a BUFx2_ASAP7_75t_R and each output carries 5 fF. ``clk_ctrl_phase`` has a budget of 470 ps on clk_core, half the period, since the chip's clock controller drives it from a register beside its divider.

The 1.125 GHz grade
-------------------

The second speed grade lays out release 1.2's RTL (rtl/ with eco/scan_capture.patch) again with ``clk_core`` at 888 ps, in the same die, macros, pins, pin order and outline. Its constraints are in constraints/1125 and its settings in flow/settings_1125.mk. No cycle count changes, so every operation runs 6% faster and every functional path loses 53 ps. Uncertainty, OCV, the port drivers and loads and the 10 ns shift clock are those of release 1.2. The grade's goals are setup of at least +10 ps at SS, hold of at least +8 ps at FF, at most 70 mW on the workload at TT, at most 14,800 um2 of cells and at most 28% SLVT.

Core paths
~~~~~~~~~~

A path between two clk_core registers may take the period less the 28 ps of setup uncertainty, and the capturing flop's setup comes off that.

.. list-table::
   :header-rows: 1

   * - path
     - at 941 ps
     - at 888 ps
     - how it fits
   * - register to register, and every crossing between clk_core and clk_ctrl
     - 913 ps
     - 860 ps
     - release 1.2's worst path (``u_sign.node_to_sign`` to ``u_sign.u_wots.checksum_q``) had +34.9 ps, so on the same netlist it would miss by 18.1 ps, and synthesis and repair at 888 ps must find 28.1 ps on it for the +10 ps goal
   * - ring loop, the last unit through the absorb mux into unit 0
     - 913 ps
     - 860 ps
     - the stage balance check measured 735.9 ps from launch clock to arrival in F3, which leaves 124.1 ps for setup and slack at 888 ps (177.1 ps at 941). The ring's datapath has not changed since
   * - node read, NB0 or NB1 read data through the absorb mux into unit 0
     - 673 ps
     - 620 ps
     - what remains after the macro's access, 218 ps in its view and 240 ps with the 10% late derate. P3 had +224.6 ps on this path, placed and on ideal clocks, which would be about +171.6 ps at 888 ps
   * - into a macro (address, enables, write data)
     - 863 ps
     - 810 ps
     - what remains after the macro's setup of 50 ps, before the tree clocks the macro early. At the 80 ps limit 730 ps are left (783 ps at 941)

The loop and the node read therefore still fit with margin, and the path to watch is release 1.2's worst, in the sign controller. Setup into the macros shrinks by the same 53 ps. In the trial of the SRAM clock gate in runs/r11_hold_buffers.rst the tree clocked NB0's macro 61.4 ps early with 43.9 ps of setup into it. At 888 ps that step would leave -9.1 ps, under the 20 ps that a step must keep, so we expect the tree to clock the macros less early and the paths into them to take more hold buffers.

Ports
~~~~~

Every port budget stays as it is in picoseconds, because the chip's side of each interface keeps its delays. What remains inside the block is the period less the budget and the 28 ps uncertainty, from the pin to the port register for an input and from the port register's clock to the pin for an output. Both count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - pins
     - budget
     - inside at 941 ps
     - inside at 888 ps
     - share of the period at 888 ps
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tvalid``
     - 380 ps in
     - 533 ps
     - 480 ps
     - 42.8%
   * - ``s_axis_tready``
     - 380 ps out
     - 533 ps
     - 480 ps
     - 42.8%
   * - ``ent_data``, ``ent_valid``
     - 510 ps in
     - 403 ps
     - 350 ps
     - 57.4%
   * - ``ent_ready``
     - 430 ps out
     - 483 ps
     - 430 ps
     - 48.4%
   * - ``m_axis_tready``
     - 420 ps in
     - 493 ps
     - 440 ps
     - 47.3%
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``, ``irq``
     - 470 ps out
     - 443 ps
     - 390 ps
     - 52.9%
   * - ``clk_ctrl_phase``
     - 470 ps in
     - 443 ps
     - 390 ps
     - 52.9%
   * - ``rst_core_n``, ``rst_ctrl_n``
     - 470 ps in
     - 443 ps
     - 390 ps
     - 52.9%
   * - ``s_axil_*`` (clk_ctrl)
     - 850 ps in and out
     - 1,004 ps
     - 898 ps
     - 47.9%

Every port is registered beside its pins, so the entropy inputs, the tightest at 350 ps, carry only the wire to their first flop. ``clk_ctrl_phase`` keeps its 470 ps, which was half the period at 941 ps and is now more than half. The wire from each reset pin to the first stage of its synchronizer is bounded at 888 ps without clock latency (constraints/1125/ports_func.sdc), and its hold check stays cut. The minimum reset of 8 core cycles becomes 7.10 ns.

Control clock
~~~~~~~~~~~~~

``clk_ctrl`` has a period of 1,776 ps. The gate passes one core pulse, so the control clock is high for half a core period, 444 ps. The crossings between the two domains are timed over one core period, as in the table of core paths. The AXI4-Lite paths keep their 850 ps budgets on clk_ctrl and have 898 ps inside the block. In the chip they take two core periods of 888 ps for setup. A phase one core cycle late would leave 888 - 850 - 28 = 10 ps for about 88 ps of clock-to-output and drive (63 ps at 941), so the phase rule holds as strictly as before.

Vt, clock tree and hold
~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at 888 ps maps onto the LVT and SLVT cells as before and picks SLVT where a path needs it, and the flow's repair after placement, after the tree and after routing may use SLVT too. The own SLVT check caps the share at 28% of the cells. Release 1.2 used 3.6%, and the grade's layout uses 7.4%.

The clock tree is built by release 1.2's scripts: one tree from the south edge with a skew bound of 25 ps, the SRAM gates hung on the register tree, and the early clock of each macro limited by the same rules (20 ps of setup kept into the macro, at most 80 ps early, no register leaf more than 5 ps later). One setting differs. NB1's clock gate is moved beside the macro's clock pin before the tree is built (``SRAM_GATES_AT_PIN``). Left beside its enable logic, it stood 36 um below the pin, and that wire alone clocked NB1 35 ps late. The other five gates stay where placement puts them, because beside their pins their clocks no longer climbed the tree.

Hold is repaired at each stage with release 1.2's margins: 5 ps after the tree in both modes, 25 ps more on the scan_in paths in shift mode, and 12 ps on global routes and again on the extracted routes. The grade adds a last pass of the route ECO at the fast corner alone. With both corners loaded, an input port's delay counts from the reference register's slow arrival at FF too, and the port paths read up to 5 ps better than sign-off reads them. A hold check does not depend on the period, so the hold buffers change only where the cells and the tree change. ``make hold_buffers`` counts them by class (runs/r13_grade.rst).

The two-unit derivative
-----------------------

The derivative is release 1.2's RTL (rtl/ with eco/scan_capture.patch) with ``ROUND_UNITS`` set to 2, laid out anew at 941 ps in an outline of its own. Make builds the copy in build/r2_rtl and changes nothing else, so every unit but the ring is the single-unit block's. Its constraints are constraints/r2, its settings flow/settings_r2.mk, and ``make r2_NAME`` runs stage NAME in build/r2. The clocks, uncertainties, port budgets, resets and scan are release 1.2's. Two hashes are in flight, so the WOTS+ bound halves to 660 x 24 / 2 = 7,920 cycles. The bench measured 6,554 cycles at R = 2 on the RTL.

Ring of two units
~~~~~~~~~~~~~~~~~

Unit 0 takes the input mux, which chooses the state from unit 1 (the loop), a fresh padded block, or the state from unit 1 XOR the next absorb block. Unit 1 is the last unit. Its round output feeds the loop and the digest and message-digest registers, which load only when a job ends. A job enters unit 0 when ``issue_next`` was high a cycle before, and ``issue_next`` now depends on ring flops alone (units 0 and 1 and the hold register).

.. list-table::
   :header-rows: 1

   * - stage
     - from
     - to
     - logic
   * - unit 0 stage
     - unit 0's state register
     - unit 1's state register
     - one round
   * - loop stage
     - unit 1's state register
     - unit 0's state register
     - one round, the loop wire and the input mux
   * - node read
     - NB0 or NB1 read data
     - unit 0's state register
     - the input mux (fresh select)
   * - digest capture
     - unit 1's state register
     - digest and message-digest registers
     - one round

The loop stage cannot take a register. It carries the input mux on top of a round, about 86 ps in the plan's estimate, so the 100 ps stage balance leaves the loop wire little room. In release 1.2 the loop of one unit onto itself measured 731 to 736 ps from launch clock to arrival (F1 to F3). The two stages must stay within 100 ps of each other at SS, measured on the final database by ``make check_stage_balance`` (scripts/stage_balance.tcl walks the ring from unit 0 and reports each stage and the spread).

Hold and stall reach both units. The hold register closes every unit's gates and those of the slot tags and the digest capture. Unit 0's gates open on ``start_valid`` or the registered continue bit, and unit 1's on a registered enable of its own (unit 0's valid and not hold, a cycle ahead). Each enable drives its unit's 26 gates, so the second unit adds one register and 26 loads. The fresh select is copied per quarter lane (100 copies of 16 bits) and the absorb select per half lane, and they reach unit 0's mux only. The own check of register loads holds every register in the ring, the arbiter and the address unit to 64 loads.

Budgets at 941 ps
~~~~~~~~~~~~~~~~~

Release 1.2's budgets hold (Core paths, first column): 913 ps from register to register and for the loop, 673 ps from the node buffers' read data to unit 0, and 863 ps into a macro. The only new path is the loop between two units. Its wire runs from unit 1's round output back to unit 0's mux, so unit 1 must stand beside unit 0, not beyond it.

Outline
~~~~~~~

The derivative's RTL was frozen at its first synthesis (84,391 cells, against release 1.2's 75,259 and the 91,543 of the first two-unit synthesis, P1, before the clock gating and the later RTL changes). The outline follows the single-unit block's rule:

- cells after synthesis, with each of the 18,109 flops grown to its scan twin: 14,231.3 um2;
- macros: 8,395.0 um2, as before;
- core area (14,231.3 + 8,395.0) / 0.46 = 49,187.6 um2, so a height of sqrt(49,187.6 / 2) = 156.83 um, rounded up to 581 rows as 156.87 um, and a width of 313.74 um (5,810 sites);
- the start utilization is then 22,626.3 / 49,216.4 = 45.97%;
- 2.16 um above and below give a die height of 161.19 um, and the die is twice as wide, 322.38 um, with 4.32 um (80 sites) at the west and east;
- the die is 322.38 x 161.19 um, 51,964.4 um2. The locked limits hold it as the goal ``die_area_um2`` at most 51,965.

The floorplan stage takes 581 rows (``CORE_ROWS``) and prints ``core 313.74 x 156.87 um, die 322.38 x 161.19 um, start 46.0%``. The die is 2.7% larger than the single-unit block's. The second unit adds 8,732 cells and 1,625 flops to the ring, but only 1,438 um2 of scan cells over release 1.2's netlist (12,793.5 um2), since most of a round is small XOR gates. Synthesis moves about 400 more cells across the flat netlist (132 in the arbiter, whose logic no longer sees ``issue_next`` depend on ``start_valid``, and 301 in the node buffer wrappers, with fewer in the masked core and the controllers). Only the ring and the register file's R field change in the RTL.

Floorplan
~~~~~~~~~

The macros stand as in release 1.2: the input buffers at the west corners with their pins facing the core, the output buffers at the east corners facing west, and the node buffers flush with the north edge facing each other across the ring region (NB0 mirrored, NB1 unmirrored). The west region holds the input buffers' logic, the masked core (south-west, beside the seed store and the entropy port), the seed store, the register file and the three controllers (north-west), as the plan draws them. The ring region holds the ring and its dispatch (the arbiter and the address unit), and the east region the output formatter. The free width is shared out by cell area as before, the controllers now counted west (``RING_UNITS``):

- free width 313.74 - 2 x 16.72 - 2 x 33.25 = 213.80 um;
- east 20.0 um (two channels), west 114.0 um and ring 79.8 um.

At one unit the controllers counted into the ring region, which kept the plan's order. At two, the ring alone fills its region, and counted that way the masked core spread 25% of its cells under NB0 and east of it (D1). Counted west, the ring spread 14% of its cells past NB1's centre line at the placement density of 0.62, and 6.7% at 0.70 in the placement trials (P-a to P-d), the density that the derivative uses (``PLACE_DENSITY``). Unit 0 and unit 1 sit side by side in the ring region, so the loop stays inside it, and the digest registers sit beside unit 1. The controllers and the address unit join the west region and the ring region. In every trial the placer put them across NB0's column, between the seeds and masked core that they read and the ring that they feed, so the floorplan check reports their shares without judging them (``REGION_FREE_UNITS``). It holds the masked core to the west region and the ring to its region, each with 90% of its cells.

Pins stand on release 1.2's sides and in its order, on the same layers. The floorplan reads release 1.2's LEF and moves each pin along its edge by the ratio of the edge lengths (1.0136 on every edge, since both dies are 2:1), to the nearest track of its layer. A pin that would not lie past the one before it on its edge moves on by a track, because pins on M5 and M7 stand as close as 4 nm.

Clock tree and SRAM clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built by release 1.2's scripts, with two changes that come from the released layouts' hold buffers. Release 1.2 took 2,358 hold buffers into the SRAMs and the grade 1,641, because the macros were clocked late against the registers that launch into them while the macros hold their inputs 50 ps past the edge.

- NB1's clock gate stands beside the macro's clock pin before the tree is built, as in the grade (``SRAM_GATES_AT_PIN``).
- Each SRAM's clock climbs the tree after a first setup repair (``SRAM_CLIMB_AFTER_REPAIR``), and a step that is no earlier may be followed by two more before the climb stops (``SRAM_CLIMB_LOOKAHEAD``). In the first derivative layout (D1) the climb ran before repair, and NB0 kept its place because the node address path from the sign controller had only 1.7 ps of setup into it, a path that repair then brought to +47 ps. That layout took 2,526 SRAM hold buffers.
- Hold is repaired with the kit's delay cells (HB1xp67 to HB4xp67, ``HOLD_DELAY_CELLS``) as well as buffers, since a delay cell gives several times a buffer's delay for its area.

Placement runs without the timing-driven mode (``GLOBAL_PLACE_TIMING``). Before the tree that mode buffered 8,308 nets at the derivative's size (D4). D4's 7,143 repair buffers took 2.5 mW on the workload (R14a) and the largest share of the layout's growth over the scan netlist. The repair after placement adds about 5,000 buffers where the paths need them.

Clock-path transition
~~~~~~~~~~~~~~~~~~~~~

The derivative's constraints cap the transition on every clock path at 80 ps in both modes (``set_max_transition -clock_path``). The tree builder is given 60 ps at the registers' clock pins (``CTS_MAX_SLEW``, of which it aims at four fifths, 48 ps). The clock gates' outputs, the gates' own buffers and the macros' clock pins (25 fF each) come above that, and on the grade's final layout 7 of 20,173 tree pins were over 80 ps at SS, the worst 114.2 ps at OUT0's clock pin, while 95 were over 60 ps. Sign-off holds the clock pins to 60 ps at TT. A cap of 80 ps at SS is 8.5% of the period and leaves 20 ps over the registers' limit for the gates, their buffers and the macros. The tree is built to meet it at SS: after the climb, every load over 56 ps on placement's wire estimate (``CLOCK_SLEW_TARGET``) is mended, by a repeater half way along its wire where it is more than 30 um from its driver and by a stronger driver otherwise. In D3 placement's estimate read the trunk's slowest pin at 58.1 ps where extraction read 80.5 ps, which sets the 24 ps between the target and the cap. ``make check_clock_slew`` then reads every pin of the tree at SS and FF in both modes on the final layout and fails where one is over.

Clock gating
------------

Release 1.0 gates only the ring, the masked core and the PRNG (33 gates). Every other register that holds its value keeps it through a feedback multiplexer and is clocked every cycle. In sign-off's power report of F3 (workload at TT) the flops take 21.3 mW and the clock tree 9.1 mW, and 7,371 such enable registers take 9.8 mW. Release 1.1 gates them, and the SRAM clocks, by these rules:

- A register bank is a group of flops that load under one condition. Every bank of 8 bits or more whose value holds for whole cycles gets a gate of its own (``slh_clock_gate``) in place of its feedback multiplexer. Narrower registers, and registers that load in most cycles, stay on the free clock.
- The gate's enable is exactly the select of the feedback multiplexer that it replaces: every load, every clear (a LOAD_KEY clears the seed shares, for example) and, for a bank with a synchronous reset, the reset (``load | clear | ~rst_n``). Every reset cycle then still loads the reset value, and the data input is the reset value, the cleared value or the new value.
- The enable is computed in the cycle before the edge that it passes, from flops of clk_core, exactly as the load condition was. No gate adds a cycle or moves one, so the WOTS+ count of 12,789 cycles stays as it is.
- The test enable of every bank's gate is the internal scan enable (``scan_enable_int`` of ``u_clocks``, the net that every scan flop's SE pin takes), from release 1.2 on. It is high through the wipe and while shifting, so every flop is then clocked in every cycle, and low in a capture cycle, so a bank then loads only when its own enable is high and a scan pattern can test the enable and the logic in front of it. Release 1.1 tied it to ``test_mode`` (``scan_mode``), which clocked every bank in capture as well (GR-3).
- The register file on clk_ctrl is not gated, nor is the clock and reset unit (``u_clocks``), whose wipe counter and scan flags must see every edge. The control clock's own gate (``u_clocks/u_ctrl_clock``) keeps ``scan_mode`` on its test enable, so clk_ctrl runs at the core rate in every scan cycle, capture included, and the register file captures with the rest of the chains.

Each SRAM wrapper puts a gate in front of its macro's clock pin. Its enable is the wrapper's access enable (a read or a write in this cycle), and its test enable is ``test_mode``, so in scan mode the macro is clocked as before while the wrapper blocks every access. These six gates stay on ``test_mode`` in release 1.2. The macros are neither scanned nor accessed in scan mode (chip enable and write enable are forced low and the read data to zero), so what the gate does in capture cannot be observed, and a gate held open keeps the macro's clock the same in shift and capture. A macro then gets a clock edge only at the end of a cycle with an access, and its read data stays as the last read left it until the next access. Every reader takes the read data in the cycle after the read, which is the only cycle in which it was defined before, so no reader changes. The SRAM views are typical only and charge their clock power per clock edge, so the saving is an estimate.

After synthesis the block has 181 gates. Three that the RTL gives verify's WOTS+ engine drive registers that nothing reads, and synthesis sweeps them with the registers.

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - what they clock
   * - ``u_ring``, ``u_masked``, ``u_clocks``
     - 28, 4, 1
     - as in release 1.0: the units, slot tags and result captures, the share, gadget and output registers and the PRNG, the control clock
   * - ``u_sign``, ``u_verify``, ``u_keygen``
     - 28, 15, 15
     - command fields, the node to sign or check, the WOTS+ and tree engines' run set-up, leaf counters, pool entries and nodes, the FORS index and treehash registers
   * - ``u_seeds``
     - 24
     - one 64-bit word of a seed value each
   * - ``u_addr``, ``u_arbiter``, ``u_command``
     - 20, 2, 3
     - the 17 block words and the job registers, the held masked result and the push slices, the engine position
   * - ``u_stream_in``, ``u_stream_out``, ``u_entropy``
     - 9, 25, 1
     - queue entries and marks, the output stage's 16-bit slices, the entropy seed word
   * - SRAM wrappers
     - 6
     - one macro each

The gates sit in the core tree like the existing ones, and the tree builder balances the gated branches against the free ones. A gate's enable is timed at the gate against the rising edge (clock gating setup). An SRAM's gate takes the place that the SRAM clock pin had in the tree: its clock input hangs on a branch above the nearest ungated leaf, found from the root through buffers alone, so no other gate lies between the root and a macro.

Power budget
------------

The budget is for the workload run at TT (103.7 us of KEYGEN_LAYER and the commands around it), in mW, from F3's figures by class (runs/f3_power.rst) and the share of cycles in which each gated part is clocked. The limits add 5.0 mW for each node buffer and 2.0 for each stream buffer, 18.0 in all, which the design does not move.

- SRAMs: F3 charged 3.0 mW to each macro at every edge. A node buffer is read or written in about one cycle in ten while the ring runs, and the stream buffers only while beats pass, so the six macros should take about 1 mW.
- Flops: the 7,371 gated flops took 9.8 of F3's 21.3 mW, nearly all of it clock pin power. Idle for most cycles, they should take under 2, so the flops take about 13.
- Clock tree: the free tree up to the gates runs as before, and the branches behind the new gates mostly stop, so about 6 to 7 of F3's 9.1.
- Logic and buffers: the feedback multiplexers switched only when their banks loaded, so logic stays near F3's 10.1, and the buffers and hold buffers near 1.
- Instances in all: about 31, and with the macros' fixed 18.0, about 49 against the goal of 70.

R11 measured 1.1 for the SRAMs, 12.8 for the flops, 6.0 for the clock tree, 10.0 for the logic, 0.9 for the gates and buffers, and 48.7 in all (runs/r11_signoff.rst).

Resets
------

Each reset port passes a two-stage synchronizer on clk_core, for assertion as well as release, so every internal reset starts and ends at a core clock edge and the logic behind it sees a synchronous reset. Every other flop with a reset resets synchronously, so every flop outside the synchronizers and the scan-security registers has a scan twin. Ready and valid outputs are ANDed with the registered reset of their domain. The register file holds AXI4-Lite writes off while the core domain is in reset, and a core reset during a command ends it with error CORE_RESET. What each reset clears and keeps, and the minimum length of 8 core cycles, are given in interface.rst. That length covers the two synchronizer stages, one cycle of synchronous reset in the logic and one full control clock period (two core cycles), with three cycles of margin.

Scan
----

Scan must not read out or plant secrets. When scan_mode rises, a wipe counter (non-scan) forces the scan enable of every scan flop high and the chain inputs low for 4,096 core cycles, longer than any chain, while scan_out is held low. Every scan flop, and so every secret and every piece of control state, then holds a fixed pattern that does not depend on what it held (alternating, since each scan flop inverts), and a non-scan flag records the wipe. Only then does scan_en control shifting and scan_out show the chains, and the scan enable of every flop stays scan_mode AND scan_en AND the flag, so scan_en does nothing in functional mode. The SRAM wrappers block access and force their outputs to zero while scan_mode is high, so a capture cycle cannot read a stored seed share. Leaving scan mode asserts both internal resets, which also clears the PRNG's seeded flag, so a planted PRNG state is never used without fresh entropy. In scan mode the reset synchronizers are bypassed from their ports. Every bank's clock gate opens through its test enable while the scan enable is high, which covers the whole wipe, so every secret is shifted out of its flops whatever the gates' own enables. In a capture cycle the banks' gates follow their enables, and the control clock gate, the SRAM gates and every ungated flop are clocked. The wipe counter and the scan flags are in ``u_clocks``, which has no gated bank, so the wipe cannot restart in the middle of a test (GR-4).

The chains are stitched in the layout, 16 of them, clock gate by clock gate with each gate's flops in the order of a Hilbert curve over the die, so that a link rarely joins two branches of the tree, and avoid the synchronizers' first stages and the scan-security registers.

Release 1.2 makes the change to the bank gates as an ECO on release 1.1.1's routed database (flow/capture.tcl). Each of the 174 bank gates' test pins leaves its ``scan_mode`` net and joins the scan enable net that has a scan flop nearest to it, at most 3.7 um away, and only the 98 nets whose pins changed are routed again. No cell is added, moved or removed. Three buffers of the ``scan_mode`` tree fed bank gates alone (``load_slew14715``, ``load_slew14717`` and ``rebuffer563``). They keep their places and their inputs, their output nets are removed, and they drive nothing. They switch only when ``scan_mode`` does, draw leakage only, and can serve a later metal change as spare buffers.

Size
----

The first full synthesis with two round units gave 91,543 cells, and with one unit 83,251, against the plan's 50,000 (runs/cells.rst has the split per unit). The masked core is about 29,000 cells, twice its estimate, because it carries two linear layers, 3,200 share flops with their slot multiplexers, the gadget registers and the block clear. We set ROUND_UNITS to 1, the value that brings the total nearest 50,000, and kept every unit at its full size. The WOTS+ bound becomes 660 x 24 = 15,840 cycles per key.

Floorplan
---------

The outline is a rectangle twice as wide, west to east, as it is tall. The core is sized for 46% utilization of the scan netlist's cell area and the macros. From the frozen netlist (5d0b947, 85,027 cells after synthesis):

- cells after synthesis, with each of the 16,476 flops grown to its scan twin: 13,604.4 um2;
- macros: 2 x 33.25 x 84.0 um (node buffers) and 4 x 16.72 x 42.0 um (stream buffers), 8,395.0 um2;
- core area (13,604.4 + 8,395.0) / 0.46 = 47,825 um2, so a height of sqrt(47,825 / 2) = 154.64 um, rounded up to whole rows (0.27 um) as 154.71 um, and a width of 309.42 um on the site grid;
- the core is then 309.42 x 154.71 um, 47,870 um2;
- a margin of 2.16 um above and below gives a die height of 159.03 um;
- the die is twice as wide as it is tall, 318.06 um, so the west and east margins are (318.06 - 309.42) / 2 = 4.32 um, 80 sites each;
- the die is then 318.06 x 159.03 um, 50,581 um2, within the outline goal of 50,600 um2.

The outline was fixed at the freeze, so the floorplan stage now takes the core as 573 rows (``CORE_ROWS``) and derives the width and the die from it, whatever netlist it reads. It prints the figures in its log with the start utilization of that netlist (``floorplan: ... core 309.42 x 154.71 um, die 318.06 x 159.03 um, start 44.2%`` for release 1.1, whose gated netlist has 12,749.5 um2 of scan cells). The netlist after the seed store's tkeep change gave 13,587.0 um2 of scan cells and the same 573 rows. Before the freeze the core was 307.80 x 153.90 um (run P3), and until F2 the die kept 2.16 um on every side (313.74 x 159.03 um, 1.97:1).

From west to east the core holds the input buffers, the masked core region, NB0, the ring region, NB1, the output formatter and the output buffers. The ring region holds the ring, its dispatch (the arbiter and the address unit) and the three controllers, which feed the ring and the address unit in every cycle of a job. The free width between the macros is shared out by the cell area of the units of each region, the east region taking at least two channels:

- free width: 309.42 - 2 x 16.72 - 2 x 33.25 = 209.48 um;
- east (output formatter): at least 2 x 10 um, so 20.0 um;
- west and ring: the other 189.48 um in proportion to their cell area, 103.0 um and 86.5 um for release 1.1's netlist.

The node buffers stand flush with the north edge and face each other across the ring region: NB0 mirrored (MY) with its pins east, NB1 unmirrored (R0) with its pins west. The input buffers stand at the west corners mirrored so that their pins face the core, the output buffers at the east corners unmirrored with their pins facing west. Soft blockages keep global placement out of the channels between each pair of stream buffers, which carry the stream pins into the core. Rows end a 2 um halo short of every macro.

The cells are not fenced. We tried fences on release 1.0's netlist (runs/r11_regions.rst): the plan's order with the ring fenced between the buffers left 19 to 34% of the die over routing capacity, because the ring, the arbiter and the address unit share 7,383 nets with the rest of the block, and a masked core guided into the centre left 4,900 nets to cross the line at NB0's east edge, where the router counts about 3,400 tracks. Release 1.0's widths counted only the ring, the arbiter and the address unit into the ring region. In F3 the placer then put the ring and the controllers west of NB0 and the masked core between the buffers. On the gated netlist the same widths gave the plan's order, but 78.5 ps of setup short on global routes (run X0 in runs/r11_regions.rst). With the controllers counted into the ring region (X4), the placer keeps the plan's order by itself, with 17.1 ps of setup to spare there. The floorplan check holds it: every unit of more than 3,000 cells keeps at least 90% of its cells in its region, with the borders on the node buffers' centre lines.

Pins: west (``s_axis_``, ``ent_``) and east (``m_axis_``, ``irq``) on M4 and M6, north (``s_axil_``) and south (clocks, resets, scan, clk_ctrl_phase) on M5 and M7, each group centred on the unit that it serves.

Power grid: M1 and M2 followpins, M5 and M6 straps, M8 and M9 top straps carrying the block's VDD and VSS pins on M9, and a grid over each SRAM's M4 supply pins. Signals route on M1 to M7.

Clock tree
----------

The clock enters at the south edge. The tree is built for the slow corner, with clock wires estimated on M5 and a skew bound of 25 ps, while the SRAM gates' clock inputs are off the net. Each SRAM gate then hangs on the register tree through a buffer of its own, fed from the branch above its nearest ungated leaf, so the macros are clocked with the registers around them (a direct hook onto a leaf net loaded it with 25 fF and made the entropy port's registers 110 ps late). A tap buffer in front of it then climbs the tree a branch at a time, clocking the macro earlier, because the macros hold their inputs 50 ps past the edge. A step stands while setup into the macro keeps 20 ps, the macro comes at most 80 ps earlier, and no register leaf comes more than 5 ps later. The control clock gate and the 180 other gates sit in the core tree and are balanced with the free branches. scan_en reaches the scan flops through a buffer tree. Hold into the chain heads from scan_in is repaired in shift mode in a stage of its own, because the functional constraints leave those paths untimed. After routing, the routes are extracted and only the ends that miss 12 ps of hold in either mode get buffers, in a stage of its own.
