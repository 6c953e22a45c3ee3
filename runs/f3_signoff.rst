Sign-off run F3
===============

F3 is the sign-off of the block on its final outline, a die of exactly 2:1 (318.06 x 159.03 um) around the core fixed at the RTL freeze (309.42 x 154.71 um). It took four attempts. F3a and F3b ran ``make signoff`` in the working build and F3c from a clean checkout; F3 itself is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of aeccc45 with an empty build folder.

F3a: the scan flush found a short scan exit reset
-------------------------------------------------

F3a ran at c3f92d7: the 2:1 die, the seed store's tkeep change (176549a), the stall run and the faults. Sign-off itself did not finish. Another sign-off run was started on the machine by mistake at the same time, and the kernel killed F3a's process for memory after 941 s, when 15 checks had passed and 3 were not applicable, slack and electrical among the passed. The own checks then ran, and the scan flush failed on the stitched netlist:

::

  scan flush: every chain returns its pattern after exactly its length, 1029 cycles
  FATAL: tests/scan/scan_flush_tb.sv:157: scan flush: FAIL, a command reads busy after scan exit at 53650000

A copy of the bench that printed the command registers in the sixteen cycles after scan exit showed the cause. The register file's command request (``u_regs.cmd_valid_q``) held a 1 from the scan pattern. Leaving scan mode asserted both internal resets for two core cycles, but the register file resets on control clock edges and takes the reset only at its second one, through its registered copy (``ctrl_rst_n_q``). The core domain left reset at the third core cycle, while the request was still high, and started a command:

::

  cycle  regs.busy  cmd.busy  regs.ctrl_rst_n_q  cmd.cmd_valid_q  regs.cmd_valid_q
  0      1          1         0                  1                1
  1      1          0         0                  0                1
  2      0          1         1                  1                0
  3..15  0          1         1                  0                0

F2 had passed the same bench because its scan pattern left a 0 in that register. The fix (5a1109e) holds both internal resets for six more core cycles after scan mode ends, eight in all, with six stages kept out of the chains (``exit_hold_noscan_q``), so they are full when scan mode ends. The register file is then reset two control clock edges before the core leaves its reset. With it the flush passed with seeds 1 to 5. The change is listed in the README's RTL freeze section and as CL-1 in doc/design_review.rst.

F3b: SIGNOFF PASS with 1.8 ps of shift hold
-------------------------------------------

F3b ran ``make signoff`` at cf24919, with the scan exit change, the constraint files arranged by clock and interface, the hand-off views and the committed abstract. It passed in 61 minutes, alone on the machine:

::

  SIGNOFF PASS qujing_slh: 31 passed; not applicable: frozen, antenna, levels
  figures: ... setup_slack_ns=0.028917 hold_slack_ns=0.001812 ...

Every own check passed, the scan flush and the acceptance read of the abstract included. The worst hold was in shift mode at FF:

::

  hold/shift/FF | 0.001812 ns (at least 0), scan_in[4] to u_ring.digest_q[11]$_DFF_P_/SI

The flow repairs hold from scan_in into the chain heads in shift mode once, after the tree (flow/eco.tcl), with a margin of 15 ps on placement estimates. At that stage the worst shift-mode hold at FF was exactly the margin, 15.00 ps, with this path among the closest. Its net from the scan-in gate at the south edge to the chain head in the ring carries about 15 fF, and after routing and extraction only 1.8 ps was left. The margin went up to 30 ps (13e951e). On the resulting layout sign-off's slack check gave +14.6 ps of hold at FF in both modes and +36.8 ps of setup at SS.

F3c: the own utilization check failed
-------------------------------------

F3c ran ``make signoff SIGNOFF_FLAGS=--record`` on that layout from a clean checkout of 5246600 with an empty build folder. Sign-off passed (30 checks, record not applicable), but one own check failed:

::

  SIGNOFF PASS qujing_slh: 30 passed; not applicable: frozen, antenna, levels, record
  utilization: cells 16458.3 um2, taps 143.4 um2, macros 8395.0 um2, core 47870.4 um2, fill 21507.2 um2 not counted
  utilization: 52.2% (start target 46%, ceiling 50%)
  utilization: FAIL

The margin had gone to every shift-mode hold path, the links between scan flops included, and the repair after the tree inserted 18,721 hold buffers, against 2,085 with the fix below. The cell area grew from 15,123 to 16,458 um2 and power from 77.7 to 79.1 mW. The fix (f075789) returns the margin to 15 ps and gives the 16 paths from scan_in into the chain heads the extra margin alone: in that repair only, scan_in may change 15 ps earlier than the shift constraints allow. The repair then inserted 2,085 buffers and utilization is 49.4%. Its runs/signoff.csv was not kept.


