Hold buffers by class (release 1.1)
===================================

F3's final layout holds 6,445 hold buffers. We counted them by the endpoint that each chain of buffers finally drives (``make hold_buffers``, scripts/hold_buffers.tcl), fixed the three largest classes where they arise, and carried the result to a routed and extracted layout. On release 1.0's netlist the flow of these fixes ended with 1,966 (H8) and, with more margin at the route stage, 2,603 (H10). Release 1.1 keeps the stitch, the SRAM clock climb and the margins by stage, but replaces H10's raised route margins by a hold ECO on the extracted routes, and its gated netlist puts a clock gate in front of every SRAM; its figures are in the last section.

Where F3's buffers went
-----------------------

``make hold_buffers`` reads the database of each stage and follows every buffer named ``hold*`` to the pins that its chain drives, through a few levels of logic where the chain ends at a gate. A scan link is split by whether the two flops share a leaf net of the tree, share only a clock gate (the ungated tree counts as one gate), or sit behind different gates. On F3's databases:

.. list-table::
   :header-rows: 1

   * - class
     - clock tree
     - shift repair
     - route
   * - scan link, same leaf
     - 0
     - 162
     - 162
   * - scan link, other leaf, same gate
     - 314
     - 1,747
     - 1,887
   * - scan link, other gate
     - 783
     - 1,096
     - 1,838
   * - scan_in
     - 0
     - 10
     - 10
   * - SRAM inputs
     - 1,635
     - 1,661
     - 1,936
   * - functional D pins
     - 342
     - 480
     - 586
   * - more than one class
     - 1
     - 4
     - 26
   * - total
     - 3,075
     - 5,160
     - 6,445

Place holds none. The first 351 buffers of the tree stage come from its setup repair, the other 2,724 from its hold repair. No buffer serves a clock gate enable or an output port. Given a missing stage database, the count stops with an error and make exits 2 (``make hold_buffers_bad`` keeps that case).

Causes
------

Scan links. The chains were stitched in west-east bands of 5.4 um, so a chain passed from one leaf of the tree to the next many times in a band, and between flops of different gates wherever their regions met. Of the 16,447 links on F3's tree, 7,055 joined different leaves and 2,986 different gates. Before any repair, at FF in func, no link on one leaf was under +7.3 ps, while 2,720 links between leaves were under +15 ps. The timer removes only the common part of two clock paths from the OCV derates, so a link between leaves that part high in the tree pays for the rest.

SRAM inputs. The macros' views give a hold time of 50 ps on every input, and the paths into the write data are short (a register, an inverter and a mux). Each SRAM was clocked with the registers around it. On F3's tree 571 of the 768 write data pins were under +15 ps before repair, the worst at -21 ps on NB0.

Margins. The tree stage repaired func hold to 5 ps, the shift repair took every shift path to 15 ps (the chain links included, whose checks are the same in both modes), and the route stage repaired to 3 ps and padded every end that met that narrowly. In F3 one end missed the route stage's margin, and the stage inserted 1,318 buffers.

Fixes
-----

