Placement at 941 ps (P3)
========================

P3 is the one-unit design at 52f597c, built from a clean clone with ``make place`` (synthesis, floorplan, power grid, scan swap, global placement, stitching of 16 chains, repair and detailed placement) in 2 minutes on 8 threads.

The core is 307.80 x 153.90 um, sized for 46% with the scan netlist's cells (13,355 um2) and the six macros (8,395 um2). After placement, with taps and repair, utilization is 48.1% and the floorplan check passes (16 chains of 992 or 993 flops, pins on their sides and layers, macro orientations). Setup at the slow corner is met everywhere:

::

  worst slack max 59.61
  tns max 0.00
  Design area 22764 um^2 48% utilization.

.. list-table::
   :header-rows: 1

   * - path
     - worst slack (ps)
   * - ring loop (unit 0 through its round and input mux back to unit 0)
     - +133.8
   * - node read (u_nb1 read data to unit 0's state)
     - +224.6
   * - digest capture (unit 0 to the message-digest register)
     - +192.3
   * - clk_core overall (stream-out queue pointers)
     - +59.6
   * - clk_ctrl (register file)
     - +886.0

The ring's round maps theta's parities onto full-adder cells used as XOR3 (about 120 ps each), which sets the loop at about 756 ps of arrival. Hold and the shift mode were not timed, since there is no clock tree yet.

.. image:: p3_placed.png
