Release 1.4: the two-unit derivative
====================================

The derivative is release 1.2's RTL (rtl/ with eco/scan_capture.patch) with ``ROUND_UNITS`` set to 2, made as a copy in build/r2_rtl and laid out anew at 941 ps in an outline of its own (doc/plan.rst, The two-unit derivative). The same stage scripts run in build/r2 with ``GRADE=r2``, on the constraints in constraints/r2 and the settings in flow/settings_r2.mk. Every change to the shared scripts is behind a setting that the other products leave unset, and their final DEFs were rebuilt byte for byte afterwards (below).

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

Each run started from synthesis at 941 ps and changed what the run before it showed. The figures are the flow's final reports (each corner in a session of its own), the own checks and ``make hold_buffers``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS (ps)
     - hold FF (ps)
     - hold cells (SRAM)
     - utilization
     - outcome
   * - D1
     - release 1.2's settings in the new outline, the controllers counted into the ring region
     - +28.1 (route ECO)
     - +12.1
     - 3,952 (2,526)
     - not read
     - floorplan check failed: the masked core kept 74.9% of its cells west; 8 clock pins over the 80 ps cap (104.4 ps)
   * - P-a to P-d
     - placement only: the controllers counted west, the ring's share of the width and the placement density varied
     - +29.5 to +45.0 (placed)
     - –
     - –
     - –
     - density 0.70 with the area split kept the masked core 94.1% west and the ring 93.3% in its region
   * - D2
     - controllers west, density 0.70, NB1's gate at its pin, the SRAM climb after a first setup repair, clock drivers sized up to 70 ps
     - +26.3 (global route)
     - +12.0
     - –
     - –
     - NB0 and NB1 took no step up the tree (the first step was no earlier); a trunk pin read 100.7 ps on global routes
   * - D3
     - the climb looks two steps ahead; slow clock loads over 30 um away get a repeater, after the tree and on global routes
     - +25.5
     - +12.1
     - 4,313 (2,785)
     - 49.6%
     - NB0 46.1 ps and NB1 26.1 ps earlier, but the SRAM class grew; 2 pins over the cap (80.5 ps at a trunk buffer, read 58.1 ps on placement's estimate)
   * - D4
     - clock target 56 ps after the tree and no mending on global routes; hold delay cells (HB1 to HB4) freed
     - +27.7
     - +12.0
     - 2,030 (1,003)
     - 49.1%
     - kept: worst clock pin 71.4 ps, every own check passes but utilization
   * - D4a
     - D4 with area recovery (``repair_timing -recover_power 100``) after the tree's setup repair
     - –
     - –
     - –
     - 49.1%
     - no cell changed, dropped
   * - D4b
     - D4 with global placement not timing-driven
     - +26.1
     - +12.1
     - 1,986
     - 48.95%
     - 2,372 fewer repair buffers but 123 um2 more rebuilt logic; dropped

Floorplan
---------

At one unit the controllers counted into the ring region, and the placer kept the plan's order. D1 did the same at two units, and the masked core spread 25% of its cells under NB0 and east of it, because the ring alone now fills its region. Counting the controllers west, as the plan draws them, the ring spread 14% of its cells past NB1's centre line at a density of 0.62. Four placements (P-a to P-d) varied the ring's share of the width and the density. A wider ring region pushed the masked core east (85.0% and 79.6% west), and only a density of 0.70 with the area split kept both large units in their regions, with the same setup at placement (+44.9 ps). The controllers and the address unit sat across NB0's column in every run, between the seeds and the masked core that they read and the ring that they feed, so the check reports their shares without judging them. The picture, runs/r14_floorplan.png, colours the units by region.

SRAM clocks and hold
--------------------

D1 took 2,526 hold buffers into the SRAMs. NB0 could not be clocked earlier, because the node address path from the sign controller had 1.7 ps of setup into it when the climb ran, before any repair, and repair brought that path to +47 ps. D2 climbed after a first setup repair, but NB0's and NB1's first steps were no earlier, since the tap buffer moved to the upper branch's driver and its wire to the macro grew as much as the branch saved. D3 let the climb try two more steps past one that is no earlier, and NB0 came 46.1 ps and NB1 26.1 ps earlier. The SRAM class still grew to 2,785, of BUFx2 cells. D4 freed the kit's delay cells for hold repair, which give several times a buffer's delay for their area: the SRAM class fell to 1,003 cells (NB0 287, NB1 278, the input buffers 221, the output buffers 213) and all hold cells to 2,030, against release 1.2's 2,358 and the grade's 1,641 into the SRAMs.

.. list-table::
   :header-rows: 1

   * - SRAM
     - earlier (ps)
     - branches
     - stop
   * - NB0
     - 43.2
     - 3
     - setup into it (32.2 ps left)
   * - NB1
     - 27.5
     - 2
     - setup into it (20.6 ps left)
   * - IN0, IN1
     - 72.9, 70.9
     - 4
     - the 80 ps advance
   * - OUT0, OUT1
     - 66.9, 29.0
     - 3, 2
     - the advance, setup into it

Clock-path transition
---------------------

The constraints cap every clock path at 80 ps. The tree builder aims at 50 ps at the registers, and D1 left 8 pins over 80 ps at SS, all on the SRAM clocks (the gates' buffers and the macros' pins, 104.4 ps at worst), where long wires run to the macros. Sizing drivers did not mend them (D2), so a slow load more than 30 um from its driver gets a repeater half way along the wire (D3). Placement's wire estimate then read the trunk's slowest pin at 58.1 ps, which extraction read at 80.5 ps. D4 aims at 56 ps after the tree: 16 loads were mended in four rounds, and the final layout's worst pin is 71.4 ps at SS (NB1's gate buffer) and 47.0 ps at FF, in both modes.

Stage balance, loads and the output formatter
---------------------------------------------

The looped stage carries the input mux and is the slower one, by 30 to 60 ps in every run, against the 86 ps that the plan estimated for the mux. In D4 unit 0's stage takes 744.5 ps and the loop 776.1 ps, a spread of 31.5 ps (limit 100 ps). The register loads in the ring, the arbiter and the address unit are at most 49 (``u_ring.fresh_lane_q[31]``), because the entry selects are copied per quarter lane in the RTL.

The output formatter keeps 67.8% of its cells in the east region, as in the released layouts. The rest are its stage slices and their 2-to-1 multiplexers at the node buffers' read ports: 496 cells on NB0's side and 286 on NB1's (the grade's final layout gives 367 and 418 by the same count). The cause is the formatter's structure in the RTL, which reads both node buffers into one stage, so the derivative keeps it.

Utilization
-----------

The own check holds utilization after routing under 48%, 2 points over the 46% start. The derivative's outline was fixed at exactly 46.0% of its first netlist, while the single-unit block's was fixed on a netlist 800 um2 larger than the one it now carries (44.3% start). The layout adds 1,398 um2 to the scan netlist, 2.8 points: repair buffers 639 um2 (7,469 cells, 8,308 of them placed by the timing-driven global placement), the clock tree 290, rebuilt logic 192 and hold cells 157. Release 1.2 added 1,252 um2 in the same way. Three attempts lowered it from 49.6% to 49.1% (the hold delay cells, kept), then nothing (area recovery) and 48.95% (placement without the timing-driven mode, at the cost of rebuilt logic). The miss stands in tb/pending as ``qujing_slh_r2/utilization``.
