Qujing-SLH integration notes
============================

Qujing-SLH reaches the chip as one flat ASAP7 hard macro, ``qujing_slh``, closed at 941 ps on ``clk_core`` at the slow corner (SS, 0.63 V, 100 C). It has one supply domain (VDD, VSS) and six SRAM macros inside. The chip integrates it from its abstract and the hand-off views:

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - ``abstract/qujing_slh.lef``
     - outline, pins, M9 supply straps and routing obstructions
   * - ``abstract/qujing_slh_func_SS.lib``, ``abstract/qujing_slh_func_FF.lib``
     - timing model in functional mode, for setup at SS and hold at FF
   * - ``abstract/qujing_slh_shift_SS.lib``, ``abstract/qujing_slh_shift_FF.lib``
     - timing model in scan shift mode
   * - ``build/handoff`` (from ``make handoff``)
     - GDS, routed netlist, SPEF at SS and FF, one SDC per mode with the clocks and port budgets, and the scan chain order

What the ports do is specified in interface.rst. Figures that depend on a layout run are kept in the table under Figures and are named by their run. A second grade at 888 ps (1.125 GHz) has its own views and differs as given under Speed grades.

``make abstract`` copies the LEF and the Liberty models from build/handoff to abstract/. Sign-off's rebuilt check holds abstract/ to the views that a run builds. ``make check_abstract`` reads them as an integrator would: size and ratio, pin sides and reach, layers above M7, arcs and port budgets in each model, and a placed top-level read in the layout tool and the timer. ``make check_abstract_bad`` shows it fail on a moved pin and a dropped arc.

Outline
-------

The die is 318.06 x 159.03 um (50,581 um2), exactly twice as wide as it is tall. The core is 309.42 x 154.71 um with its origin at (4.32, 2.16), so the margins are 4.32 um west and east and 2.16 um south and north. The LEF's SIZE is the die.

Pins
----

Every signal pin is a minimum-width shape on the die edge. West and east pins are on the horizontal layers M4 and M6, and north and south pins are on the vertical layers M5 and M7. Each group is centred on the logic that it serves. The counts and spans below are read from the final layout of release 1.1 (run R11); spans run along the edge from the die origin.

.. list-table::
   :header-rows: 1

   * - side
     - group
     - pins
     - layers
     - span (um)
   * - west
     - ``s_axis_``
     - 75
     - M4 44, M6 31
     - y 79.60 to 100.62
   * - west
     - ``ent_``
     - 66
     - M4 38, M6 28
     - y 46.19 to 49.74
   * - east
     - ``m_axis_``
     - 67
     - M4 46, M6 21
     - y 58.26 to 85.84
   * - east
     - ``irq``
     - 1
     - M4
     - y 112.81
   * - north
     - ``s_axil_``
     - 106
     - M5 60, M7 46
     - x 31.12 to 114.25
   * - south
     - ``clk_core``
     - 1
     - M7
     - x 178.83
   * - south
     - ``clk_ctrl_phase``
     - 1
     - M5
     - x 146.80
   * - south
     - ``rst_core_n``, ``rst_ctrl_n``
     - 2
     - M5, M7
     - x 178.96
   * - south
     - ``scan_mode``, ``scan_en``
     - 2
     - M5, M7
     - x 166.42 to 178.86
   * - south
     - ``scan_in``
     - 16
     - M5 12, M7 4
     - x 163.69 to 166.38
   * - south
     - ``scan_out``
     - 16
     - M5 9, M7 7
     - x 163.60 to 166.28
   * - over the die
     - ``VDD``, ``VSS``
     - 15 straps each
     - M9
     - full die height

That makes 353 signal pins and the two supply pins. A layout run may move pins along their edge but keeps their sides and layers, which the acceptance read of the abstract (``make check_abstract``) holds.

Layers over the block
---------------------

