Release 1.4: the two-unit derivative
====================================

The derivative is release 1.2's RTL (rtl/ with eco/scan_capture.patch) with ``ROUND_UNITS`` set to 2, made as a copy in build/r2_rtl and laid out anew at 941 ps in an outline of its own (doc/plan.rst, The two-unit derivative). The same stage scripts run in build/r2 with ``GRADE=r2``, on the constraints in constraints/r2 and the settings in flow/settings_r2.mk. Every change to the shared scripts is behind a setting that the other products leave unset, and their final DEFs were rebuilt byte for byte afterwards (below).

This record ends with D5, release 1.4's layout. Release 1.4.1 lays the derivative out again as D6, and runs/r15_correlation.rst has its figures against D5's.

First synthesis
---------------

The first synthesis of the copy gave 84,391 cells, which froze the outline. The plan had 22,000 cells for the ring at two units against 26,826 here, and the first two-unit synthesis of the project (P1, before clock gating and the later RTL changes) had 91,543 cells. Against release 1.2's synthesis as make rebuilds it now (75,265 cells; R12 recorded 75,259) the ring gains 8,732 cells and 1,625 flops, the arbiter 132 and the node buffer wrappers 301, and the other units move by a few tens of cells each.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (R12)
     - derivative
   * - cells after synthesis
     - 75,259
     - 84,391
   * - flops
     - 16,484
     - 18,109
   * - scan cell area (um2)
     - 12,793.5
     - 14,231.3
   * - core at 46% with the macros (um)
     - 309.42 x 154.71 (fixed on an earlier netlist)
     - 313.74 x 156.87 (581 rows)
   * - die (um)
     - 318.06 x 159.03
     - 322.38 x 161.19, 51,964.4 um2
   * - start utilization
     - 44.3%
     - 46.0%

Runs
----

