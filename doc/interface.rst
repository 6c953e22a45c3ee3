Qujing-SLH interface
====================

Qujing-SLH runs one stage of an SLH-DSA operation (FIPS 205, SHAKE parameter sets) per command. The security processor writes a command over AXI4-Lite, the DMA engine feeds the input stream on the west edge, and results leave on the output stream on the east edge. An interrupt marks the end of every command.

Byte strings follow FIPS 205. On both streams byte ``i`` of a beat is ``tdata[8*i+7:8*i]``, so an n-byte value fills ``n/8`` beats, lowest address first. All six sets have n a multiple of 8, so every value starts on a beat boundary.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 941 ps; the shift clock in scan mode
   * - ``clk_ctrl_phase``
     - in
     - 1
     - clk_core
     - phase of the chip's divide-by-2, one core cycle ahead of the AXI4-Lite master's clock; high in core cycle t gives a control clock edge at the start of cycle t+2
   * - ``rst_core_n``
     - in
     - 1
     - clk_core
     - core reset, active low
   * - ``rst_ctrl_n``
     - in
     - 1
     - clk_core
     - control reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - clk_core
     - input stream data
   * - ``s_axis_tkeep``
     - in
     - 8
     - clk_core
     - valid bytes; all ones but on the last beat of a message, where the valid bytes are the low ones
   * - ``s_axis_tlast``
     - in
     - 1
     - clk_core
     - last beat of a segment
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk_core
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk_core
     - beat accepted when tvalid and tready are both high at a rising edge
   * - ``ent_data``
     - in
     - 64
     - clk_core
     - entropy from the DRBG
   * - ``ent_valid``
     - in
     - 1
     - clk_core
     - entropy beat valid
   * - ``ent_ready``
     - out
     - 1
     - clk_core
     - entropy beat accepted
   * - ``m_axis_tdata``
     - out
     - 64
     - clk_core
     - output stream data
   * - ``m_axis_tlast``
     - out
     - 1
     - clk_core
     - last beat of a command's output
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk_core
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk_core
     - beat taken
   * - ``irq``
     - out
     - 1
     - clk_core
     - level interrupt, high while an enabled bit of IRQ_STATUS is set
   * - ``s_axil_awaddr``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - 12, 1, 1
     - clk_ctrl
     - write address channel
   * - ``s_axil_wdata``, ``s_axil_wstrb``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - clk_ctrl
     - write data channel
   * - ``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - 2, 1, 1
     - clk_ctrl
     - write response channel
   * - ``s_axil_araddr``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - 12, 1, 1
     - clk_ctrl
     - read address channel
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - clk_ctrl
     - read data channel
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode; low in functional operation
   * - ``scan_en``
     - in
     - 1
     - clk_core
     - shift enable
   * - ``scan_in``
     - in
     - 16
     - clk_core
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk_core
     - chain outputs, low unless scan_mode is high and the wipe has finished

The AXI4-Lite port has no AWPROT or ARPROT; the interconnect leaves them open. Every input is sampled by a register next to its edge and every output comes from a register, except that ``s_axis_tready``, ``ent_ready``, ``m_axis_tvalid`` and the AXI4-Lite ready and valid outputs are also ANDed with a registered reset (see Resets).

Clocks
------

``clk_ctrl`` is ``clk_core`` divided by two inside the block by a clock gate. The gate opens in a core cycle when the registered ``clk_ctrl_phase`` is high and the gate was closed in the cycle before, so the control clock never runs faster than half the core clock, whatever the pin does, and it runs during every reset. The chip drives ``clk_ctrl_phase`` from the divider that clocks the AXI4-Lite master, so the control clock at the boundary has the master's phase. The phase input is registered once, so it must lead the master's rising edge by one core cycle: high in core cycle ``t`` gives a rising ``clk_ctrl`` edge at the start of cycle ``t+2``. While a command runs, from the COMMAND write until BUSY reads low, the pin must keep toggling in one phase. At other times it may be held low, which stops clk_ctrl, and the AXI4-Lite port then does not answer.