Signals inside the block are routed on M1 to M7, and F3 has no signal wire above M7. The supply grid uses M1, M2 and M5 to M9, with the block's pins on the M9 straps. The LEF obstructs M1 to M9 over the whole outline, so the chip must route no wire across the block on M1 to M9. On M9 the chip only connects to the block's VDD and VSS straps. The block draws nothing on the Pad layer.

Clocks
------

``clk_core`` is the only clock pin. It runs at 941 ps (1.0625 GHz) in functional operation and is the 10 ns shift clock in scan mode. It enters at the south edge centre and drives one balanced tree, built for the slow corner with a skew bound of 25 ps. The AXI4-Lite slave runs on ``clk_ctrl``, which a clock gate on that tree makes by passing every second core pulse. Port budgets count from the mean clock arrival at the block's port registers, so the chip should balance the registers facing the block to that insertion delay (see Figures).

The gate is steered by ``clk_ctrl_phase``, which the chip must drive from the divide-by-2 that clocks the AXI4-Lite master. The block registers the pin once, which gives the phase a lead of one core cycle:

- When ``clk_ctrl_phase`` is high in core cycle t, ``clk_ctrl`` rises at the start of cycle t+2.
- The pin must therefore be high in the core cycle that begins with a rising edge of the master's clock and low in the cycle after it. The level of the chip's divider register, taken on ``clk_core``, has that waveform.
- A phase one core cycle late puts ``clk_ctrl`` a core period away from the master's clock, which the hand-off SDC cannot show. The master then captures the block's AXI4-Lite outputs one core period after launch, which leaves about 63 ps for about 88 ps of clock-to-output and drive.
- A pin held high still gives a half-rate clock, in an arbitrary phase.
- While a command runs, from the COMMAND write until BUSY reads low, the pin must keep toggling in one phase. At other times it may be held low, which stops ``clk_ctrl``, and the AXI4-Lite port then does not answer.

The phase must keep toggling through every reset, because the register file resets on ``clk_ctrl`` edges and the minimum reset length counts one control clock period.

Resets
------

``rst_core_n`` and ``rst_ctrl_n`` are active low and each passes a two-stage synchronizer on ``clk_core``, for assertion as well as release. They may therefore change at any time, and the internal reset starts and ends two core cycles after the pin changes. Either reset may be asserted alone or with the other. What each one clears is given in interface.rst.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - during the reset
   * - ``rst_core_n``
     - 8 core cycles (7.53 ns)
     - ``s_axis_tready``, ``ent_ready`` and ``m_axis_tvalid`` low, AXI4-Lite writes held off
   * - ``rst_ctrl_n``
     - 8 core cycles (7.53 ns)
     - AXI4-Lite ready and valid outputs and ``irq`` low from the first control clock edge of the reset

``clk_core`` must run and ``clk_ctrl_phase`` must toggle for the whole reset, power-on included. interface.rst, Resets, gives the first edges at which each port takes a request after a reset. In scan mode the synchronizers are bypassed and both resets reach the logic straight from their pins.

Port budgets
------------

The block was closed with the budgets below, each counted from the mean clock arrival at the port registers with a minimum delay of 0. Input budgets are the time that the chip may take before the pin, and output budgets the time that it needs after the pin. Every input was driven by a ``BUFx2_ASAP7_75t_R`` and every output carried 5 fF. Setup uncertainty was 28 ps and hold uncertainty 8 ps, with 5% OCV early and late on cells and nets.

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - input budget
     - output budget
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - clk_core
     - 380 ps (40.4%)
     - 380 ps (40.4%)
   * - ``ent_data``, ``ent_valid``, ``ent_ready``
     - clk_core
     - 510 ps (54.2%)
     - 430 ps (45.7%)
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - clk_core
     - 420 ps (44.6%)
     - 470 ps (49.9%)
   * - ``irq``
     - clk_core
     -
     - 470 ps (49.9%)
   * - ``s_axil_*``
     - clk_ctrl
     - 850 ps (45.2%)
     - 850 ps (45.2%)
   * - ``clk_ctrl_phase``
     - clk_core
     - 470 ps (49.9%)
     -
   * - ``rst_core_n``, ``rst_ctrl_n``
     - clk_core
     - 470 ps (49.9%)
     -
   * - ``scan_in``, ``scan_en``, ``scan_out``, and every other port but ``scan_mode`` in shift mode
     - clk_scan (10 ns)
     - 2.0 ns (20%)
     - 2.0 ns (20%)

