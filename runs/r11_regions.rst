Regions for release 1.1
=======================

In F3 the floorplan placed the macros for a ring between the node buffers, but the cells were not fenced, and the placer put the ring west of NB0 with the controllers and the masked core between the buffers. We tried to hold the plan's order with region fences, measured why it fails, tried a re-planned order with the masked core guided into the centre, and in the end kept the plan's order on the gated netlist by sizing the ring region for the units that serve the ring, without fences (run X4 below).

All trial runs start from F3's scan-swapped database (synthesis unchanged, 84,791 cells) and run the flow's global placement, then detailed placement without repair and a global route at the flow's layer adjustment (0.25). Slack is setup at SS with ideal clocks before any repair, so it is only comparable between these runs. The flow runs R1 and R2 go on through repair and the clock tree to the router.

Cause
-----

The placer's region fences are closed to every cell outside the region's group, whatever the region type. Cells that no unit name covers (the glue logic of the top, the node buffer wrappers where unfenced, and the buffers that repair adds) are kept out of the fence, and a fence held through legalization pushed the glue that global placement had left inside it up to 166 um away, into a heap at the region's border under NB0. Fences were therefore released before legalization in every later trial.

The plan's order fails on the netlist itself. The ring, the arbiter and the address unit share 7,383 nets with the rest of the block (the controllers, the seed store and the glue), the masked core only 3,082. Put between the node buffers, the ring must reach the west over or under NB0, and the router reported up to 634% of capacity at NB0's pins:

::

  [WARNING GRT-9012] 19% of the die asks for more than detailed routing can fill, up to 634% near (176.7, 136.8) um.

With the masked core in the centre instead, the cut across NB0 carries the 3,082 nets. A fence held for the whole of global placement still cost 8% of wire over the unfenced run, so the guide holds the masked core only until an overflow of 0.3 and then releases it.

Trials
------

