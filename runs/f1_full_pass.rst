First full pass (F1)
====================

F1 is the first whole sign-off run on one layout: ``make signoff`` on the frozen RTL (5d0b947) with the flow of 0573af1, which buffers every port. The flow took 3 min 45 s on 8 threads from synthesis to GDS and the picture. The sign-off run took 57 minutes, alone on the machine.

::

  SIGNOFF FAIL qujing_slh (not signed off): 23 passed; failed: gatesim, ir, drc, electrical, record;
    open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: synth_cells=85021 die_area_um2=49894 core_area_um2=47870 cell_area_um2=15062
    power_mw=77.001 period_ns=0.941 setup_slack_ns=0.036697 hold_slack_ns=0.007749

Before this run the register loads were fixed in the RTL. On the placed layout of 88ca8f3 the output push register of the arbiter drove 126 loads and its buffer select 96, against 64. Each now has a copy per 16-bit slice of the output item, and the block assembly's start select a copy per byte. The worst register in the ring, the arbiter and the address unit drives 52 loads on the F1 layout (``make check_loads`` on the final DEF).

Failing items by class
----------------------

.. list-table::
   :header-rows: 1

   * - class
     - F1
     - cause
     - next
   * - timing, func (SS, TT, FF)
     - met: setup +36.7 ps at SS, hold +7.7 ps at FF
     -
     -
   * - timing, shift (SS, TT, FF)
     - met: hold +16.0 ps at SS, +7.7 ps at FF
     -
     -
   * - electrical
     - slew 0.439 ns against 0.32 on 10 pins at SS, both modes; port buffers pass (0 ports without one)
     - the scan_mode tree: its constraints hold it constant, so the flow never repaired its slew
     - repair and report with scan_mode free (2c48f75)
   * - clocks
     - pass; port skew 9.7 ps at most, clock slew 30 ps at TT
     -
     -
   * - routing, antenna
     - routing passes (0 opens, 0 shorts, nothing above M7); ASAP7 has no antenna rules
     -
     -
   * - DRC
     - 45 of M7.W.2 (M7 wider than 0.64 um) and 465 of V6.S.1-2-3 (V6 spacing), in the 103 windows that the deck ran on
     - the power grid stacked vias from M6 to M9, which left M7 pads as wide as an M9 strap
     - M7 straps of 0.544 um, with spread cuts from M6 to M7 and from M7 to M8
   * - LVS
     - pass (the SRAMs are black boxes; ASAP7 has no LVS deck, so metal and vias were traced to the cells' pins)
     -
     -
   * - power, IR
     - power 77 mW (workload run, TT); static drop 3.54% on VDD and 3.51% on VSS against 3%
     - the drop peaks over the ring at the south edge (24.8 mV), with M5 and M6 straps every 10.8 um feeding thin rails
     - M5 and M6 straps every 5.4 um
   * - equivalence
     - pass (16,478 registers, 110 outputs, 834 macro inputs); RTL against netlist passes, with 18 of 50,342 points resting on random cycles
     -
     -
   * - gatesim
     - synthesized netlist passes every run; the routed netlist fails the scan run
     - the bench expected scan_out low one sample beyond the wipe's last shifting edge
     - bench corrected (12af3e3)
   * - coverage
     - lines 98.7%, branches 96.5%
     -
     -
   * - mutants
     - 22 of 30 (bar 26); control 19 of 20 (bar 14)
     - see mutants.rst
     - more bench tests
   * - record
     - runs/signoff.csv had no row
     - a first run with ``--record`` is needed
     - record the next whole run

Own checks
----------

``make signoff`` ran the own checks on the final database after sign-off:

- unknown control outputs after reset: pass (26 outputs, both release phases);
- utilization: failed at 97.1%, because the check counted filler and decap cells. It now counts cells, taps and macros only (a63c2cc), and F1 then reads 49.3% against the 50% ceiling;
- SLVT share: 5.1% of 99,453 logic cells (limit 28%);
- register loads: worst 52 (limit 64);
- stage balance: one round unit, 731.4 ps on its loop, spread 0;
- clock slew: neither SDC limits clock-path transition, so there is nothing to measure; sign-off's clock slew at TT was 30 ps against 60;
- scan flush on the stitched netlist: pass.

Trial T1
--------

T1 rebuilt the layout from a clone at 2c48f75 (scan_mode repaired free of its case analysis) with the power grid of 8d6a14d (M7 straps of 0.544 um under the M8 and M9 mesh, cuts spread from M6 to M7 at 0.078 um and from M7 to M8 at 0.114 um, M5 and M6 straps every 5.4 um). Sign-off's drc, ir, electrical and slack groups ran on it (``--only``, 40 minutes, most of it waiting for memory):

.. list-table::
   :header-rows: 1

   * - item
     - F1
     - T1
   * - worst slew at SS
     - 0.439 ns, 10 pins over 0.32
     - 0.275 ns, none over
   * - DRC deck, judged rules
     - 510 markers
     - 0
   * - static IR drop VDD / VSS
     - 3.54% / 3.51%
     - 1.09% / 1.13%
   * - func SS setup
     - +36.7 ps
     - +24.6 ps
   * - hold at FF
     - +7.7 ps
     - +8.6 ps

The worst setup path moved to the output stream's ready input (m_axis_tready to item_ready_q). The deck runs on 103 of the die's 512 windows in each run, so a rule broken only elsewhere would not show.