Each run started from synthesis at 941 ps and changed what the run before it showed. The figures are the flow's final reports (each corner in a session of its own), the own checks and ``make hold_buffers``. The flow's check report lists the hold groups before the setup groups, and the SS column first took its first clk_core line, the hold at SS, as setup. The builds of D1 to D4b are gone, so their setup at SS was not kept. Only D4's is known, from its sign-off run R14a (+21.9 ps, with +27.76 ps of hold at SS against the flow's +27.7).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - SS (ps)
     - hold FF (ps)
     - hold cells (SRAM)
     - utilization
     - outcome
   * - D1
     - release 1.2's settings in the new outline, the controllers counted into the ring region
     - hold +28.1 (route ECO), setup not kept
     - +12.1
     - 3,952 (2,526)
     - not read
     - floorplan check failed: the masked core kept 74.9% of its cells west; 8 clock pins over the 80 ps cap (104.4 ps)
   * - P-a to P-d
     - placement only: the controllers counted west, the ring's share of the width and the placement density varied
     - setup +29.5 to +45.0 (placed)
     - –
     - –
     - –
     - density 0.70 with the area split kept the masked core 94.1% west and the ring 93.3% in its region
   * - D2
     - controllers west, density 0.70, NB1's gate at its pin, the SRAM climb after a first setup repair, clock drivers sized up to 70 ps
     - hold +26.3 (global route), setup not kept
     - +12.0
     - –
     - –
     - NB0 and NB1 took no step up the tree (the first step was no earlier); a trunk pin read 100.7 ps on global routes
   * - D3
     - the climb looks two steps ahead; slow clock loads over 30 um away get a repeater, after the tree and on global routes
     - hold +25.5, setup not kept
     - +12.1
     - 4,313 (2,785)
     - 49.6%
     - NB0 46.1 ps and NB1 26.1 ps earlier, but the SRAM class grew; 2 pins over the cap (80.5 ps at a trunk buffer, read 58.1 ps on placement's estimate)
   * - D4
     - clock target 56 ps after the tree and no mending on global routes; hold delay cells (HB1 to HB4) freed
     - hold +27.7, setup +21.9 in sign-off (R14a)
     - +12.0
     - 2,030 (1,003)
     - 49.1%
     - worst clock pin 71.4 ps; its record run R14a failed the power goal (70.232 mW, limit 70.0), below
   * - D4a
     - D4 with area recovery (``repair_timing -recover_power 100``) after the tree's setup repair
     - –
     - –
     - –
     - 49.1%
     - no cell changed, dropped
   * - D4b
     - D4 with global placement not timing-driven
     - hold +26.1, setup not kept
     - +12.1
     - 1,986
     - 48.95%
     - 2,372 fewer repair buffers, 123 um2 more rebuilt logic; 68.8 mW on sign-off's power check (70.2 mW for D4)
   * - D5
     - D4b with the tree given 60 ps at the registers' clock pins (50 before)
     - setup +8.0, hold +30.8
     - +12.1
     - 2,409 (1,120)
     - 48.8%
     - kept: 68.1 mW on sign-off's power check, worst clock pin 72.6 ps, every own check passes but utilization

Worst paths
-----------

The ring's own paths never bound the derivative. At D5's placement, on ideal clocks, the loop from unit 1 into unit 0 had +107.1 ps (772.9 ps of arrival), the node read from the node buffers into unit 0 +160.4 ps and the digest capture beside unit 1 +102.9 ps. The worst paths lay elsewhere, by cause:

.. list-table::
   :header-rows: 1

   * - cause
     - worst at placement (D5)
     - what closed it
   * - WOTS+ checksum registers in the sign and verify controllers, a sum over the chain digits
     - +35.8 ps (``u_sign.u_wots.checksum_q[7]``)
     - sizing after the tree and on global routes; not in the final worst list
   * - the output queue's sequence registers behind ``m_axis_tready``
     - +64.5 ps (``u_stream_out.u_queue.head_seq_q[7]``)
     - sizing; the port path into OUT1's address stays the worst in sign-off (+20.6 ps), as in the grade
   * - node buffer addresses from the controllers (the climb's limit for NB0 and NB1)
     - +65.2 ps (NB1's ``addr_in[1]``)
     - the climb stops where a step would leave under 20 ps of setup into the macro
   * - the masked core's share slots
     - +67.3 ps
     - met at every stage
   * - reset pins into their synchronizers (bound at 941 ps)
     - +194.3 ps
     - met; +32.4 ps on global routes before repair, the layout's tightest bound path

On global routes, before their repair, the worst setup path had -15.8 ps and the worst hold path at SS +17.7 ps. After the repair setup had +3.2 ps and hold at SS +30.1 ps. On the extracted routes the route ECO read +9.8 ps of setup at SS before and after its func pass, and its passes took hold to +12.1 ps at FF.

Floorplan
---------

At one unit the controllers counted into the ring region, and the placer kept the plan's order. D1 did the same at two units, and the masked core spread 25% of its cells under NB0 and east of it, because the ring alone now fills its region. Counting the controllers west, as the plan draws them, the ring spread 14% of its cells past NB1's centre line at a density of 0.62. Four placements (P-a to P-d) varied the ring's share of the width and the density. A wider ring region pushed the masked core east (85.0% and 79.6% west), and only a density of 0.70 with the area split kept both large units in their regions, with the same setup at placement (+44.9 ps). The controllers and the address unit sat across NB0's column in every run, between the seeds and the masked core that they read and the ring that they feed, so the check reports their shares without judging them. The picture, runs/r14_floorplan.png, colours the units by region.

Power
-----

D4's record run (R14a, in the working tree at aa57e86 with D4's build) passed every layout, timing, deck and function check but failed one goal: 70.232 mW on the workload at TT against 70.0 mW. Sign-off's per-instance report gave the cells 50.9 mW and the SRAMs 19.3 mW (18.0 mW fixed by the limits). Two units clock twice the ring state every cycle of the workload, so against release 1.2 (R12, 29.6 mW in cells) the flops rose from 12.7 to 21.8 mW, the logic from 9.5 to 17.6 mW and the clock buffers from 6.1 to 8.7 mW. The 7,143 repair buffers took 2.5 mW. Before the tree the timing-driven global placement had buffered 8,308 nets, and placing without that mode (D4b) left 4,770 repair buffers and gave 68.752 mW on sign-off's power check alone. The clock buffers came next: with 60 ps allowed at the registers' clock pins in place of 50 (D5), the tree has 1,803 buffers in place of 1,970 and takes 8.0 mW, and the power check gave 68.056 mW. The flow's setup at SS of D4 and D4b was not kept, so the tree's own effect on setup is not known. D5's flow read +8.0 ps (runs/r15_correlation.rst), and sign-off gave +21.9 ps on D4 (R14a) and +20.6 ps on D5 (R14).

.. list-table::
   :header-rows: 1

   * - mW on the workload at TT
     - D4 (R14a)
     - D4b
     - D5
   * - flops
     - 21.78
     - 19.20
     - 19.19
   * - logic
     - 17.62
     - 19.93
     - 19.80
   * - clock buffers and gates
     - 8.92
     - 8.78
     - 8.23
   * - repair buffers
     - 2.52
     - 1.45
     - 1.40
   * - SRAM instances, hold cells
     - 1.39
     - 1.39
     - 1.44
   * - sign-off's power_mw (with the SRAMs' fixed 18.0 mW)
     - 70.232
     - 68.752
     - 68.056

SRAM clocks and hold
--------------------

D1 took 2,526 hold buffers into the SRAMs. NB0 could not be clocked earlier, because the node address path from the sign controller had 1.7 ps of setup into it when the climb ran, before any repair, and repair brought that path to +47 ps. D2 climbed after a first setup repair, but NB0's and NB1's first steps were no earlier, since the tap buffer moved to the upper branch's driver and its wire to the macro grew as much as the branch saved. D3 let the climb try two more steps past one that is no earlier, and NB0 came 46.1 ps and NB1 26.1 ps earlier. The SRAM class still grew to 2,785, of BUFx2 cells. D4 freed the kit's delay cells for hold repair, which give several times a buffer's delay for their area, and the SRAM class fell to 1,003 cells. D5's tree moved the clocks again: NB0's first step up now leaves under 20 ps of setup into it, so it stays with the registers around it and takes 551 of D5's 1,120 SRAM hold cells (NB1 165, the output buffers 215, the input buffers 148). All hold cells come to 2,409, against release 1.2's 3,673 and the grade's 3,105 (2,358 and 1,641 into the SRAMs).

.. list-table::
   :header-rows: 1

   * - SRAM (D5)
     - earlier (ps)
     - branches
     - stop
   * - NB0
     - 0
     - 0
     - setup into it (27.5 ps, the next step under 20)
   * - NB1
     - 38.0
     - 2
     - setup into it (33.6 ps left)
   * - IN0, IN1
     - 61.1, 47.8
     - 2, 3
     - the 80 ps advance
   * - OUT0, OUT1
     - 75.7, 0
     - 4, 0
     - the advance; a register leaf slipped

Clock-path transition
---------------------

The constraints cap every clock path at 80 ps. D1 left 8 pins over 80 ps at SS, all on the SRAM clocks (the gates' buffers and the macros' pins, 104.4 ps at worst), where long wires run to the macros. Sizing drivers did not mend them (D2), so a slow load more than 30 um from its driver gets a repeater half way along the wire (D3). Placement's wire estimate then read the trunk's slowest pin at 58.1 ps, which extraction read at 80.5 ps. From D4 on the mending aims at 56 ps after the tree: in D5, 32 loads were mended in four rounds, and the final layout's worst pin is 72.6 ps at SS (OUT1's gate buffer) and 46.4 ps at FF, in both modes.