Percentages are of the clock period, 941 ps for clk_core and 1,882 ps for clk_ctrl. The wire from each reset pin to the first stage of its synchronizer is bounded at 941 ps without clock latency, and its hold check is cut. ``scan_in`` has no timed path in functional mode, because the scan enables are held off there. ``scan_mode`` is a static input, low in functional operation.

The hand-off SDCs count the port budgets from that mean clock arrival through a ``-reference_pin`` on an internal register's clock pin.

Scan
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, stitched in the layout clock gate by clock gate, each gate's flops in the order of a curve over the die. Their lengths are listed under Figures. Shift runs on ``clk_core`` with ``scan_mode`` high, at the 10 ns period that shift mode was closed at, and ``scan_en`` reaches the scan flops through a buffer tree. While ``scan_mode`` is high, the control clock gate is open, so ``clk_ctrl`` runs at the core rate. The SRAMs are neither read nor written and their outputs read as zero, so a capture cycle through an SRAM sees zero.

From release 1.2 the register banks' clock gates follow the scan enable, not ``scan_mode``, and this matters to the test program:

- Through the wipe and while ``scan_en`` is high, every bank's gate is open and every scan flop shifts in every cycle.
- In a capture cycle (``scan_en`` low) a bank behind a gate loads its D input only if the gate's functional enable is high, and otherwise keeps the value that was shifted in. Flops on no gate, the register file on ``clk_ctrl`` and the SRAM gates' macros are clocked in every capture cycle.
- The pattern generator must therefore model each gate as an enable of its bank, from the routed netlist. A stuck-at fault on a bank's enable, or in the logic in front of it, can then be caught. In release 1.1.1 and earlier every bank loaded in capture and such faults could not be seen.
- ``scan_en`` now reaches the bank gates' test pins through the same buffer tree as the scan flops' enables, and the shift models time it against the rising shift clock edge as before.

The capture test on the final netlist shows both behaviours (runs/r12_eco.rst).

We generate no scan patterns. The capture test runs without delays on random patterns, and 23 of the 174 bank gates had their enable low in all 48 of them, so those were seen holding but never loading. The netlist carries two traces of the ECO that a pattern generator will meet. Three buffers of the ``scan_mode`` tree drive nothing (SC-1 in doc/design_review.rst), and inside the units the input named ``test_mode`` carries the scan enable (SC-2).

Entering scan mode wipes the chains before anything can be shifted out or in:

- When ``scan_mode`` rises, a counter outside the chains shifts all chains for 4,096 core cycles (40.96 us at 10 ns). The chain heads take zero and ``scan_out`` is held low, whatever ``scan_en`` and ``scan_in`` do.
- A flag outside the chains sets with the last shifting edge of the wipe. From the next sample on, ``scan_out`` shows the chain tails, and ``scan_en`` controls shifting.
- Each scan flop has only an inverting output, so a wiped chain holds alternating ones and zeros, independent of what it held. For the same reason a chain of odd length returns its input inverted and a chain of even length returns it as it went in.
- ``scan_mode`` must stay high for the whole test. Dropping it clears the flag, and the next entry runs the wipe again.

Leaving scan mode resets the block. When ``scan_mode`` falls, the wipe counter and flag clear and ``scan_out`` goes low. The synchronizers were kept empty during scan, and stages outside the chains hold both internal resets six core cycles longer, so both stay asserted for at least eight core cycles, and longer if the reset pins are low. The register file, which takes a reset at its second control clock edge, is then reset before the core leaves its own. That clears the seed store, the PRNG's seeded flag, the controllers and the register file. Firmware must load the key again, and the masked core waits for seven entropy beats before it runs. The scan flush testbench checks this on the stitched netlist: after exit STATUS reads unseeded, with no key loaded and no command busy.