F3: the record run
------------------

F3 ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of aeccc45 with an empty build folder: the flow from synthesis to the hand-off views, the whole sign-off and the own checks, in 71 minutes. The final DEF is byte-identical to the one built in the working folder from the same commit, and the rebuilt check found the committed abstract equal to the views that the run built.

::

  SIGNOFF PASS qujing_slh: 30 passed; not applicable: frozen, antenna, levels, record
  figures: bench_cycles=1.0231e+05 bench_wots_pk_cycles=12789 bench_round_units=1 synth_cells=84785
    die_area_um2=50581 core_area_um2=47870 cell_area_um2=15115 wire_length_um=1.3322e+06
    power_mw=77.636 period_ns=0.941 setup_slack_ns=0.037691 hold_slack_ns=0.00951
    timed_endpoints=83390 exceptions=5 excepted_endpoints=20 max_delays_ns=0.941 wots_pk_slots=532.88

Record is not applicable because the run wrote runs/signoff.csv (committed as 2d9e9d6). The release run that followed in the same checkout is in release.rst.

Figures by class, F2 against F3
-------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - F2 (4188da4)
     - F3 (aeccc45)
   * - die
     - 313.74 x 159.03 um (1.97:1), 49,894 um2
     - 318.06 x 159.03 um (2:1), 50,581 um2 (goal at most 50,600)
   * - setup, func, SS
     - +24.6 ps
     - +37.7 ps (u_verify.node_to_check to u_wots.checksum_q)
   * - setup, func, TT and FF
     - +156.9 and +219.4 ps
     - +166.5 and +216.3 ps
   * - hold, func and shift
     - +24.5 ps at SS, +8.6 ps at FF
     - +25.6 ps at SS, +9.5 ps at FF (scan link from u_verify.request into u_masked.tag_q)
   * - setup, shift, SS
     - +6.59 ns to registers
     - +6.82 ns to registers, +5.57 ns to outputs
   * - slew and capacitance, SS
     - 0.275 ns (limit 0.32), 6.2 fF
     - 0.255 ns, 7.1 fF (limit 23.0)
   * - port skew, SS
     - at most 8.6 ps (limit 47.1)
     - 8.2 ps on clk_core, 4.2 ps on clk_ctrl, 9.4 ps on clk_scan
   * - clock slew, TT
     - 25.5 ps (limit 60)
     - 24.2 ps
   * - routing
     - 0 opens, 0 shorts, nothing above M7
     - 0 opens in 104,392 nets, 0 shorts, nothing above M7
   * - DRC deck
     - clean in 103 of 512 windows
     - clean in 103 of 512 windows
   * - LVS
     - clean, SRAMs as black boxes
     - clean, SRAMs as black boxes
   * - power, workload at TT
     - 77.4 mW
     - 77.6 mW (SRAMs 36.0, an estimate)
   * - IR drop
     - 1.09% VDD, 1.13% VSS
     - 1.00% VDD, 1.23% VSS (limit 3%)
   * - utilization (own check)
     - 49.5%
     - 49.4% (ceiling 50%)
   * - SLVT share (own check)
     - 5.1%
     - 6.5% (limit 28%)
   * - register loads (own check)
     - worst 52
     - worst 53 (limit 64)
   * - stage balance (own check)
     - one unit, 731.2 ps
     - one unit, 735.9 ps
   * - cells at synthesis
     - 85,021
     - 84,785
   * - mutants
     - 26 of 30, 19 of 20 in control
     - 26 of 30, 20 of 20 in control
   * - coverage
     - lines 98.7%, branches 96.5%
     - lines 98.7%, branches 96.9%
   * - faults, rebuilt
     - not listed
     - 3 of 3 faults caught (231 s), 5 of 5 views equal

The own checks of ``make signoff`` all passed on F3's final database: reset outputs (two release offsets), utilization, threshold, loads, stage balance, clock slew (neither SDC sets a clock-path limit, so there is nothing to measure), the scan flush and the acceptance read of the abstract (15 of 15 rules).

What was not judged
-------------------

- Paths, power and IR around the SRAMs rest on their typical-only views and LEF abstracts, so they are estimates.
- The DRC deck ran on 103 of the die's 512 windows.
- Antenna rules do not exist for this kit.
- Hold at FF has 9.5 ps of margin, on a scan link in the masked core.

The routed layout is in f3_routed.png, and f3_floorplan.png shows the macros, the cells coloured by region and the pin sides.