Stage balance, loads and the output formatter
---------------------------------------------

The looped stage carries the input mux and is the slower one, by 30 to 60 ps in every run measured here (D1, D3, D4 and D5), against the 86 ps that the plan estimated for the mux. In D5 unit 0's stage takes 745.1 ps and the loop 792.3 ps, a spread of 47.2 ps (limit 100 ps). The register loads in the ring, the arbiter and the address unit are at most 49 (``u_ring.fresh_lane_q[31]``), because the entry selects are copied per quarter lane in the RTL.

The output formatter keeps 64.5% of its cells in the east region, about as in the released layouts. The rest are its stage slices and their 2-to-1 multiplexers at the node buffers' read ports: 579 cells on NB0's side and 282 on NB1's (the grade's final layout gives 367 and 418 by the same count). The cause is the formatter's structure in the RTL, which reads both node buffers into one stage, so the derivative keeps it.

Utilization
-----------

The own check holds utilization after routing under 48%, 2 points over the 46% start. The derivative's outline was fixed at exactly 46.0% of its first netlist, while the single-unit block's was fixed on a netlist 811 um2 larger than the one it now carries (44.3% start). Sign-off counts 15,455 um2 of cells in D5, against release 1.2's 14,045 um2. D5's layout adds 1,224 um2 to the scan netlist, 2.5 points: repair buffers 478 um2, rebuilt logic 424, the clock tree 257 and hold cells 183. Release 1.2 added 1,252 um2 in the same way. Three attempts lowered D3's 49.6%: the hold delay cells to 49.1% (D4, kept), area recovery after the tree changed no cell (D4a), and placement without the timing-driven mode to 48.95% (D4b, kept for power), and D5's lighter tree gives 48.8%. The miss stands in tb/pending as ``qujing_slh_r2/utilization``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - where
     - verdict
   * - R14a, record, D4
     - working tree at aa57e86
     - SIGNOFF FAIL, 28 passed; power goal 70.232 mW over 70.0; mutants open
   * - R14, record, D5
     - clean checkout of 09b2435
     - SIGNOFF FAIL, 28 passed; faults could not copy the project (disk full beside other runs); mutants open; 17 figures written to runs/signoff.csv
   * - release run, D5
     - the same checkout at a1fb459
     - SIGNOFF FAIL, 30 passed, only the mutants' all draw failed; goals 5 of 5, faults 3 of 3, record 19 of 19, rebuilt 5 of 5

R14's worst setup path is a port path, ``m_axis_tready`` to OUT1's address, at +20.6 ps against the goal of +20 ps. The flow's final report read the same path at +8.0 ps on the same database, 12.6 ps worse than sign-off, and gave +30.8 ps as its hold at SS. runs/r15_correlation.rst traces the gap. The constraints picked the port budgets' reference register before the wires were loaded, 33 ps late of the mean, and the router's extraction reads 7.9% more mean net capacitance than sign-off's. Hold is +11.3 ps at FF on a scan link in the masked core. Sign-off reads 34.4 ps at the register clock pins at TT (limit 60), IR drop of 1.72% on VDD and 1.78% on VSS, and 68.06 mW on the workload of 56.7 us.

Not run: a ``make signoff`` of every product one after another in this checkout. Release 1.2's and the grade's configurations were not run again; their layouts and views rebuild byte for byte here, and their last runs stay R12 and R13.
