Release 1.2: the scan capture ECO
=================================

Release 1.2 changes one thing in release 1.1.1: the register banks' clock gates take the internal scan enable on their test pins in place of ``scan_mode`` (GR-3 in doc/design_review.rst, the plan's Clock gating and Scan sections). Release 1.1.1 stays frozen, and make rebuilds its routed database in build/final. The change is the patch eco/scan_capture.patch on a copy of rtl/ (``make capture_rtl``) and the script flow/capture.tcl on that routed database (``make capture``), signed off by signoff/qujing_slh_eco.toml, whose [frozen] table starts from release 1.1.1's final DEF.

What the script changed
-----------------------

The script finds the gates by their connections. It keeps the control clock gate and the six gates whose clock reaches a macro on ``scan_mode``, and moves the other 174. Each moved gate's test pin leaves its ``scan_mode`` net and joins the scan enable net whose nearest scan flop SE pin is closest to it (measured pin to pin: median 0.83 um, mean 1.01 um, at most 3.69 um). 85 scan enable nets took gates: 46 took one, and one net beside the ring lanes took 14. The moved gates came from 16 ``scan_mode`` nets. Three of them fed bank gates alone, so they were removed, and their drivers (``load_slew14715``, ``load_slew14717``, ``rebuffer563``) now drive nothing. The 98 nets whose pins changed lost their wires and were routed again in place, incrementally.

::

  capture eco: 174 bank gates move, 7 stay on scan_mode: u_clocks.u_ctrl_clock.u_icg u_nb0.u_gate.u_icg ...
  capture eco: 85 scan enable nets take gates, 13 scan_mode nets lose some
  capture eco: 3 buffers left without loads: {load_slew14715 (BUFx3_ASAP7_75t_L)} ...
  capture eco: 98 nets routed again

The stage takes 14 s on 8 threads. Detailed routing started from 299 violations and ended at 0 after five passes. The router's antenna check found 0 net and 0 pin violations. No cell was added, removed, resized or moved. The router moved the wires of some neighbouring nets while it cleared its violations, so sign-off counts 472 rerouted nets, not 98. The final stage then wrote the database, the SPEF at SS and FF and the GDS as for release 1.1.1, and ``make handoff`` built the views from it. The LEF is unchanged, and abstract/ took the four new timing models.

Sign-off of the ECO (R12a)
--------------------------

Run R12a was the first whole run of the ECO's configuration, ``signoff run signoff/qujing_slh_eco.toml``, on 3bdab0c's build with ``patience = 10`` in place of 3 for the mutant trial (runs/mutants.rst, M8). It took 61 minutes. The frozen check passed all six items it keeps. Every check passed except the mutants' all draw, which is the same as release 1.1.1's, and record, which had no rows yet for this configuration:

::

  PASS  frozen       6 of 6 items passed, 800 s
  PASS  equiv        6 of 6 items passed, 499 s
  PASS  gatesim      18 of 18 items passed, 2616 s
  FAIL  mutants      1 of 2 items passed, 2846 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
  PASS  goals        9 of 9 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL qujing_slh_eco (not signed off): 30 passed; failed: mutants, record; not applicable: antenna, levels

The frozen figures are cells_added, cells_removed, cells_resized and cells_moved, all 0, and nets_rerouted, 472. Equivalence compared the ECO's netlist with the patched RTL, synthesized alone (75,259 cells), with ``scan_en`` and ``scan_mode`` held at 0, as [[inserted]] gives. The rtl check compared it with the patched RTL itself.

