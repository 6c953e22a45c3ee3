Release 1.5, first layouts: three mends (R16)
=============================================

These are the layouts of release 1.5's first three mends, which the integrated run R16 judged. The fourth mend and the layouts that replaced these are in runs/r17_layouts.rst. Release 1.5 first mended three faults in rtl/ (a short segment that ends on a node boundary, a COMMAND write taken at the first control edge of a core reset, and the arbiter's issue multiplexer, DR2-7). Synthesis is flat, so the small change moved cells across the whole netlist (the derivative's count went from 84,391 to 84,128), and every product was laid out again from synthesis. This note gives what the first layouts of the mended RTL showed and what changed in the flow because of it. Figures marked "sign-off" come from ``signoff run CONFIG --only slack,electrical`` on the DEF named; the others are the flow's final reports at SS in func. The released layouts rebuild from 7c7e2b9 on this machine byte for byte (release 1.1.1's final DEF 3e3d2a53, the derivative's D6 cedce312).

Release 1.2
-----------

The first layout of the mended RTL read +11.6 ps in the flow and **+2.4 ps** in sign-off, against the goal of +20 ps. Every path under +20 ps ran from ``m_axis_tready`` into the output queue, and each had 51 ps of hold buffers, 18 ps of them on the port's own net ahead of its input buffer. The pin placer had also moved the pins: 509 lines of pin shapes in the LEF differed from release 1.2's, which the outline and pins of a drop-in replacement do not allow.

- Pins are placed from release 1.2's own LEF (``PIN_LEF``), as the grade and the derivative already did.
- Every stage after the tree reads its constraints after its wires (``SDC_AFTER_PARASITICS`` now defaults to 1), so the port budgets count from the register that sign-off picks (runs/r15_correlation.rst).
- The net between a port and its buffer is kept from repair (``PORT_NETS_KEPT``), so hold padding goes behind the buffer.

With these, the flow read +31.9 ps and sign-off **+33.2 ps** setup, +11.3 ps hold at FF (final DEF 790f390a…).

The 1.125 GHz grade
-------------------

The first layout met timing in sign-off (+23.7 ps setup, +11.3 ps hold) but failed the electrical check: ``m_axis_tready`` reached six cells with no buffer, because the repair had rebuilt its port buffer into the logic behind it. With the two new defaults above, the grade's layout ended at -30.4 ps in the flow, on NB1 address paths carrying four hold buffers each. The grade therefore keeps both settings off (flow/settings_1125.mk), and the routed design's first pass now puts a buffer back at the pin of any input that reaches a cell other than a buffer. On the grade that added one buffer and rerouted 119 nets. The flow read +16.2 ps and sign-off **+20.5 ps** setup (goal +10), +11.3 ps hold, electrical passed (final DEF 05fe9a38…).

The two-unit derivative
-----------------------

The first layout of the mended RTL placed the ring west of NB0 and the masked core east of it, the mirror of the plan and of D6. Global routing overflowed 5,160 edges against D6's 1,318, and the flow ended at -29.9 ps with one clock pin at 139 ps against the 80 ps cap.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - overflowing edges, global route
     - setup, flow final
     - setup, sign-off
     - worst clock-path transition
   * - D6 (1.4.1)
     - released RTL
     - 1,318
     - +22.8 ps
     - +32.7 ps
     - 72.8 ps
   * - first
     - mended RTL, 1.4.1's settings
     - 5,160
     - -29.9 ps
     - not run
     - 139.2 ps
   * - regions
     - the ring, or the ring and the masked core, held in regions
     - 7,467 and not placed
     - not routed
     - not run
     -
   * - start
     - the masked core and the ring start spread over their columns
     - 4,997
     - -19.0 ps
     - not run
     - 104.9 ps
   * - density 0.62
     - as start, density 0.62
     - 6,103
     - -93.5 ps after repair at global route, stopped there
     - not run
     -
   * - price
     - as start, ``REPAIR_AREA_PER_PERIOD`` = 10
     - 5,204
     - +6.7 ps
     - +11.1 ps
     - 123.4 ps
   * - price, all ends
     - as price, the repair closing every end within reach
     - 5,282
     - +2.2 ps
     - not run
     - 92.0 ps
   * - D7
     - as price, routed clock mend at 70 ps, routed setup repair towards 20 ps with hold held
     - 5,204
     - +11.5 ps
     - +13.7 ps
     - 77.4 ps

- Regions close their boxes to every other cell in this placer, so a region for the ring pushed the address unit and the controllers to both sides of it, and one for both units left 223% of the rest's area for the strip east of NB1. Neither was kept.
- Spreading the masked core west of NB0's east edge and the ring between NB0's east edge and NB1's before the placer starts (``WEST_START``, ``RING_START``) gave the plan's arrangement again (masked core at x 33 to 128 um, ring at 183 to 269 um, p5 to p95), but the congestion stayed. About half of the overflowing nets are the ring's, six times as many as in D6, so the cause is the ring's new netlist more than its place. Keeping the derivative's port nets, whose buffers are delay cells, made the repair after routing end 65 ps worse, so the derivative leaves them free.
- The repair after routing stopped at a price of 2.9% of area for 1% of the period with 23,000 um2 free; at 10% it went further.
- Routed around the congestion, clock wires of the address unit's leaves went over the cap. The routed design's first pass mends clock loads over 70 ps on the extracted wires as the tree stage does, then repairs setup on the extracted wires, routing and extracting again after each round, with hold held at 12 ps (the layout tool's hooks, tools/). Setup repaired before the hold pass was lost again to hold buffers (-5.1 ps).
- A routed repair aimed at 30 ps instead of 20 ended at +14.4 ps in the flow, 2.8 ps over D7, still short of the goal; it was not judged by sign-off and not kept.

In the integrated run R16 (runs/release.rst, release 1.5) sign-off judged D7 at +13.7 ps setup and +13.0 ps hold at FF, and at **72.34 mW** on the workload against the 70 mW goal (D6: 68.20 mW). The wire length grew from 1.24 to 1.53 million um (24%) with the congestion, and utilization after routing from 48.9% to 49.4%, so both goals that D6 met with a margin of 2 to 13 ps and 1.8 mW are missed.

D7 misses the derivative's setup goal of +20 ps at sign-off by 6.3 ps. The three paths under +20 ps run from ``m_axis_tready`` to the output queue's head entry gates (+13.7 and +17.2 ps) and OUT1's address (+18.4 ps); every other path has +24 ps or more.

The cause was found only with the next layouts (runs/r17_layouts.rst): the derivative's synthesis had never read its constraints, so D6's and D7's netlists were built for area with no clock.