Register map
------------

Every register is 32 bits at a word address. Address bits [1:0] are ignored. Bits outside a register's fields read as zero and ignore writes, and COMMAND reads as zero. A write with any ``wstrb`` bit low writes nothing and answers OKAY. Reads of unused addresses return zero with OKAY, and writes to them are ignored with OKAY. RO registers ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x51534C48
     - constant "QSLH"
   * - 0x004
     - CONFIG
     - RO
     - see fields
     - [1:0] round units R, [15:8] version 1
   * - 0x010
     - COMMAND
     - WO
     - 0
     - [3:0] opcode, [6:4] parameter set, [31:7] ignored; a write starts a command
   * - 0x014
     - STATUS
     - RO
     - 0
     - [0] BUSY, [1] SEEDED (masked core reseeded since the last core reset), [2] VERIFY_OK, [3] KEY_LOADED, [4] CORE_RESET (core domain in reset), [11:8] ERROR code of the last command
   * - 0x018
     - IRQ_ENABLE
     - RW
     - 0
     - [0] DONE, [1] ERROR
   * - 0x01C
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] DONE (a command ended without error), [1] ERROR (a command ended or was refused with an error)
   * - 0x020
     - LAYER
     - RW
     - 0
     - [7:0] hypertree layer of the next layer command
   * - 0x024
     - TREE_LO
     - RW
     - 0
     - tree index bits [31:0]
   * - 0x028
     - TREE_HI
     - RW
     - 0
     - tree index bits [63:32]
   * - 0x02C
     - LEAF
     - RW
     - 0
     - [8:0] leaf index within the tree
   * - 0x030
     - CYCLES
     - RO
     - 0
     - core cycles from the start of the last command to its end; a refused command leaves it

LAYER, TREE and LEAF are written by firmware and also updated by the engine at the end of FORS and layer commands, as the command table gives. A read returns the value in the core domain, which a core reset sets to zero and a control reset keeps. A command uses the values at its start, and its end update replaces a write made while it runs.

Parameter sets
--------------

.. list-table::
   :header-rows: 1

   * - code
     - set
     - n
     - h
     - d
     - h'
     - a
     - k
     - len
     - m
   * - 0
     - SLH-DSA-SHAKE-128s
     - 16
     - 63
     - 7
     - 9
     - 12
     - 14
     - 35
     - 30
   * - 1
     - SLH-DSA-SHAKE-128f
     - 16
     - 66
     - 22
     - 3
     - 6
     - 33
     - 35
     - 34
   * - 2
     - SLH-DSA-SHAKE-192s
     - 24
     - 63
     - 7
     - 9
     - 14
     - 17
     - 51
     - 39
   * - 3
     - SLH-DSA-SHAKE-192f
     - 24
     - 66
     - 22
     - 3
     - 8
     - 33
     - 51
     - 42
   * - 4
     - SLH-DSA-SHAKE-256s
     - 32
     - 64
     - 8
     - 8
     - 14
     - 22
     - 67
     - 47
   * - 5
     - SLH-DSA-SHAKE-256f
     - 32
     - 68
     - 17
     - 4
     - 9
     - 35
     - 67
     - 49

Codes 6 and 7 are refused with error BAD_SET.

Commands
--------