The chain order is a hand-off view, ``qujing_slh_scan_chains.txt``, written by ``make handoff`` from the layout's stitch. Its first line names the columns. Each chain then has a line with its number, its length and its head and tail flops, followed by its flops one per line from the head (the flop that ``scan_in[i]`` reaches first) to the tail (the flop that drives ``scan_out[i]``). Names are the final netlist's instance names, with the brackets escaped as in DEF. Each flop drives the chain from its inverting output, so a bit shifted in reaches a flop inverted once for every flop that it passed before.

Power
-----

VDD and VSS enter only on M9. Each net has 15 vertical straps, 1.6 um wide and 21.6 um apart, running the full die height with pin shapes at the north and south edges. Each VDD strap is centred 3.6 um east of a VSS strap, and the first VSS strap is centred 2.0 um east of the core's west edge. There is no power switch and no second domain.

The specification allows 3% static IR drop per rail, and in a hierarchy the drops of the levels add. The drop inside the block was computed at TT (0.70 V) on the power of the workload run, with ideal supplies on all M9 straps. The chip's grid may take the rest of the 3% down to the block's straps, and it must feed all 30 of them, because the block's figure assumes that. Both shares are given under Figures.

Power is measured on the testbench's workload run, a KEYGEN_LAYER for SLH-DSA-SHAKE-128f, at the signed-off period. The activity comes from a simulation without cell delays, so glitch power is not included.

Timing models
-------------

The functional models (``_func_``) time the block with ``scan_mode`` low. ``scan_mode``, ``scan_in``, ``scan_en`` and ``scan_out`` carry no timing arcs there. The shift models (``_shift_``) time it with ``scan_mode`` high on the 10 ns shift clock, and they are the only models that hold scan timing. SS models are at 0.63 V and 100 C, FF models at 0.77 V and 0 C. The models leave out the following, which the chip applies itself:

- No driving cell and no output load is built in. The block was closed with the drivers and loads given under Port budgets.
- No OCV derate is built in. The block was closed with 5% early and late on cells and nets.
- The SRAMs have typical-only timing views, which the block's timing took with 10% either way at SS and FF. Arcs that pass through an SRAM rest on those views and are estimates (``m_axis_tready`` into the output buffers' address pins is one).

In the models every arc refers to ``clk_core``, because ``clk_ctrl`` is made inside the block:

- The AXI4-Lite pins appear as single-cycle paths on ``clk_core``. In the chip they have two core periods, in the phase that ``clk_ctrl_phase`` sets. The chip's constraints must give the ``s_axil_*`` paths two core periods for setup and keep their hold check where a single-cycle path has it.
- The reset pins appear with setup and hold against ``clk_core``. The bound and the cut hold check into the synchronizers are not carried into the models, so these arcs are stricter than the constraints that the block was closed with.

Speed grades
------------

One RTL is delivered in two grades. Release 1.2 is closed at 941 ps (1.0625 GHz), and release 1.3 lays the same RTL out again at 888 ps (1.125 GHz). The sections above describe release 1.2. They hold for the 1.125 GHz grade with the differences below.

