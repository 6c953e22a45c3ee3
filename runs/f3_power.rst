F3 power by unit and class
==========================

Sign-off's instance power table of run F3 (aeccc45, the workload run at TT, 103.7 us) split by ``make power_breakdown`` (scripts/power_breakdown.py) on F3's final layout. Figures are in mW. Cells outside the hierarchy (the clock tree, hold and repair buffers) count to the unit of the first unit cell that they drive. The limits add a fixed 18.0 mW for the six macros (5.0 for each node buffer, 2.0 for each stream buffer), which no change to the design moves.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - clock tree
     - clock gates
     - logic
     - buffers
     - hold buffers
     - SRAMs
     - other
     - total

   * - u_ring
     - 5.794
     - 2.430
     - 0.058
     - 5.440
     - 0.085
     - 0.099
     - 0.000
     - 0.000
     - 13.907

   * - u_masked
     - 4.289
     - 1.065
     - 0.004
     - 4.448
     - 0.481
     - 0.089
     - 0.000
     - 0.000
     - 10.376

   * - u_stream_out
     - 0.917
     - 0.430
     - 0.000
     - 0.041
     - 0.039
     - 0.001
     - 5.975
     - 0.000
     - 7.404

   * - u_stream_in
     - 0.754
     - 0.367
     - 0.000
     - 0.009
     - 0.038
     - 0.003
     - 5.976
     - 0.000
     - 7.146

   * - u_addr
     - 3.013
     - 1.476
     - 0.000
     - 0.038
     - 0.020
     - 0.018
     - 0.000
     - 0.000
     - 4.565

   * - u_seeds
     - 2.061
     - 1.052
     - 0.000
     - 0.022
     - 0.003
     - 0.040
     - 0.000
     - 0.000
     - 3.177

   * - u_nb1
     - 0.000
     - 0.021
     - 0.000
     - 0.048
     - 0.031
     - 0.013
     - 3.016
     - 0.000
     - 3.129

   * - u_nb0
     - 0.000
     - 0.038
     - 0.000
     - 0.026
     - 0.023
     - 0.021
     - 3.013
     - 0.000
     - 3.121

   * - u_sign
     - 1.657
     - 0.852
     - 0.000
     - 0.013
     - 0.004
     - 0.001
     - 0.000
     - 0.000
     - 2.527

   * - u_verify
     - 1.124
     - 0.531
     - 0.000
     - 0.026
     - 0.024
     - 0.000
     - 0.000
     - 0.000
     - 1.706

   * - u_keygen
     - 0.708
     - 0.321
     - 0.000
     - 0.006
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 1.035

   * - u_arbiter
     - 0.422
     - 0.209
     - 0.000
     - 0.002
     - 0.002
     - 0.001
     - 0.000
     - 0.000
     - 0.635

   * - u_entropy
     - 0.176
     - 0.101
     - 0.000
     - 0.001
     - 0.001
     - 0.005
     - 0.000
     - 0.000
     - 0.284

   * - u_regs
     - 0.134
     - 0.101
     - 0.000
     - 0.007
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.244

   * - u_command
     - 0.181
     - 0.054
     - 0.000
     - 0.005
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.241

   * - u_clocks
     - 0.036
     - 0.075
     - 0.002
     - 0.007
     - 0.012
     - 0.005
     - 0.000
     - 0.000
     - 0.137

   * - top
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.001

   * - all
     - 21.265
     - 9.123
     - 0.064
     - 10.140
     - 0.765
     - 0.299
     - 17.980
     - 0.000
     - 59.636

   * - cells
     - 16484
     - 966
     - 33
     - 72724
     - 3444
     - 6445
     - 6
     - 172065
     - 272167

The flops take 21.3 mW and the clock tree 9.1 mW. The six SRAMs take 18.0 mW in their typical views, nearly all of it clock power, charged at every core clock edge whether the macro is accessed or not. The table holds 6,445 hold buffers (0.3 mW, but about 4% of the cell area) and 33 clock gates. The script's last line reads: ``instances 59.636 mW, fixed macro share 18.000 mW, total 77.636 mW``, and sign-off reported 77.6 mW.
