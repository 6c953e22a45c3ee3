Release 1.3: the 1.125 GHz grade
================================

The grade is release 1.2's RTL (rtl/ with eco/scan_capture.patch) laid out anew at 888 ps in release 1.2's die, macros, pins, pin order and outline. The same stage scripts run in build/1125 with ``GRADE=1125``: the constraints in constraints/1125 (the clocks at 888 ps, the ports sourced from the shared file with the reset bound at 888 ps) and the settings in flow/settings_1125.mk. The floorplan takes every signal pin's layer and rectangle from release 1.2's hand-off LEF, abstract/qujing_slh.lef, so the grade's LEF pins equal release 1.2's (``make grade_check_grade_pins``: 355 pins, and a copy with one pin moved by a track fails). The grade's configuration, signoff/qujing_slh_1125.toml, holds the ports, pins, pin order and outline to release 1.2's final DEF as make rebuilds it with a [frozen] table. No RTL change was needed: every path met at 888 ps in the layout.

Runs
----

Every run started from synthesis at 888 ps. G1 used release 1.2's settings; each later run changed one thing for a cause read in the run before it. The figures are the flow's final reports (each corner in a session of its own) and ``make hold_buffers``; sign-off's figures for G6 are in the next section.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS (ps)
     - hold FF (ps)
     - hold buffers
     - into the SRAMs
     - outcome
   * - G1
     - release 1.2's settings, 888 ps constraints, release 1.2's pins
     - +13.8
     - +12.0
     - 4,604
     - 3,101 (NB1 1,492)
     - met; sign-off read +16.2 ps setup and +11.5 ps hold (timing groups only)
   * - G2
     - all six SRAM clock gates beside their macros
     - +22.3
     - +12.0
     - 4,149
     - 2,651 (NB0 1,235)
     - dropped: NB0's and the output macros' clocks took no step up the tree
   * - G4
     - NB1's clock gate alone beside its macro
     - +15.9
     - +9.5
     - 3,072
     - 1,641 (NB1 27)
     - kept; hold at FF fell to the port inputs
   * - G5
     - route hold ECO margin 15 ps in place of 12
     - +15.9
     - +10.3
     - 3,885
     - 1,642
     - dropped: 849 more buffers for 0.8 ps, the port inputs unchanged
   * - G6
     - margin back at 12 ps, and a last route ECO pass at FF alone
     - +15.9
     - +12.0
     - 3,105
     - 1,641
     - the grade's layout

Synthesis gave 75,409 cells, and placement 33.4 ps of setup on ideal clocks. The worst endpoints there were the WOTS+ checksum registers of the verify and sign controllers (+33.4 and +49.9 ps), the output queue's pair count and read address, and the address unit's tags. After the tree, setup was +4.7 ps before repair and +3.2 ps after it, which traded setup for hold. At global route it was -22.1 ps before repair and +6.2 ps after it, and the router took it to +15.9 ps. The 88 endpoints under +10 ps at global route (G6's database before routing, routed again by a probe with the stage's settings) fall into these groups:

.. list-table::
   :header-rows: 1

   * - from, to
     - endpoints
     - worst (ps)
     - cause
   * - ``u_seeds`` to ``u_masked`` slot registers
     - 22
     - -21.3
     - seed words cross the west region into the masked core's input slots
   * - ``u_command.set_q`` to ``u_verify.verify_ok``
     - 1
     - -22.1
     - the parameter set select fans out across the ring region
   * - ``u_sign``, ``u_verify`` FORS index extraction
     - 2
     - -16.5
     - the variable shift from ``bit_position`` to ``index``
   * - ``u_addr`` to ``u_masked`` and into IN0's address
     - 34
     - -9.3
     - the address unit's block words and macro address, across the ring region
   * - ``m_axis_tready`` into OUT0 and OUT1's enables and the output queue
     - 14
     - -5.9
     - the port's 420 ps budget into a macro clocked early, behind three hold buffers
   * - ``u_sign`` into NB0's address
     - 3
     - -4.3
     - the sign controller's push chain
   * - ``rst_core_n``, ``rst_ctrl_n`` to the synchronizers' first stages
     - 2
     - -4.0
     - the 888 ps bound on the reset wire
   * - the rest (``u_command`` to ``u_masked``, ``u_addr`` to ``u_stream_in``)
     - 10
     - +0.3
     - wire across the ring region

Repair at global route sized and buffered every group, none needed a region or an RTL change, and routing gained the usual 10 ps on top. SLVT stayed at 7.4% of the cells, well under the 28% that the grade allows.

Hold into the SRAMs
~~~~~~~~~~~~~~~~~~~