A command names its parameter set. Segments of the input stream end with ``tlast``. The output of a command is one packet that ends with ``m_axis_tlast``.

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - input stream
     - output stream
     - state after the command
   * - 1
     - LOAD_KEY
     - one segment: SK.seed share 0, SK.seed share 1, SK.prf share 0, SK.prf share 1, PK.seed, PK.root (n bytes each)
     - none
     - seed store loaded, KEY_LOADED set
   * - 2
     - LOAD_PUBLIC
     - one segment: PK.seed, PK.root
     - none
     - PK.seed and PK.root loaded; the secret seeds are cleared and KEY_LOADED drops
   * - 3
     - KEYGEN_LAYER
     - none
     - the root of XMSS tree (LAYER, TREE) (n bytes)
     - if LAYER = d-1, PK.root takes the root, with zero bytes above n
   * - 4
     - SIGN_FORS
     - three segments: opt_rand (n bytes), M, M again
     - R, then SIG_FORS (k(1+a)n bytes)
     - LAYER = 0, TREE = idx_tree, LEAF = idx_leaf, the FORS public key kept as the node to sign
   * - 5
     - SIGN_LAYER
     - none
     - SIG_WOTS (len n bytes), then AUTH (h' n bytes)
     - the tree root kept as the node to sign; LEAF = TREE mod 2^h', TREE = TREE >> h', LAYER + 1
   * - 6
     - VERIFY_FORS
     - three segments: R (n bytes), M, SIG_FORS
     - none
     - LAYER, TREE and LEAF as SIGN_FORS, the FORS public key kept as the node to check
   * - 7
     - VERIFY_LAYER
     - one segment: SIG_WOTS, then AUTH
     - at LAYER = d-1 only: one status beat
     - the tree root kept as the node to check, LEAF, TREE and LAYER as SIGN_LAYER; at LAYER = d-1 VERIFY_OK is set when the root equals PK.root

SK.seed and SK.prf are loaded as two shares whose XOR is the value. VERIFY_OK changes only at the end of the VERIFY_LAYER at LAYER = d-1, and a core reset clears it. LOAD_PUBLIC keeps the node to check. Layer commands use LAYER and LEAF as written, also from d and from 2^h'. A SIGN_LAYER needs LEAF below 2^h'.

M is the message as FIPS 205 hashes it (M' of the pure or pre-hash form, which firmware builds). It may be empty; an empty M is one beat with ``tkeep`` zero and ``tlast``. Both copies of M in SIGN_FORS must be the same; the engine does not compare them.

The status beat of the last VERIFY_LAYER is ``tdata = 0x56455249_4659_0001`` when the signature is valid and ``0x56455249_4659_0000`` when it is not, with ``tlast``.

The node to sign or to check, and the FORS indices, are kept in the core between commands and are lost at a core reset. A SIGN_LAYER or VERIFY_LAYER after a core reset runs on a zero node.

Sign, for one signature: LOAD_KEY once, SIGN_FORS, then SIGN_LAYER d times. Verify: LOAD_PUBLIC (or LOAD_KEY), VERIFY_FORS, then VERIFY_LAYER d times. Keygen: LOAD_KEY with PK.root zero, LAYER = d-1, TREE = 0, KEYGEN_LAYER.

Command outcomes
----------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - COMMAND written while BUSY
     - refused: the running command goes on, ERROR = BUSY (1), IRQ_STATUS.ERROR set
   * - unknown opcode
     - refused, ERROR = BAD_OPCODE (2)
   * - parameter set 6 or 7
     - refused, ERROR = BAD_SET (3)
   * - a secret-key command (KEYGEN_LAYER, SIGN_FORS, SIGN_LAYER) without KEY_LOADED
     - refused, ERROR = NO_KEY (4)
   * - core reset while BUSY
     - the command ends with ERROR = CORE_RESET (5) and IRQ_STATUS.ERROR; with the control reset asserted as well, the register file is cleared and the cut is not reported
   * - core reset while idle
     - no interrupt; STATUS.CORE_RESET is high while the reset lasts
   * - command ends
     - ERROR = 0, BUSY drops, IRQ_STATUS.DONE set; the output packet may still be leaving the output buffers
   * - input segment shorter or longer than the command expects
     - the engine takes exactly the bytes it needs, up to the segment's ``tlast``; a short segment ends the command with ERROR = FORMAT (6) once its ``tlast`` has arrived and the hashes already started have finished, and the command's later segments stay in the stream for the next command; a long one has its extra beats dropped up to ``tlast``
   * - entropy never arrives
     - commands that need the masked core wait, BUSY stays high; a core reset ends the wait
   * - AXI4-Lite write and read to one register in one cycle
     - the order is free on the bus; the register file takes the read first, so the read returns the value from before the write
   * - AXI4-Lite write while the core domain is in reset
     - AWREADY and WREADY drop at the first control clock edge that sees the core reset and stay low until it has ended; a write taken at that edge starts a command that ends with CORE_RESET
   * - output back-pressure
     - the engine stalls when both output buffers are full; no data is lost
   * - input stream pauses
     - the engine waits; a pause inside an H_msg block holds the ring

A LOAD_KEY or LOAD_PUBLIC clears every seed and KEY_LOADED as it starts. One that ends with FORMAT leaves KEY_LOADED low, every seed word that a beat of the short segment reached holds that beat's ``tdata``, and every other seed word is zero, so firmware must load again. A word of SK.seed or SK.prf is never written to PK.seed or PK.root. A load fills n bytes of each seed, so a key loaded at one set and used by a command at a set with a larger n has zero bytes above the loaded ones.

When a command has several faults, the error is BUSY, then BAD_OPCODE, then BAD_SET, then NO_KEY. A refused command takes no input beat and gives no output. A command that ends with FORMAT changes no LAYER, TREE, LEAF or node state.

A command is taken when the write response is sent. BUSY reads high from the first read that follows the write response.

Resets
------

Both reset ports are synchronous to clk_core and pass through a two-stage synchronizer in both directions, so an internal reset starts and ends at a core clock edge, two core cycles after the port changes. Every flop behind a reset is reset synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - ports during the reset
     - minimum length
   * - ``rst_core_n``
     - controllers, ring and masked core valid bits, PRNG seeded flag, stream units, entropy port, node to sign and node to check, FORS indices, the seed store, VERIFY_OK, LAYER, TREE and LEAF
     - node and stream buffer contents (never read before written), the control clock
     - ``s_axis_tready``, ``ent_ready`` and ``m_axis_tvalid`` low; AXI4-Lite writes held off, reads answered
     - 8 core cycles
   * - ``rst_ctrl_n``
     - register file with ERROR, IRQ_ENABLE and IRQ_STATUS, AXI4-Lite channel state
     - VERIFY_OK, LAYER, TREE and LEAF; a running command, which completes; its DONE is lost
     - AXI4-Lite ready and valid outputs and ``irq`` low from the first control clock edge of the reset
     - 8 core cycles
   * - both
     - all the above
     -
     - as both
     - 8 core cycles

The minimum length covers the two synchronizer stages, one reset cycle of the logic behind them, and one control clock period, which leaves margin at 8. With the reset port high in core cycle k, the logic runs from core edge k+3, and the stream and entropy ports take their first beat at edge k+4. The AXI4-Lite port takes its first request at the third control clock edge from edge k+3, after either reset and in either phase, because the register file takes its resets at a control clock edge.

Scan
----

When ``scan_mode`` rises, the block first shifts a constant into every chain for 4,096 core cycles with ``scan_out`` held low, whatever ``scan_en`` does, so every scan flop, secrets included, is overwritten with a fixed value that does not depend on its contents (the scan flops have only an inverting output, so the chains hold alternating ones and zeros). A non-scan flag then records the wipe, ``scan_out`` shows the chains, and ``scan_en`` controls shifting. The scan enable of every scan flop is ``scan_mode`` AND ``scan_en`` AND the flag, so ``scan_en`` has no effect in functional mode. The SRAMs are not read or written while ``scan_mode`` is high, and their outputs read as zero. When ``scan_mode`` falls, both internal resets are asserted for at least eight core cycles, the minimum reset length, and the PRNG's seeded flag is cleared. ``clk_ctrl_phase`` must toggle through that reset, as through any other, so that the register file sees it at a control clock edge.