.. list-table::
   :header-rows: 1

   * - item
     - 1.0625 GHz (release 1.2)
     - 1.125 GHz (release 1.3)
   * - ``clk_core`` period
     - 941 ps
     - 888 ps
   * - ``clk_ctrl`` period and high time
     - 1,882 ps, 470.5 ps
     - 1,776 ps, 444 ps
   * - AXI4-Lite setup in the chip's constraints
     - two core periods, 1,882 ps
     - two core periods, 1,776 ps
   * - ``clk_ctrl_phase`` budget
     - 470 ps, half the period
     - 470 ps, 53% of the period
   * - the other port budgets as a share of the period
     - as under Port budgets
     - ``s_axis_`` 42.8%, ``ent_`` 57.4% in and 48.4% out, ``m_axis_`` 47.3% in and 52.9% out, ``irq`` and the resets 52.9%, ``s_axil_`` 47.9%
   * - wire from a reset pin to its first synchronizer stage
     - at most 941 ps
     - at most 888 ps
   * - minimum reset length, 8 core cycles
     - 7.53 ns
     - 7.10 ns
   * - left for the master's capture if the phase is one core cycle late
     - about 63 ps
     - about 10 ps
   * - LEF abstract
     - ``abstract/qujing_slh.lef``
     - ``abstract/qujing_slh_1125.lef``
   * - timing models
     - ``abstract/qujing_slh_{func,shift}_{SS,FF}.lib``
     - ``abstract/qujing_slh_1125_{func,shift}_{SS,FF}.lib``
   * - GDS, netlist, SPEF, SDC and scan chain order
     - ``build/handoff`` (``make handoff``)
     - ``build/1125/handoff`` (``make grade_handoff``)
   * - power, IR drop, slack, clock arrival and chain lengths
     - under Figures
     - under Figures

Everything else is the same in both grades:

- The die is 318.06 x 159.03 um, with the same core, core origin and six SRAM macros.
- Every signal pin keeps its side, layer, shape and place, and the pin order is the same, because the grade's pins are copied from ``abstract/qujing_slh.lef``.
- Signals route on M1 to M7, and the supply pins are on M9.
- The ports, their budgets in picoseconds, the drivers and loads that the block was closed with, and the clock phase rule do not change.
- Scan has 16 chains shifting at 10 ns, the same wipe of 4,096 core cycles and the same reset on scan exit.
- The function and every cycle count are the same, so interface.rst holds for both grades.

The chip must therefore take the LEF, the timing models and the SDC of the grade that it uses, and constrain the AXI4-Lite paths to two periods of that grade's core clock.

The grade's worst setup path, +20.8 ps at SS, runs from ``u_sign.node_to_sign`` to the WOTS+ checksum register. Its worst port path runs from ``m_axis_tready`` into OUT0's enable (+139.2 ps at TT), where the port's 420 ps budget, a macro clocked early and the macro's 50 ps hold meet, so that pin fails first if the chip takes more than its budget.

Two-unit derivative
-------------------

Release 1.4 is a third product of the same RTL: two round units in the ring (``ROUND_UNITS`` = 2), laid out anew at 941 ps (1.0625 GHz) in an outline of its own. It computes the same results with the same commands, but two hashes are in flight at once, so the WOTS+ public key of SLH-DSA-SHAKE-128f takes 6,554 cycles against 12,789 in the single-unit block, and the CONFIG register's round-unit field, bits [1:0], reads 2 (interface.rst). Firmware that reads the field can use both products without change.

.. list-table::
   :header-rows: 1

   * - item
     - single-unit block (releases 1.2 and 1.3)
     - two-unit derivative (release 1.4)
   * - die
     - 318.06 x 159.03 um, core origin (4.32, 2.16)
     - 322.38 x 161.19 um, core 313.74 x 156.87 um at origin (4.32, 2.16)
   * - pins
     - as under Pins
     - release 1.2's pins on the same sides, layers and in the same order, each moved along its edge by 322.38 / 318.06 = 161.19 / 159.03 (1.0136) to the nearest track
   * - WOTS+ 128f key
     - 12,789 cycles (bound 15,840)
     - 6,554 cycles (bound 7,920)
   * - LEF abstract
     - ``abstract/qujing_slh.lef``, ``abstract/qujing_slh_1125.lef``
     - ``abstract/qujing_slh_r2.lef``
   * - timing models
     - ``abstract/qujing_slh_{func,shift}_{SS,FF}.lib``, ``abstract/qujing_slh_1125_*.lib``
     - ``abstract/qujing_slh_r2_{func,shift}_{SS,FF}.lib``
   * - GDS, netlist, SPEF, SDC and scan chain order
     - ``build/handoff``, ``build/1125/handoff``
     - ``build/r2/handoff`` (``make r2_handoff``)
   * - clock-path transition in the hand-off SDC
     - none
     - 80 ps on every clock path, both modes
   * - scan chains
     - 16 of about 1,029 flops
     - 16 of 1,130 and 1,131 flops
   * - power, IR drop, slack and clock arrival
     - under Figures
     - under Figures