In G1 the SRAM class of hold buffers grew to 3,101, of which 1,492 went into NB1. NB1's clock reached the macro at 384.6 ps, against 267 ps for a typical register. Its clock gate stood where placement had put it beside its enable logic, 36 um below the macro's clock pin, and the wire from the buffer behind the gate to the pin took 35.1 ps (31.8 fF, 100 ps slew). In release 1.2 the gate stood 10 um from the pin and that wire took 10.8 ps. The early-clock climb did not move NB1 either.

The flow now moves the clock gates of the SRAMs that ``SRAM_GATES_AT_PIN`` names beside their macros' clock pins, just outside the halo, before the tree is built (flow/cts.tcl). G2 moved all six. NB1's wire fell to 3 ps and its class to 52 buffers. But NB0 and the two output macros then took no step up the tree, since the first step no longer brought their clocks earlier, and the input macros stopped sooner on the setup kept into them. NB0 grew to 1,235 buffers, and setup into OUT0 fell to -13.3 ps after the tree. G4 moves NB1's gate alone: NB1 takes 27 buffers, NB0 126, the stream macros 674 and 783, and the class falls to 1,641, against 2,358 in release 1.2. The climb's log now says why each macro stops (G6: NB0 after one branch and NB1 after four on the setup kept into the macro, the stream macros after four at the 80 ps limit).

Hold at the input ports
~~~~~~~~~~~~~~~~~~~~~~~

In G4 hold at FF ended at +9.5 ps, on ``ent_data[60]`` into the entropy port's register, below the 12 ps margin that the route hold ECO had repaired to. With both corners loaded in one session, an input's delay counts from the reference register's slow arrival at the fast corner too. G5's route ECO database, read by a probe with both corners loaded, gave +15.0 ps at FF on ``ent_data[4]``, and read alone at FF +10.3 ps, 4.75 ps lower, which is what the final stage and sign-off see. A larger margin (G5) only padded other paths. The route ECO now runs a list of passes, and the grade adds a last one at FF alone (``ROUTE_ECO_PASSES = func shift func_fast``). In G6 it put 33 buffers on 45 endpoints and left hold at +12.0 ps at FF.

The output formatter
~~~~~~~~~~~~~~~~~~~~

The region check gives ``u_stream_out`` 66.7% of its cells in the east region, as in release 1.2. The rest sit at the node buffers' read ports: 465 cells beside NB1 and 367 beside NB0 in the final DEF (459 and 381 in release 1.2's). They are the 16 stage slices and their 2-to-1 multiplexers, which load the 256-bit stage from ``nb0_rdata`` or ``nb1_rdata``. Placed east, each bit would take two 180 um wires across the ring region in place of one. The cause is the formatter's structure in the RTL, not the layout, so the grade keeps the placement.

Sign-off of the grade
---------------------

Run R13a was the first whole run of the grade's configuration, ``signoff run signoff/qujing_slh_1125.toml --record``, on G6's build at 5f8366c. It took 60 minutes. Every check of the layout, the timing, the decks and the function passed, and the frozen table held the ports, pins, pin order and outline to release 1.2's final DEF (4 of 4). Three checks failed. The mutants' all draw was 25 of 30, the same draw and survivors as release 1.2 on the same RTL, and survivor 22's proof again ended at its 20 s CPU limit (``prlimit --cpu=20`` in the proof's command line), so the row in tb/pending keeps its ``tool:`` reason. The rebuilt check could not pair the grade's timing models, whose names in abstract/ carry the grade, with the built ones, so each model now has a [[rebuilt]] entry of its own (5 of 5 since). The scan fault's build failed, because release 1.2's wipe fault edits a line that the patch in eco/ holds as context. The grade's scan fault now shortens the wipe counter instead (tests/cases/faults/scan_wipe_short.patch), and the flush on its stitched netlist fails in the first wipe cycle.