.. list-table::
   :header-rows: 1

   * - figure
     - R111 (release 1.1.1)
     - R12a (ECO)
   * - setup, SS
     - +34.9 ps
     - +34.9 ps (the same path)
   * - hold, FF, func and shift
     - +10.7 ps (``u_arbiter.load_data_q[78]`` into NB1)
     - +10.6 ps (``load_data_q[239]`` into NB1)
   * - hold, SS
     - +27.2 ps
     - +27.2 ps
   * - worst shift setup
     - 6.95 ns, scan_en to a scan flop's SE
     - 6.83 ns, scan_en to a bank gate's SE (``u_seeds.g_value[5].g_word[3]``)
   * - timed endpoints
     - 83,206
     - 83,380 (the 174 gates' test pins, now timed in shift mode)
   * - power, workload at TT
     - 48.70 mW
     - 48.69 mW
   * - cell area
     - 14,045 um2
     - 14,045 um2
   * - wire length
     - 1,192,930 um
     - 1,191,946 um
   * - DRC
     - deck 0, router 0
     - deck 0, router 0
   * - antennas
     - the kit has no rules (N/A); router check 0
     - the kit has no rules (N/A); router check 0
   * - IR drop
     - 1.10%
     - 1.10%
   * - LVS
     - clean
     - clean

Record run (R12)
----------------

Run R12 was made in a clean checkout of b23610a with an empty build folder, on 8 threads: ``make handoff`` (5 minutes: release 1.1.1's flow, the ECO and the views), then ``make signoff SIGNOFF_FLAGS=--record`` (67 minutes: 48 for sign-off, then the own checks and every unit bench). The rebuilt release 1.1.1 DEF equals R111's byte for byte (SHA-256 ``3e3d2a53...``), the ECO's final DEF equals R12a's (``e5b5991c...``), and the hand-off LEF and four timing models equal abstract/. Sign-off gave SIGNOFF OPEN, with the figures of R12a, and wrote the ECO's rows of runs/signoff.csv:

::

  PASS  frozen       6 of 6 items passed, 632 s
  PASS  gatesim      18 of 18 items passed, 2163 s
  OPEN  mutants      1 of 2 items passed, 2414 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       3 of 3 items passed, 200 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN qujing_slh_eco (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, record

The own checks that followed all passed: the four-state start on the patched RTL, utilization 47.2%, SLVT share, register loads, stage balance, clock-path slew, the scan flush on the stitched and on the final netlist, the capture test with its base and planted runs, survivor 22's proof and its failing twin, the acceptance read of the abstract, and the unit benches (masked 42 s, periph 20 s, ring 24 s, sigver 33 s, engine 80 s, tree 719 s with no leaf landing in a climb). ``make unit_bad`` failed the ring bench as it must.

Capture test
------------

``make scan_capture`` runs tests/scan/capture_tb.sv on a final netlist. It wipes with ``scan_en`` low until the wipe's last seven cycles and checks every flop at its wipe value. It then shifts 48 random patterns through all 16 chains, with one capture cycle each, and judges every flop by the gate that clocks it (traced through the clock tree in the netlist). On the ECO's netlist:

::

  scan capture: 4096-cycle wipe with scan_en low until its last 7 cycles left every flop at the wipe value
  scan capture: 48 patterns of 1029 shifts
  scan capture: bank gates: 174, 174 seen holding, 151 seen loading, 0 never distinguished
  scan capture: bank gates never seen loading: 23, 23 of them with the enable low in every capture
  scan capture: control clock gate: 2169 flop loads seen, 37 patterns with its enable low
  scan capture: memory gates: 6, they clock macros and no flop, enable high in 152 of 288 captures
  scan capture: pass

The same bench on release 1.1.1's netlist (``make scan_capture_base``) shows every bank loading whatever its enable, which is the difference that the ECO makes:

::

  scan capture: bank gates: 174, 0 seen holding, 151 seen loading, 0 never distinguished
  scan capture: every bank loaded in capture whatever its enable, 174 of 174 seen loading with it low
  FATAL: tests/scan/capture_tb.sv:378: scan capture: FAIL, 348 faults

Two planted netlists fail as they must. ``make scan_capture_bad`` puts one seed store word's gate back on a ``scan_mode`` net, and the faults name that gate alone. ``make scan_capture_wipe_bad`` takes every bank gate's test pin to the ``scan_en`` pin, which opens the gates in shift and follows the enables in capture but leaves them shut through a wipe with ``scan_en`` low (SC-3):

::

  scan capture: fault, gate u_seeds.g_value[0].g_word[0].u_word_gate.u_icg loaded 929 flop captures with its enable low
  FATAL: tests/scan/capture_tb.sv:378: scan capture: FAIL, 2 faults
  FATAL: tests/scan/capture_tb.sv:270: scan capture: FAIL, 12969 flops not at the wipe value after a wipe with scan_en low

The scan flush passes on the stitched netlist, as before, and on the ECO's final netlist with its clock tree (``make scan_flush_final``). The generated cell models give every flop output 10 ps, so a clock tree cannot race in the zero-delay run. The simulator showed no race without the delay, and a small test tree did race in another simulator.

What was not shown, and what failed on the way
----------------------------------------------

- 23 of the 174 bank gates had their enable low in every one of the 48 captures, so the test shows them holding but never loading in capture. Their enables need a state that random patterns do not reach, such as a command start (``u_sign.u_node_gate``, ``u_verify.u_check_gate`` and 21 more, listed in the capture log). The patterns are random with three densities of ones, not generated against faults.
- The capture runs are zero-delay. Capture timing is judged only by sign-off's shift mode, which times ``scan_en`` to every gate's test pin against the rising edge.
- The unit benches (``make unit``) run on rtl/, release 1.1.1's units. The patch changes only the ports that carry the scan test enables, and the unit benches hold them low.
- The first planted copy for the wipe moved 149 gates, not 174, because the ring lanes' gates share the name ``u_gate`` with the SRAM gates. The copy now names the SRAM wrappers and checks the count.
- R12a's mutant check ran beside the capture test's development, on a machine with a load of about 16 on 15 cores.

Release 1.1.1's configuration
-----------------------------

Release 1.1.1's own configuration still runs on the rebuilt database. ``make signoff_base`` in the same checkout (at 0542a85, 55 minutes) gave SIGNOFF OPEN, with 30 checks passed and record 19 of 19, so its figures still equal R111's. Frozen, antenna and levels were not applicable, and only the mutants' all draw is open, on its own row in tb/pending. The first try of that target stopped at DRC and LVS, because the ECO's hand-off no longer builds release 1.1.1's GDS. The target now builds the GDS first.