The ports, their budgets, the clocks, the resets and their minimum length, the scan and wipe behaviour, the supply pins on M9 and the routing layers are the single-unit block's.

Every product's cell is named ``qujing_slh``, as its netlist's top module is, so a chip takes exactly one product's LEF, timing models, netlist and SDC. Each timing model's library carries the product's name (``qujing_slh_func_SS``, ``qujing_slh_1125_func_SS``, ``qujing_slh_r2_func_SS``), and the derivative's LEF gives its own SIZE, so a flow that reads the wrong set shows it in the library names and in the outline. A chip that places the derivative in a slot planned for the single-unit block must widen the slot by 4.32 um and raise it by 2.16 um, and route to the moved pins.

Figures
-------

Every figure is from sign-off run R17, the integrated run of release 1.5, which rebuilt each product from the mended RTL in a clean checkout and signed it off (runs/release.rst, runs/r17_layouts.rst). A figure is marked as an estimate where it rests on the SRAMs' typical-only timing views or on their estimated power. DRC is clean in every product, and LVS is clean with the SRAMs as black boxes.

Hold at FF has 13.9 ps of margin at 1.0625 GHz, 11.4 ps at 1.125 GHz and 14.1 ps in the derivative. A chip's flat timing can read hold inside a block a few picoseconds worse than the block alone.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0625 GHz
     - 1.125 GHz
     - two-unit derivative
     - basis
   * - setup slack, functional, SS
     - +42.0 ps (``m_axis_tready`` to ``u_stream_out.u_out0.u_macro/addr_in[6]``)
     - +20.8 ps (``u_sign.node_to_sign[45]$_DFF_P_/QN`` to ``u_sign.u_wots.checksum_q[9]$_DFF_P_/D``)
     - +37.5 ps (``m_axis_tready`` to ``u_stream_out.u_out0.u_macro/addr_in[2]``)
     - measured
   * - setup slack, functional, TT and FF
     - +155.1 ps (``m_axis_tready`` to ``u_stream_out.u_out0.u_macro/addr_in[6]``) and +217.2 ps (``m_axis_tready`` to ``u_stream_out.u_out0.u_macro/addr_in[6]``)
     - +139.2 ps (``m_axis_tready`` to ``u_stream_out.u_out0.u_macro/ce_in``) and +193.8 ps (``rst_ctrl_n`` to ``u_clocks.u_ctrl_reset_sync.stage1_q$_SDFF_PP0_/D``)
     - +152.8 ps (``m_axis_tready`` to ``u_stream_out.u_out0.u_macro/addr_in[1]``) and +214.2 ps (``m_axis_tready`` to ``u_stream_out.u_out0.u_macro/addr_in[1]``)
     - measured
   * - hold slack, functional and shift
     - +30.1 ps at SS (``scan_in[2]`` to ``u_masked.u_prng.upper_q[272]$_DFF_P_/SI``), +13.9 ps at FF (``u_masked.slot1_q[3][12]$_DFF_P_/QN`` to ``u_masked.slot1_q[0][334]$_DFF_P_/SI``)
     - +23.6 ps at SS (``u_clocks.u_core_reset_sync.stage2_q$_DFF_P_/QN`` to ``u_arbiter.push_slice_q[6]$_DFF_P_/SI``), +11.4 ps at FF (``u_masked.out_data_q[136]$_DFF_P_/QN`` to ``u_nb0.u_macro/wd_in[136]``)
     - +30.0 ps at SS (``u_clocks.exit_hold_noscan_q[5]$_DFF_P_/QN`` to ``u_clocks.exit_hold_noscan_q[6]$_DFF_P_/D``), +14.1 ps at FF (``u_verify.u_wots.checksum_q[4]$_DFF_P_/QN`` to ``u_verify.u_wots.checksum_q[6]$_DFF_P_/SI``)
     - measured
   * - setup slack, shift, SS
     - +6.81 ns to registers (``scan_en`` to ``u_stream_out.u_queue.u_even_gate.u_icg/SE``), +5.66 ns to outputs
     - +6.41 ns to registers (``scan_en`` to ``u_sign.u_wots.gen_entry[0].u_entry_gate.u_icg/SE``), +5.58 ns to outputs
     - +6.75 ns to registers (``scan_en`` to ``u_masked.u_chi.cross0_q[320]$_DFF_P_/SE``), +5.58 ns to outputs
     - measured
   * - mean clock arrival at the port registers (clk_core)
     - 328 ps at SS, 243 ps at TT, 195 ps at FF
     - 296 ps at SS, 221 ps at TT, 179 ps at FF
     - 281 ps at SS, 209 ps at TT, 169 ps at FF
     - measured
   * - port register skew, SS
     - at most 16.2 ps on clk_core (limit 47.1 ps), 5.2 ps on clk_ctrl (limit 94.1 ps)
     - at most 10.2 ps on clk_core (limit 44.4 ps), 4.4 ps on clk_ctrl (limit 88.8 ps)
     - at most 9.3 ps on clk_core (limit 47.1 ps), 4.2 ps on clk_ctrl (limit 94.1 ps)
     - measured
   * - worst slew and capacitance, SS
     - 0.254 ns (limit 0.32 ns), 6.8 fF (limit 23.0 fF), no port without a buffer
     - 0.242 ns (limit 0.32 ns), 8.2 fF (limit 23.0 fF), no port without a buffer
     - 0.248 ns (limit 0.32 ns), 12.6 fF (limit 23.0 fF), no port without a buffer; clock paths at most 71.2 ps (cap 80 ps, own check)
     - measured
   * - scan chains
     - 16 of 1,029 flops, 16,464 flops
     - 16 of 1,029 flops, 16,464 flops
     - 9 of 1,131 flops and 7 of 1,130, 18,089 flops
     - measured
   * - static IR drop of the block, TT
     - VDD 1.19% (8.3 mV), VSS 1.33% (9.3 mV)
     - VDD 1.00% (7.0 mV), VSS 1.18% (8.3 mV)
     - VDD 1.74% (12.1 mV), VSS 1.64% (11.5 mV)
     - estimate
   * - IR drop left to the chip's grid
     - VDD 1.81% (12.7 mV), VSS 1.67% (11.7 mV)
     - VDD 2.00% (14.0 mV), VSS 1.82% (12.7 mV)
     - VDD 1.26% (8.9 mV), VSS 1.36% (9.5 mV)
     - estimate
   * - power on the workload run, TT
     - 48.6 mW
     - 50.3 mW
     - 68.4 mW
     - estimate
   * - of which SRAMs, with the fixed 18.0 mW of the limits
     - 19.1 mW
     - 19.1 mW
     - 19.3 mW
     - estimate
   * - of which cells
     - 29.5 mW (clock 5.9, sequential 12.9, combinational 10.7)
     - 31.2 mW (clock 6.2, sequential 13.9, combinational 11.2)
     - 49.0 mW (clock 8.2, sequential 19.1, combinational 21.8)
     - measured
   * - leakage, included above
     - 0.97 mW
     - 1.00 mW
     - 1.00 mW
     - measured
   * - length of the workload run
     - 103.7 us
     - 97.8 us
     - 56.7 us
     - measured
   * - energy of the workload run
     - 5,039 nJ
     - 4,926 nJ
     - 3,880 nJ
     - estimate