::

  PASS  frozen       4 of 4 items passed, 722 s
  PASS  slack        36 of 36 items passed, 734 s
  PASS  lvs          7 of 7 items passed, 1155 s
  PASS  power        3 of 3 items passed, 2021 s
  PASS  drc          3 of 3 items passed, 2587 s
  FAIL  mutants      1 of 2 items passed, 2588 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
  PASS  gatesim      18 of 18 items passed, 2677 s
  PASS  ir           2 of 2 items passed, 2812 s
  PASS  goals        6 of 6 items passed, 0 s
  ERROR faults       2 of 3 items passed, 290 s
  SIGNOFF FAIL qujing_slh_1125 (not signed off): 28 passed; failed: mutants, rebuilt, faults; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - R12 (1.0625 GHz, release 1.2)
     - R13a (1.125 GHz)
   * - period
     - 941 ps
     - 888 ps
   * - setup, SS
     - +34.9 ps (``u_sign.node_to_sign`` to the WOTS+ checksum)
     - +19.5 ps (``m_axis_tready`` to the output queue's write address)
   * - hold, FF, func and shift
     - +10.6 ps
     - +11.0 ps (``u_sign.u_wots.alloc_chain_q`` to a chain register)
   * - hold, SS
     - +27.2 ps
     - +22.5 ps
   * - port register skew, SS
     - 10.8 ps on clk_core (limit 47.1)
     - 11.4 ps on clk_core (limit 44.4), 2.1 ps on clk_ctrl
   * - power, workload at TT
     - 48.7 mW
     - 50.2 mW (cells 32.2 mW, the SRAMs' fixed 18.0 mW)
   * - static IR drop, TT
     - 1.06% VDD, 1.10% VSS
     - 1.10% VDD, 1.10% VSS
   * - cell area
     - 14,045 um2
     - 14,038 um2
   * - cells synthesized
     - 75,696 (release 1.1.1's RTL)
     - 75,403
   * - SLVT share (own check)
     - 3.6%
     - 7.4%
   * - utilization after routing (own check)
     - 47.2%
     - 47.2%
   * - hold buffers, of them into the SRAMs
     - 3,673, 2,358
     - 3,105, 1,641
   * - WOTS+ public key, 128f
     - 12,789 cycles
     - 12,789 cycles

Power by class (``make grade_power_breakdown`` on R13a's instance table): flops 13.8 mW, clock tree 5.8, clock gates 0.1, logic 10.7, buffers 0.7, SRAM cells 1.1, against 12.8, 6.0, 10.0 and 1.1 in release 1.1. The flops and logic grow with the clock, and the tree is a little smaller.

Own checks on the grade's final layout (``make signoff_1125`` runs them all): SLVT 7.4% of 87,041 logic cells; register loads worst 55 in the ring and dispatch; stage balance one unit, 717.8 ps from unit 0 back to unit 0; utilization 47.2%; clock-path slew has no limit in the constraints to measure against, as in release 1.2; the four-state reset check passed at both release offsets; the scan flush passed on the stitched and the final netlist; the capture test passed on both, with 174 of 174 bank gates seen holding and 143 seen loading (31 never had their enable high in the 48 patterns), and its two planted copies failed as they must; the floorplan and scan check passed (16 chains of 1,028 and 1,029 flops, the large units at 97.3% to 100% in their regions); the abstract read passed 15 of 15 on the grade's views; the grade's LEF pins equal release 1.2's. All of them ran on G6's build at 5f8366c.

Record and release runs (R13)
-----------------------------

The release was judged in a clean checkout of bc4a72c with an empty build folder, pulled to 52a9667 before sign-off (a change of the [[rebuilt]] entries of release 1.1.1's and 1.2's configurations and of documents only):

- ``make handoff`` built both grades from the RTL in 13 minutes: release 1.1.1's database, release 1.2's ECO and the grade's layout, and the views of both grades. Release 1.1.1's and 1.2's final DEFs came out equal to R12's byte for byte (SHA-256 3e3d2a53… and e5b5991c…), and the grade's equal to R13a's (ffe86e97…).
- ``make signoff SIGNOFF_FLAGS=--record`` ran release 1.2's part first: SIGNOFF OPEN on signoff/qujing_slh_eco.toml, 30 passed, the mutants' all draw open at 25 of 30, and runs/signoff.csv unchanged (its figures equal R12's). Every own check of release 1.2 passed, and so did survivor 22's proof and its failing twin. The grade's part then started its sign-off while a release run of release 1.2's configuration was started beside it. Both reached their mutant proofs together, each proof's synthesis took up to 4.8 GB, and the machine's 47 GB ran out: both runs were killed, and a second try beside each other ended the same way. Every own check of the grade passed in that part, and all six unit benches passed, with ``unit_bad`` failing the ring bench as it must.
- ``signoff run signoff/qujing_slh_1125.toml --release`` then ran alone in the same checkout, in 55 minutes:

::

  PASS  frozen       4 of 4 items passed, 773 s
  PASS  slack        36 of 36 items passed, 766 s
  FAIL  mutants      1 of 2 items passed, 2629 s
  PASS  faults       3 of 3 items passed, 279 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... synth_cells=75403 cell_area_um2=14038 power_mw=50.193 period_ns=0.888
    setup_slack_ns=0.019486 hold_slack_ns=0.011043 ...
  SIGNOFF FAIL qujing_slh_1125 (not signed off): 31 passed; failed: mutants; not applicable: antenna, levels

A release run takes no open item, so the mutants' all draw fails it. Every other check passed, and record 19 of 19 shows that the clean checkout rebuilt R13a's layout to the same figures. The only failed item is the one that tb/pending lists for the grade, so a run without ``--release`` would leave it open, as R12 does for release 1.2; no such run of the final configuration finished here (see below). The grade is therefore not signed off, on the same single item as release 1.2.

Not run in this checkout: a record run of the grade's configuration that finished (the committed rows are R13a's, which the release run matched), and a release run of release 1.2's configuration (its release run is 0c20b17's, runs/release.rst; its record run here matched R12). The two would have needed another two hours run one after the other.
