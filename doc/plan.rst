Qujing-SLH plan
===============

Qujing-SLH is the SLH-DSA (FIPS 205) engine of the HSM chip, one flat ASAP7 hard macro (``qujing_slh``) closed at 1.0625 GHz at the slow corner (SS, 0.63 V, 100 C). Each command runs one stage of an operation, and the firmware steps through the layers. What is seen at the ports and registers is in interface.rst; this note covers the inside.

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

``clk_ctrl`` is the gated ``clk_core``, so the crossings between the two domains are timed as synchronous paths. A command leaves the register file as ``cmd_valid`` held for one ``clk_ctrl`` period (two core cycles) with ``cmd_opcode``, ``cmd_set``, and the LAYER, TREE and LEAF values; the core takes it on the rising edge of ``cmd_valid``. The core reports back with ``core_busy``, ``core_done`` and ``core_error`` (with ``core_error_code``), each event held for exactly two core cycles so that exactly one control clock edge sees it, and with the levels ``core_seeded``, ``core_verify_ok``, ``core_key_loaded``, ``core_in_reset`` and the engine's LAYER, TREE, LEAF and CYCLES values.
