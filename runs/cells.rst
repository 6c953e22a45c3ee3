Cells per unit
==============

Counts are synthesized cells at the slow corner before scan insertion, from ``build/synth/cells_by_unit.txt`` of run P3 (52f597c, R = 1), against the plan's estimates. "top" holds the gates of small modules that synthesis flattened into the top (mostly the node-buffer port multiplexers and u_clocks' glue).

.. list-table::
   :header-rows: 1

   * - unit
     - cells (P3)
     - plan
   * - u_ring (R = 1)
     - 17,433
     - 22,000 at R = 2
   * - u_masked
     - 29,064
     - 14,000
   * - u_addr
     - 6,116
     - 4,000
   * - u_sign, u_verify, u_keygen
     - 4,504 + 4,111 + 1,677
     - 4,000
   * - u_seeds
     - 4,055
     - 1,800
   * - u_stream_in, u_stream_out, u_entropy
     - 2,290 + 3,002 + 308
     - 2,200
   * - u_command, u_arbiter
     - 1,147 + 758
     - 500
   * - u_regs
     - 653
     - 1,500
   * - u_clocks
     - 53
     - 100
   * - u_nb0, u_nb1 wrappers
     - 481 + 481
     -
   * - top
     - 7,280
     -
   * - total
     - 83,413
     - 50,000

At two round units (P1) the ring took 25,307 cells and the total was 91,543.
