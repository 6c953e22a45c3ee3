Release 1.5: layouts of the four mends (R17)
============================================

Release 1.5's fourth mend (875bdcf) has the register file announce TREE_LO and TREE_HI writes apart, so the core replaces only the word written. It adds one clock gate and one announcement register to rtl/, and every product was laid out again from synthesis. Figures marked "sign-off" come from ``signoff run CONFIG --only slack,electrical,power`` on the DEF named; the others are the flow's final reports at SS in func. The integrated run R17 judged the layouts kept here (runs/release.rst, 1.5).

Release 1.2's product
---------------------

The first layout of the four mends, with R16's flow, read +0.7 ps in the flow and **+7.9 ps** in sign-off. Its worst path ran from ``m_axis_tready`` to OUT1's chip enable through two pairs of hold buffers and an AND2x2 that drove 26 fF at 168 ps of slew.

.. code-block:: text

   hold10517/Y (BUFx4_ASAP7_75t_L)        25.94  1062.81 ^
   u_stream_out._2248_/Y (AND2x2_ASAP7_75t_L)  84.65  1147.46 ^
   u_stream_out.u_out1.u_macro/ce_in            3.99  1151.45 ^
                                                       0.73   slack (MET)

The routed design's first pass now repairs setup on the extracted wires towards a margin, with hold held, as the derivative's already did (``ROUTED_SETUP_MARGIN``, default 30 ps in flow/settings.mk).

.. list-table::
   :header-rows: 1

   * - layout
     - setup, flow
     - setup, sign-off
     - hold at FF, flow
   * - R16's flow
     - +0.7 ps
     - +7.9 ps
     - +12.1 ps
   * - routed repair towards 20 ps
     - +20.1 ps
     - not run
     - +14.3 ps
   * - routed repair towards 30 ps (kept)
     - +35.6 ps
     - **+42.0 ps**, hold +13.9 ps, 48.6 mW
     - +14.3 ps

The capture ECO then ran on it as before. The kept layout's final DEF is 07fdc267…, with utilization 47.3% and 5.4% SLVT.

The synthesis fault
-------------------

The derivative's first layout of the four mends ended at -100.3 ps in the flow, on paths from ``m_axis_tready`` into the output queue through 25 cells, and its global routes left an overflow of 6,551 after the repair. Its synthesis log had the cause (tools/logs/r2_synthesis_constraints.txt): synthesis could not read the file that the derivative's SDC sources, only warned, and built the 84,563 cells with no path timed.

The grade's and the derivative's SDCs source the base files by their path from the project root, and synthesis was allowed to read only the SDC's own folder. So the derivative's netlists since release 1.4 (D1 to D7) were built for area with no clock, and the grade's since release 1.3 without its port budgets and block settings. The layout stages, which run from the project root, read the same files whole, so only synthesis was affected. Synthesis now reads from the project root too (447d839), and a log with a constraint line that synthesis could not run stops the build (acc2aaf). Release 1.2's netlist is unchanged by this, because its constraints live in the folder that synthesis read.

The 1.125 GHz grade
-------------------

With its port budgets read, the grade's synthesis estimated the 888 ps clock missed by 9 ps (75,491 cells). Its layout read +11.9 ps in the flow and **+20.8 ps** in sign-off, hold +11.4 ps at FF, electrical passed (final DEF 816ac880…). Its flow settings did not change.

The two-unit derivative
-----------------------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - overflow after the repair's global routes
     - setup, flow
     - setup, sign-off
     - power, sign-off
   * - D7 (R16)
     - three mends, netlist built for area
     - 4,367
     - +11.5 ps
     - +13.7 ps
     - 72.34 mW
   * - D8
     - four mends, D7's flow
     - 6,551
     - -100.3 ps
     - not run
     - not run
   * - D9
     - synthesis against the clock (84,414 cells), units seeded as in D7
     - 4,235
     - -66.3 ps
     - not run
     - not run
   * - D10
     - as D9, the placer from its own start
     - none
     - +31.9 ps
     - +35.9 ps, hold +13.9 ps
     - 69.61 mW
   * - D11
     - as D10, density 0.73
     - none
     - +44.1 ps
     - +45.6 ps, hold +9.9 ps
     - 68.45 mW
   * - D12 (kept)
     - as D10, density 0.76
     - none
     - +38.0 ps
     - **+37.5 ps**, hold +14.1 ps
     - **68.37 mW**

- The seeding of the masked core west of NB0 and the ring between the node buffers (D7's ``WEST_START`` and ``RING_START``) was written for a netlist that the placer mirrored. The netlist synthesized against its clock places in the plan's arrangement from the placer's own start, with the controllers and the address unit north between the node buffers, and the placement's wire estimate fell from 1.43 to 1.11 million um. The seeding was taken out of the flow.
- D10 met its goals but failed the floorplan check: 10.7% of the ring's cells lay past NB1's centre line (89.3% in its region against 90%). Density 0.73 kept 91.3% and 0.76 kept 95.0%. D11 had the best setup, but its hold at FF (+9.9 ps) was the closest to the 8 ps goal and its stage spread 95.3 ps of the 100 ps limit. D12 was kept: stage spread 82.0 ps, utilization 48.6% after routing, 8.4% SLVT, wire 1.22 million um (D7: 1.53).
- The global router still flags about 7,800 edges over their adjusted capacity in D12 (D6: 1,318), all with free tracks, and the repair's reroute leaves no overflow. The router's DRC is clean.

D12's final DEF is 030da741…. Its utilization after routing (48.6%) stays over the own ceiling of 48% (tb/pending).
