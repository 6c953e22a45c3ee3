First routed layouts (R0, R1)
=============================

R0 took the one-unit design at f5040ea from a clean clone through the clock tree, routing, fill and GDS in 308 s on 8 threads (synthesis 35 s, placement stages 64 s, tree 37 s, routing 119 s of which detailed routing 60 s, fill 4 s, final database and views 29 s, GDS 17 s).

- The tree is built for the slow corner with ``-max_skew 25`` and the SRAM clock pins off the net. Each SRAM clock pin loads 25 fF; hung straight on a leaf net it dragged the entropy port's registers 110 ps late, so each SRAM gets its own buffer fed from the branch above its nearest leaf, and its clock arrives at about 285 ps with the registers.
- After the tree the SDC is read again with the tree built, and setup and hold are repaired with SS and FF loaded together; on global routes the order is hold, setup, hold.
- Global routing left 12,605 gcell edges over the adjusted capacity, with free tracks on every edge; detailed routing ended with 0 violations (12,544 at the first pass). ASAP7 has no antenna rules.

Sign-off's own timing on R0, read in separate runs per group:

::

  func  SS setup +55.4  hold +23.6
  func  FF setup +216.5 hold +6.4
  func  TT setup +158.8 hold +13.3
  shift SS hold -32.9   FF hold -20.2   TT hold -25.3

The shift misses were the scan_in paths into the five chain heads: they are false paths in the functional SDC, so the functional hold repair never saw them. R1 (a4eff7b) adds a stage that repairs hold in shift mode between the tree and routing. It added 1,947 hold buffers (0.7% of the area), more than needed, because its 15 ps margin also pads chain links that already met hold.

R1 from the flow's own extracted timing: SS setup +35.2, SS hold +19.5, FF setup +236.4, FF hold +8.2 ps; global routing left 4,554 edges over the adjusted capacity and detailed routing 0 violations. Sign-off's timing read func SS +54.9 setup and +21.1 hold, TT +164.5 and +13.3, before the run was stopped; shift mode and FF were not read.

Sign-off groups that ran to the end on R0: placement, grid, macros and LVS passed (the SRAMs are black boxes taken as their LEF pins; ASAP7 has no LVS deck, so metal and vias were traced to the cells' pins). The one whole run was killed after 894 s for lack of memory, beside a mutant proof and an equivalence job, so electrical, clocks, routing, DRC, power and IR, gatesim and the rest have not been judged on a routed layout yet.

A later run of sign-off's slack, clocks and electrical groups on R1 (``--only``, 690 s) read every mode and corner met:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +54.9
     - +21.1
   * - func
     - FF
     - +226.2
     - +8.1
   * - func
     - TT
     - +164.5
     - +13.3
   * - shift
     - SS
     - +5,512.8
     - +21.1
   * - shift
     - FF
     - +5,708.3
     - +8.1
   * - shift
     - TT
     - +5,637.5
     - +13.3

::

  PASS  slack        36 of 36 items passed, 692 s
  FAIL  electrical   12 of 13 items passed, 690 s
        fail port_buffers: 80 ports meet logic with no buffer or pad between: m_axis_tready, s_axil_araddr[10], ...

The port_buffers miss needs an input and output buffer at each switching port, which the flow does not insert yet. The clocks group had not ended when this record was written.