Flow figures beside sign-off's
------------------------------

Every figure in these notes is sign-off's. The layout flow writes its own final timing (``final/checks_SS.txt``, ``worst_SS.txt`` and ``endpoints_SS.txt`` in each product's build folder), and on the same database it reads setup up to 9 ps worse than sign-off:

.. list-table::
   :header-rows: 1

   * - worst setup at SS, func
     - 1.0625 GHz
     - 1.125 GHz
     - two-unit derivative
   * - flow's final report
     - +35.6 ps (``m_axis_tready`` to OUT0)
     - +11.9 ps (WOTS+ checksum)
     - +38.0 ps (``m_axis_tready`` to OUT0)
   * - sign-off (R17)
     - +42.0 ps (``m_axis_tready`` to OUT0)
     - +20.8 ps (WOTS+ checksum)
     - +37.5 ps (``m_axis_tready`` to OUT0)
   * - hold at FF, flow / sign-off
     - +14.3 / +13.9 ps
     - +12.0 / +11.4 ps
     - +13.9 / +14.1 ps

Two causes, traced in runs/r15_correlation.rst, explain the gap:

- The router's extraction gives about 8% more net capacitance than sign-off's on the same DEF. Register paths with long wires read 5 to 10 ps worse in the flow.
- In the grade, the flow's later stages read the constraints before their wires, so the register that the port budgets count from is picked on clock arrivals without wires. Port paths in its flow reports are off by that register's distance from the mean arrival. Release 1.2's product and the derivative read the constraints after the wires, and their port paths read within a few picoseconds of sign-off's, because the flow's timer and sign-off's can pick different registers near the mean.

