Release 1.1 sign-off (R11)
==========================

Run R11 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of a63edae with an empty build folder, on 8 threads (65 min). Sign-off gave SIGNOFF OPEN: 29 checks passed, frozen, antenna, levels and record were not applicable, and the mutants' all draw failed at 80% (24 of 30, bar 85%), which stands in tb/pending. Every own check passed: reset outputs, utilization (47.2%), SLVT share (3.6%), register loads (worst 56), stage balance, clock slew, the scan flush and the acceptance read of the abstract (15 of 15 rules). runs/signoff.csv holds the recorded figures (a6574ba). The layout's DEF is byte-identical to the one built in the working tree at 16d00de, from which abstract/ was written.

The release is the same function, limits, clocks and outline as F3, with 181 clock gates, a re-planned region sizing and a hold ECO on the routed design. The changes, by class:

- Register banks that hold their value load through gates (the plan's Clock gating section, 148 new gates after synthesis swept three that drove nothing), so the flops' feedback multiplexers are gone. Synthesis gives 75,696 cells against 84,785.
- Each SRAM wrapper gates its macro's clock on the access enable.
- The controllers count into the ring region, so the placer keeps the plan's order without fences (runs/r11_regions.rst).
- The chains are stitched gate by gate, the SRAM clocks climb the tree through tap buffers, hold margins are set once per stage, and a hold ECO on the extracted routes replaces padding (runs/r11_hold_buffers.rst).
- The scan exit reset lasts eight core cycles, as specified (16d00de).

Against F3
----------

.. list-table::
   :header-rows: 1

   * - figure
     - F3 (aeccc45)
     - R11 (a63edae)
     - goal or limit
   * - power, workload at TT
     - 77.6 mW
     - 48.7 mW
     - at most 70.0 mW
   * - cell area (sign-off)
     - 15,115 um2
     - 14,045 um2
     - at most 14,300 um2
   * - utilization after routing (own check)
     - 49.4%
     - 47.2%
     - under 48%
   * - setup, SS, func and shift
     - +37.7 ps
     - +34.9 ps (``u_sign.node_to_sign[57]`` to ``u_sign.u_wots.checksum_q[8]``)
     - at least +20 ps
   * - hold, FF, func and shift
     - +9.5 ps
     - +10.7 ps (``u_arbiter.load_data_q[78]`` to ``u_nb1.u_macro/wd_in[78]``)
     - at least +8 ps
   * - hold, SS
     - +25.6 ps
     - +27.2 ps
     - met
   * - WOTS+ public key
     - 12,789 cycles
     - 12,789 cycles
     - unchanged
   * - synthesized cells
     - 84,785
     - 75,696
     - limit 100,000
   * - clock gates
     - 33
     - 181
     -
   * - clock tree cells
     - 966
     - 1,792
     -
   * - hold buffers
     - 6,445
     - 3,673
     -
   * - port register skew, SS
     - 8.2 ps
     - 10.9 ps
     - at most 47.1 ps
   * - clock slew, TT
     - 24.2 ps
     - 24.9 ps
     - at most 60 ps
   * - worst slew, SS
     - 0.255 ns
     - 0.210 ns
     - at most 0.32 ns
   * - static IR drop, TT
     - VDD 1.00%, VSS 1.23%
     - VDD 1.06%, VSS 1.10%
     - at most 3%
   * - SLVT share (own check)
     - 6.5%
     - 3.6%
     - at most 28%
   * - wire length
     - 1.33 m
     - 1.19 m
     -
   * - coverage, lines and branches
     - 98.7%, 96.9%
     - 98.7%, 96.9%
     - at least 90%
   * - mutants, all and control
     - 86.7% (26 of 30), 100% (20 of 20)
     - 80.0% (24 of 30), 85.0% (17 of 20)
     - 85%, 70%
   * - DRC, LVS
     - clean
     - clean (router 0; deck 258 rules)
     - clean

Power by class
--------------

From sign-off's instance table of R11 (``make power_breakdown``, scripts/power_breakdown.py, on the workload run at TT), in mW. The limits add 18.0 mW for the six macros in both runs.

.. list-table::
   :header-rows: 1

   * - class
     - F3
     - R11
   * - flops
     - 21.27
     - 12.76
   * - clock tree
     - 9.12
     - 5.99
   * - clock gates
     - 0.06
     - 0.13
   * - logic
     - 10.14
     - 9.98
   * - buffers
     - 0.77
     - 0.71
   * - hold buffers
     - 0.30
     - 0.04
   * - SRAMs
     - 17.98
     - 1.08
   * - instances
     - 59.64
     - 30.70
   * - with the macros' fixed share
     - 77.64
     - 48.70

By unit, the gated units fell most: the two stream ports from 7.40 and 7.15 to 0.67 and 0.67 (their SRAMs from 2.99 each to 0.26 to 0.28), the seed store from 3.18 to 0.23, the address unit from 4.57 to 1.80, the sign controller from 2.53 to 0.67, and each node buffer from 3.1 to 0.34 to 0.36. The ring (13.75) and the masked core (10.20), which F3 already gated, are where they were. The SRAM figures rest on the typical-only views, which charge clock power per edge, so they are estimates.

Sign-off's power line:

::

  power | total | pass | 48.7 mW on the run test=workload, mode func, corner TT
  goals | power_mw | pass | 48.696 (at most 70)
  goals | cell_area_um2 | pass | 14045 (at most 14300)

Timing lines:

::

  slack | setup/func/SS | pass | 0.034944 ns (at least 0), u_sign.node_to_sign[57]$_DFF_P_/QN to u_sign.u_wots.checksum_q[8]$_DFF_P_/D
  slack | hold/func/FF  | pass | 0.010724 ns (at least 0), u_arbiter.load_data_q[78]$_DFFE_PP_/QN to u_nb1.u_macro/wd_in[78]
  slack | hold/shift/FF | pass | 0.010724 ns (at least 0), u_arbiter.load_data_q[78]$_DFFE_PP_/QN to u_nb1.u_macro/wd_in[78]
  clocks | port_skew/func/SS/clk_core | pass | 0.010906 ns (at most 0.04705), 0 of 496 port registers over

Attempts before R11
-------------------

The first layout of the gated RTL kept release 1.0's region widths (X0) and was 78.5 ps short of setup on global routes; counting the controllers into the ring region (X4) gave +17.1 ps there (runs/r11_regions.rst). On X4's layout the flow's extracted hold at FF was +6.5 ps. A route margin of 18 ps instead of 12 brought it to +13.4 ps but took 8,362 hold buffers, so a hold ECO on the extracted routes was added (38 buffers, +12.0 ps). Two tree variants were then compared with sign-off's slack check: the SRAM clocks hung straight on higher branches (+56.3 ps setup, +11.0 ps hold, 3,468 hold buffers) and climbing through tap buffers (+57.5 ps, +11.3 ps, 5,113). The first failed sign-off's port skew on release 1.0's netlist (runs/r11_hold_buffers.rst, H4), so the tap buffers were kept, and R11's layout with them ended with 3,673.

Open and unchecked
------------------

- The mutants' all draw is 80%, under the bar of 85%. The testbench is locked for this release, and the two new survivors (8 and 13) are not seen at the ports by any of its runs (runs/mutants.rst, M6).
- The hold buffers into the SRAMs grew from 1,936 to 2,358, because each gated macro is clocked through its gate and a buffer behind it (runs/r11_hold_buffers.rst).
- The SRAM power, timing and IR figures are estimates, as before.
- The release run, ``signoff run --release`` in the same checkout, is recorded in runs/release.rst.