- flow/scan_stitch.tcl chains the flops gate by gate, each gate's flops in the order of a Hilbert curve with one cell row a step. On F3's tree that order leaves 3,716 links between leaves and 33 between gates (a gate change per group). The links grow from about 37 to 43 mm (Manhattan, on F3's placement), against 1,330 mm of wire in the layout.
- flow/cts.tcl clocks the SRAMs earlier. A tap buffer in front of each macro's clock buffer climbs the register tree a branch at a time and stands beside the driver of the branch that it taps, so the wire to the macro does not load the tree. A step stands if it clocks the macro earlier, setup into the macro stays above 20 ps (``SRAM_SETUP_KEEP``), the clock comes at most 80 ps earlier (``SRAM_MAX_ADVANCE``, both at SS), no register leaf comes more than 5 ps later (``SRAM_LEAF_SLIP``) and the design's worst setup slack falls by no more than that. In H8 the macros are clocked 0 to 66 ps earlier at SS. Reads from the SRAMs gain the same time.
- The shift repair (flow/eco.tcl) aims at the tree stage's 5 ps and gives scan_in its extra 25 ps alone, 30 ps in all as in F3. The route stage repairs setup first and hold last, to 12 ps without padding (``-hold_missed_only``).

Runs
----

All runs start from F3's synthesis and placement flow at aeccc45 with the changes named. Hold buffers are counted in the final database, setup is the worst at SS and hold the worst at FF, both from the final stage's extracted timing (``build/final/checks_*.txt``, and the same run with shift.sdc for shift). Cell area is the placer's movable area after the route stage, which equals sign-off's cell_area_um2 in F3.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tree / shift repair / route
     - links same leaf, same gate, other gate
     - SRAM
     - functional
     - scan_in
     - setup SS (ps)
     - hold FF func, shift (ps)
     - cell area (um2)
   * - F3
     - aeccc45
     - 3,075 / 2,085 / 1,311
     - 162, 1,887, 1,838
     - 1,936
     - 586
     - 10
     - +27.1 (sign-off +37.7)
     - +9.7, not run (sign-off +9.5 in both)
     - 15,115
   * - H1
     - Hilbert stitch by gate
     - 2,745 / 1,597 / not run
     - 136, 1,497, 2 (after the shift repair)
     - 2,191
     - 503
     - 12
     - not run
     - not run
     - not run
   * - H2
     - H1, early SRAM clocks at 40 and 60 ps, no setup floor
     - 1,972 / 1,629 / 586
     - 167, 1,567, 7
     - 1,539
     - 887
     - 14
     - +26.0
     - +8.4, +8.4
     - 14,957
   * - H3
     - H2, stage margins (route hold last at 12 ps, no padding)
     - 1,972 / 84 / 626
     - not counted
     - not counted
     - not counted
     - not counted
     - +43.4
     - +4.3 (NB1 write data), not run
     - 14,844
   * - H4
     - H3, SRAM clocks at 20 and 80 ps with the setup floor
     - 1,646 / 79 / 551
     - 3, 692, 2
     - 1,007
     - 542
     - 22
     - +22.1
     - +9.8, +9.8
     - 14,805
   * - H5
     - H4 with ``SRAM_SETUP_KEEP`` at 5 ps
     - 1,645 / 75 / 577
     - not counted
     - not counted
     - not counted
     - not counted
     - -23.1
     - +9.2, not run
     - 14,784
   * - H6
     - H4 with a tree stage margin of 12 ps (scan_in extra 18)
     - 2,152 / 68 / 227
     - 52, 773, 2
     - 1,024
     - 577
     - 17
     - +26.3
     - +10.0, not run
     - 14,830
   * - H7
     - H4 with a tree stage margin of 0 (scan_in extra 30)
     - 1,746 / 35 / 674
     - 19, 706, 2
     - 1,056
     - 632
     - 25
     - +11.5
     - +10.2, not run
     - 14,772
   * - H8
     - H4 with the tap buffer and the leaf guard at 5 ps
     - 1,307 / 30 / 629
     - 26, 672, 2
     - 726
     - 525
     - 15
     - +10.2
     - +8.5, +8.5
     - 14,819
   * - H10
     - H8 with route margins of 15 ps for setup and 14 ps for hold
     - 1,307 / 30 / 1,266
     - 78, 1,222, 2
     - 734
     - 549
     - 15
     - +44.1
     - +8.7, +8.7
     - 14,862

Stage counts are the buffers new in each stage's database (``make hold_buffers``); for H3 and H5 they are what the stages' logs report inserted. H10 is the committed flow, H8 with the route stage's margins raised after H8's sign-off figures. Its utilization after routing is 48.9% by the placer (F3 49.5%).

H3 showed why the SRAM class must be fixed before routing. The route stage met 12 ps on global routes, but extraction took 9.6 ps from a path into NB1's write data (+13.9 ps on global routes, +4.3 ps extracted), whose wires the global routes overestimate. In H4 NB1 is clocked 45 ps earlier and that class has no near miss. In H5 the floor on the design's setup slack was 5 ps, and ``u_in0``'s clock went two branches further (72.8 instead of 48.5 ps earlier). After extraction setup fell by 45 ps to -23.1 ps, on a path from m_axis_tready whose input delay counts from a register clocked at 355.8 ps at SS, against 303.0 ps at the capturing register, although placement estimates had shown at least +5 ps. A tree stage margin of 12 ps (H6) adds 179 buffers for 0.2 ps of hold, and one of 0 (H7) saves none and loses 10.6 ps of setup, so the tree stage keeps 5 ps.

H4 failed sign-off's clock check (below). Each SRAM's buffer, hung straight on a higher branch, put its wire on that branch and made the registers below it later, which the setup floor does not see. H8 gives each SRAM a tap buffer beside the branch's driver and holds every register leaf within 5 ps of its arrival before the climb. The climb then stops earlier (NB0 38.1 ps, NB1 20.4 ps, ``u_out0`` 0), but the tree is left as it was built.

What remains in H8: 726 buffers into the node buffers' write data, mostly from the masked core's result register through an inverter, which the addresses' setup slack and the leaf guard keep from an earlier clock. About 300 of the 525 functional buffers sit on the stream input ports, whose minimum input delay of 0 counts from the mean clock arrival while the port registers are clocked up to 25 ps later at FF with OCV. The links between leaves of one gate take about 700.

Checks
------

The stitch is the same in H4 and H8 (the stitched netlists are byte-identical), and on it:

::

  scan flush: every chain returns its pattern after exactly its length, 1029 cycles
  scan flush: pass

The stitched netlist is equal to the RTL (``make equiv_stitch``, EQUIVALENT, exit 0). Sign-off's slack, clock and electrical checks ran on H4's final DEF and GDS (``signoff run ... --only slack,clocks,electrical``):

::

  PASS  electrical   13 of 13 items passed, 700 s
  PASS  slack        36 of 36 items passed, 703 s
  FAIL  clocks       12 of 13 items passed, 2083 s
        fail port_skew/func/SS/clk_core: 0.056378 ns (at most 0.04705), u_stream_out.u_queue.beats_q[0]$_DFF_P_/CLK
        at 0.3374, mean 0.281; 420 of 568 port registers over

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - F3
     - H4
   * - setup, func, SS
     - +37.7 ps
     - +27.4 ps (m_axis_tready into ``u_stream_out.u_out0.u_macro``)
   * - hold, func and shift, FF
     - +9.5 ps
     - +9.3 ps (scan link from ``u_addr.prf_adrs_q[108]`` into ``u_seeds.sk_seed_share0[255]``)
   * - hold, func and shift, SS
     - +25.6 ps
     - +23.6 ps
   * - port skew, clk_core, SS
     - 8.2 ps
     - 56.4 ps (limit 47.05)
   * - hold buffers
     - 6,445
     - 2,268
   * - cell area
     - 15,115 um2
     - 14,805 um2 (placer)

On H8 sign-off's slack check passes (36 of 36 items), but two figures fall below the release 1.1 goals:

::

  setup/func/SS  0.0113 ns, m_axis_tready to u_stream_out.u_out0.u_macro
  hold/func/FF   0.0074 ns, u_addr.take1_q[60] to u_addr.take1_q[48] (SI), the same in shift

Setup at SS is +11.3 ps against a goal of +20 ps, and hold at FF +7.4 ps against +8 ps. ``u_out0`` was not clocked earlier in H8, so the setup loss into it comes from where the tree and the port reference placed its clock, not from the climb. H4's +27.4 ps on the same path shows how far that moves between runs. Sign-off read hold 1.0 ps lower than the flow's final stage here (+8.5 ps), so the route stage's 12 ps leaves too little. Sign-off's clock check passes on H8 (13 of 13 items, 2546 s), so the tap buffers leave the tree as it was built:

::

  port_skew/func/SS/clk_core 0.012475 ns (at most 0.04705), u_stream_out.u_queue.read_addr_q[1]$_DFF_P_/CLK
  at 0.2885, mean 0.2761; 0 of 568 port registers over
  slew/func/TT 24.641 ps (at most 60)

F3 had 8.2 ps of port skew and H4 56.4 ps.

H10 raises the route stage's margins to 15 ps for setup and 14 ps for hold. The extracted setup at SS rises from +10.2 to +44.1 ps, and hold at FF from +8.5 to +8.7 ps, for 637 more buffers, nearly all on links between leaves. Its worst hold is still an SRAM input, the write data of ``u_out0``, whose clock did not move and which loses 5 ps between global routes and extraction. Sign-off's slack check passes on H10 (36 of 36 items) and meets both goals, hold by 0.4 ps:

::

  setup/func/SS  0.052229 ns, m_axis_tready to u_stream_out.u_queue.pairs_q[7]/D
  hold/func/FF   0.008375 ns, u_addr.take1_q[60] to u_addr.take1_q[48] (SI), the same in shift
  hold/func/SS   0.023167 ns

A trial (H9) measured the SRAMs' advance from the registers on the nearest leaf rather than from the first hook. It went one branch further on the input buffers, and the final stage read +7.5 ps of hold at FF and +19.0 ps of setup, so it was not kept.

SRAM clock gate
---------------

The gate that the RTL will put in each SRAM wrapper (``u_gate``, an ``slh_clock_gate`` with ``test_enable`` on ``test_mode``, whose GCLK drives ``u_macro``'s clk) was added to both wrappers in a separate working tree for one run and not committed. The tree stage hooks each gate's CLK pin on the register tree, and the small-gate step puts a buffer behind each gate:

::

  cts: u_nb0.u_gate.u_icg beside clkbuf_leaf_229_clk_core, 27.0 um from the pin
  cts: buffer added behind u_nb0.u_gate.u_icg
  cts: u_nb0.u_macro clocked 61.4 ps earlier, 2 branches up, setup into it 43.9 ps

The stage first failed at its SRAM clock report, which named the hooked pin's instance with the macro's pin name (STA-0132); with that fixed the flow ran to the final stage. The result is poor: 4,551 hold buffers, 3,323 of them into the SRAMs, with +8.9 ps of hold at FF and +36.1 ps of setup at SS. Behind a gate and the buffer after it, the macros' late clock arrivals at SS are 292 to 335 ps after the climb, and ``u_stream_in.u_in0.u_macro`` is the latest clock pin of the tree (334.8 ps, the earliest register 244.9 ps). A gated SRAM needs its climb measured from the registers around it, as H9 did at a cost in hold, and probably the gate placed at the macro, which was not tried.


Release 1.1
-----------

The release layout (the gated RTL at 16d00de, the same layout as the record run of a63edae) was counted with ``make hold_buffers``, which now also reads the route ECO stage:

::

  class                     place      cts      eco    route route_eco    final
  scan_link_same_leaf           0        0        0       21       22       22
  scan_link_same_gate           0       70       70      306      329      329
  scan_link_other_gate          0       19       19       38       40       40
  scan_in                       0        0       12       12       14       14
  sram                          0     2332     2332     2350     2358     2358
  functional                    0      772      772      908      908      908
  logic                         0        0        0        2        2        2
  total                         0     3193     3205     3637     3673     3673
  added by the stage            0     3193       12      432       36        0

.. list-table::
   :header-rows: 1

   * - class
     - F3
     - release 1.1
   * - scan links
     - 3,887
     - 391
   * - scan_in
     - 10
     - 14
   * - SRAM inputs
     - 1,936
     - 2,358
   * - functional
     - 586
     - 908
   * - total
     - 6,445
     - 3,673

The scan links fell by a factor of ten, since the gated netlist groups nearly every bank behind its own gate and the stitch follows the gates. The shift repair needed 12 buffers, and the route ECO 36 (the functional pass; the shift pass found none), where raising the route margin from 12 to 18 ps instead took 8,362 buffers in all on this netlist.

The SRAM class grew. Each SRAM is now clocked through its wrapper's gate and the buffer that the tree stage puts behind every gate, which together add about 35 ps at SS to the macro's clock, and the climb left NB1 where it was: NB0 and the four stream buffers are clocked 49 to 61 ps earlier, but no step for NB1 passed the climb's rules, although 69.0 ps of setup into it remained (the tree stage's log of the release layout). Letting the gate drive the macro without the buffer behind it, or placing the gate at the macro and measuring the climb from the registers around it, were not tried, and the functional class rose with the new banks' short paths.

Not run or not judged
---------------------

- H8 missed two release 1.1 goals at sign-off: setup at SS (+11.3 ps, goal +20 ps) and hold at FF (+7.4 ps, goal +8 ps). H4 met both but failed sign-off's port skew. H10 meets them at sign-off with +52.2 ps of setup and +8.4 ps of hold, which leaves 0.4 ps on the hold goal, on a scan link between leaves.
- Sign-off's electrical check of H8 and H10 and its clock check of H10 (the tree stage is that of H8), the whole sign-off, power and IR drop were not run. Power should fall by the buffers' share, which was not measured.
- H1 was not routed, and the shift-mode hold of H3, H5 to H7 and H9 was not timed. The scan flush and the equivalence check ran on H4's stitch, which H8 and H10 share.
- Run-to-run noise of the flow was not measured. Changes to the tree stage move the placement of later stages, so differences of about a hundred buffers, or 10 ps of setup, between runs may not be significant.
- The gated SRAM wrappers were run once, with the results above, and no bench, scan flush or equivalence check ran on them.