An integrator should read the flow's setup figures as a rough floor under sign-off's (the derivative's read 0.5 ps better in R17), not as a forecast. Its hold figures at FF were within 0.6 ps of sign-off's in R17. The hand-off SDCs and timing models are written from each product's final database with the constraints read after the SPEF, so their reference register is picked on extracted wires. The models' arcs carry the router's extraction and are therefore a few picoseconds slow at most.

Repository
----------

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - rtl/
     - SystemVerilog, one module per file; ``slh_pkg.sv`` holds ROUND_UNITS
   * - eco/
     - release 1.2's RTL change, a patch that make applies to a copy of rtl/
   * - tb/
     - the self-checking top-level testbench and the macro and cell models it reads, and tb/pending, the list of open items
   * - model/
     - the bit-exact SLH-DSA model and the command-level engine model, which writes tests/cases/
   * - tests/
     - generated bench vectors (tests/cases), the planted faults (tests/cases/faults), the stall run's timing copies (tests/cases/stall_copies), unit benches (tests/unit), the scan flush and capture benches (tests/scan), survivor 22 as a patch (tests/mutants)
   * - constraints/
     - SDC by mode (``func.sdc``, ``shift.sdc``), each made of the hand-off files by clock (``clocks_MODE.sdc``) and interface (``ports_MODE.sdc``) and the block's own drivers, loads and derates (``block.sdc``)
   * - constraints/1125/
     - the 1.125 GHz grade's functional constraints: ``func.sdc``, ``clocks_func.sdc`` at 888 ps, and ``ports_func.sdc``, which sources constraints/ports_func.sdc and bounds the reset first stages at 888 ps
   * - constraints/r2/
     - the two-unit derivative's constraints, which add a transition limit on the clock paths
   * - abstract/
     - the committed LEF and the four Liberty models of each grade, written by ``make handoff`` and ``make grade_handoff``
   * - flow/
     - one Tcl script per layout stage, and the flow settings (``settings.mk``, ``settings_1125.mk`` for the 1.125 GHz grade, whose pins are copied from abstract/qujing_slh.lef, and ``settings_r2.mk`` for the derivative)
   * - scripts/
     - own checks of what sign-off does not measure
   * - signoff/
     - the sign-off configurations (release 1.1.1's, the ECO's, the 1.125 GHz grade's and the derivative's) and the locked limits of each product
   * - doc/
     - the plan (specification, floorplan, clocking, the 1.125 GHz grade's budgets), the interface, these notes and the design review
   * - runs/
     - the table of runs, a record of each run that decided something, and the release records
   * - tools/
     - everything that names the synthesis, layout, simulation and equivalence tools, with their versions