.. list-table::
   :header-rows: 1

   * - run
     - fence
     - HPWL after global placement (um)
     - HPWL after legalization (um)
     - setup WNS / TNS at SS before repair (ps)
     - global route
     - cells in region
   * - T0
     - none, F3's order (NB0 MY)
     - 1,188,441
     - 1,194,884
     - -109.8 / -2,961
     - 1,742 edges over the adjusted capacity, all with free tracks
     - masked 98.4%, ring 96.2% (F3's place.def, re-planned regions)
   * - T1
     - plan: ring, arbiter, address unit between the buffers, output formatter east, held through legalization
     - 1,462,071
     - 1,520,399 (largest move 114 um)
     - -827.5 / -278,104
     - 31% of the die over capacity, up to 502%
     - not measured
   * - T2
     - plan, region borders on the buffers' centre lines, released before legalization
     - 1,448,497
     - 1,458,139
     - -120.0 / -3,912
     - 19% of the die over capacity, up to 634% at NB0's pins
     - not measured
   * - T3
     - plan's ring fence only, output formatter free
     - 1,484,019
     - 1,494,583
     - -766.4 / -54,779
     - 34% of the die over capacity
     - not measured
   * - T4
     - masked core in the centre for the whole placement, NB0 R0
     - 1,290,228
     - 1,295,977
     - -232.1 / -46,191
     - 6,655 edges over, all with free tracks
     - not measured
   * - T5
     - as T4 with NB0 MY
     - 1,318,253
     - 1,324,337
     - -142.2 / -4,206
     - 6,255 edges over, all with free tracks
     - not measured
   * - T6
     - as T4 with the arbiter, the wrappers and the output formatter in the centre too
     - 1,348,717
     - 1,353,786
     - -200.9 / -29,849
     - 10,144 edges over, all with free tracks
     - not measured
   * - T7
     - none, NB0 R0
     - 1,166,041
     - 1,172,637
     - -131.7 / -4,915
     - 1,706 edges over, all with free tracks
     - masked 98%, ring 97% (by cell origin)
   * - T8
     - masked core in the centre for the initial placement only, NB0 R0
     - 1,151,094
     - 1,157,816
     - -162.7 / -6,352
     - 1,462 edges over, all with free tracks
     - masked 98%, ring 96% (by cell origin)
   * - T9
     - masked core in the centre until overflow 0.3, NB0 R0
     - 1,188,716
     - 1,195,055
     - -50.8 / -895
     - 1,980 edges over, all with free tracks
     - masked 99%, ring 100% (by cell origin)
   * - T10
     - as T9 with NB1 MY as well
     - 1,200,331
     - 1,206,760
     - -206.6 / -17,660
     - 1,326 edges over, all with free tracks
     - not measured

We took T9 into the flow: the best slack before repair, wire equal to F3's, and routes with free tracks.

Flow runs
---------

R1 is T9 in the flow, with the region widths taken from the masked core's area, which moves NB0 5.94 um west (x = 140.62 um). Placement closed, but global routing stopped:

::

  [WARNING GRT-1285] 4567 nets must cross the edge of the area from (0.0, 0.0) to (173.3, 159.0) um,
    but at these settings the router counts 3556 tracks across it, so the route can't finish.
  [ERROR GRT-0116] Global routing finished with congestion.

The cut at 173.3 um is NB0's east edge. R2 keeps NB0 mirrored (MY) as in F3 and changes nothing else. Placement improved on F3, but global routing stopped on the same cut, so the orientation is not the cause:

::

  [WARNING GRT-1285] 4510 nets must cross the edge of the area from (0.0, 0.0) to (173.3, 159.0) um,
    but at these settings the router counts 3570 tracks across it, so the route can't finish.

The trials placed NB0 where F3 has it (x = 146.56 um), and T9 routed globally with free tracks there, though without repair and clock tree. The likely cause is the 5.94 um move of NB0, which narrows the west region and moves the cut, but that is not yet shown by a run.

.. list-table::
   :header-rows: 1

   * - figure
     - F3 (unfenced)
     - R1 (guide, NB0 R0)
     - R2 (guide, NB0 MY)
   * - HPWL after global placement
     - 1,188,441 um
     - 1,201,314 um
     - 1,182,831 um
   * - setup WNS / TNS at SS after placement and repair
     - +35.1 ps / 0
     - +33.5 ps / 0
     - +79.4 ps / 0
   * - HPWL after placement
     - 1,181,196 um
     - 1,243,715 um
     - 1,181,940 um
   * - global route
     - 1,397 edges over after repair, all with free tracks
     - stopped, GRT-0116
     - stopped, GRT-0116
   * - setup at SS and hold at FF at global route, before repair
     - +24.0 ps, -51.6 ps
     - not reached
     - not reached
   * - wire length after detailed routing
     - 1,332,187 um
     - not reached
     - not reached
   * - masked core in the centre, ring in the west (check)
     - 98.4%, 96.2%
     - 99.3%, 99.8%
     - 99.0%, 100.0%

On the gated netlist
--------------------

The trials above ran on release 1.0's netlist. Once the gated RTL was merged (synthesis 75,277 cells, 181 clock gates), we ran the flow through detailed routing four times at 4 threads, from the same synthesis and with the same stitch and tree scripts, and compared them at global route.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - setup at SS on global routes, before and after repair
     - global route
     - units in their regions (borders on the buffers' centre lines)
   * - X0
     - release 1.0's widths (ring region for the ring, arbiter and address unit: west 125.2, ring 64.3 um), NB0 MY, unfenced
     - -161.6 ps, -78.5 ps
     - routed, after an overflow of 3,701 on the first pass
     - masked core west 99.2%, ring 94.0%, address unit 66.6%, controllers 88 to 92% in the ring region (NB0's west edge as border)
   * - X1
     - guided centre for the masked core (west 113.9, centre 75.6 um), NB0 MY
     - not reached
     - stopped (GRT-0116): 4,867 nets across the line at x = 167 um, 3,363 tracks
     - not measured
   * - X2
     - as X1, NB0 R0
     - not reached
     - stopped (GRT-0116)
     - not measured
   * - X3
     - as X0, NB0 R0
     - -268.7 ps, -139.4 ps
     - routed
     - not measured
   * - X4
     - the controllers counted into the ring region (west 103.0, ring 86.5 um), NB0 MY, unfenced
     - -4.5 ps, +17.1 ps
     - routed, router violations 0
     - masked core west 97.0%, ring 100.0%, address unit 99.6%, sign 99.6%, verify 100.0%, keygen 100.0%, output formatter east 66.9%

X4 is the floorplan of release 1.1. The controllers drive the ring's jobs and the address unit in every cycle, and with their area counted into the ring region the placer keeps the whole dispatch between the node buffers, and the masked core and the input port west of NB0, without any fence. With NB0 turned to R0 (X3), its pins face the masked core instead of the ring, and setup on global routes fell by another 60 ps. The output formatter keeps a third of its cells west of NB1's centre line, beside NB1's pins, whose read data it takes; it has fewer than 3,000 cells and the floorplan check does not judge it.

The guided and fenced trials stay as the measured reason why the plan's order is not enforced by fences: on this placer a fence is closed to every cell outside its group, and each one tried left a routing cut at a node buffer that the router could not close.

Not run
-------

Neither R1 nor R2 routed, so neither reached fill, the final database, power, hold after routing or sign-off. X0 to X4 were judged at global route and detailed routing only, at 4 threads; the release flow runs at 8. A run that keeps F3's macro positions with the guide was not made, since X4 kept the plan's order without one.
