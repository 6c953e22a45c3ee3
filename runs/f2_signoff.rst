Sign-off run F2
===============

F2 is ``make signoff SIGNOFF_FLAGS=--record`` at 4188da4: the frozen RTL (5d0b947), the flow with port buffers, scan_mode repaired free of its case analysis and the power grid of 8d6a14d, and the bench with the runs that M3 and M4 added. The layout is the one of trial T1, rebuilt in the project's build folder, with the same figures. The flow took 4 min 28 s to GDS on 8 threads, and sign-off 53 minutes alone on the machine. It is the first whole run that passes.

::

  SIGNOFF PASS qujing_slh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_cycles=1.0231e+05 bench_wots_pk_cycles=12789 bench_round_units=1 synth_cells=85021
    die_area_um2=49894 core_area_um2=47870 cell_area_um2=15151 wire_length_um=1.3326e+06
    power_mw=77.373 period_ns=0.941 setup_slack_ns=0.024642 hold_slack_ns=0.008564
    timed_endpoints=83380 exceptions=5 excepted_endpoints=20 max_delays_ns=0.941 wots_pk_slots=532.88

Record is N/A in this run because the run wrote runs/signoff.csv, which later runs are compared with.

Figures by class
----------------

.. list-table::
   :header-rows: 1

   * - class
     - F2
   * - setup, func
     - SS +24.6 ps (m_axis_tready to item_ready_q), TT +156.9 ps, FF +219.4 ps
   * - hold, func
     - SS +24.5 ps, TT +14.2 ps, FF +8.6 ps (scan links in u_sign's node register)
   * - shift mode
     - setup +6.59 ns at SS; hold as in func, +8.6 ps at FF
   * - electrical
     - worst slew 0.275 ns at SS (limit 0.32), capacitance 6.2 fF of 23.0; no port without a buffer
   * - clocks
     - port skew at most 8.6 ps at SS (limit 47.1); clock slew 25.5 ps at TT (limit 60)
   * - routing
     - 0 opens in 104,508 nets, 0 shorts, no signal above M7
   * - DRC
     - 258 rules run, none judged broken (103 of 512 windows)
   * - LVS
     - 0 opens, 0 shorts; the SRAMs are black boxes and ASAP7 has no LVS deck
   * - power and IR
     - 77.4 mW on the workload run at TT; static drop 1.09% on VDD, 1.13% on VSS (limit 3%)
   * - equivalence
     - final netlist against synthesis: every output, register and macro input proved equal; RTL against netlist: 16,448 of 16,466 registers proved, the rest pass 64 random runs of 20,000 cycles
   * - gatesim
     - all ten runs pass on both netlists from three random starts and from all ones
   * - coverage
     - lines 98.7%, branches 96.5%
   * - mutants
     - 26 of 30 (bar 26), 19 of 20 in control (bar 14)
   * - size
     - 84,814 cells without buffers and ties (85,021 at synthesis)
   * - WOTS+ bound
     - 532.88 slots of 660 (12,789 cycles at R = 1)

The own checks that ``make signoff`` runs on the final database all pass:

::

  reset outputs: pass (26 outputs, release offsets 0 and 1)
  utilization: 49.5% (start target 46%, ceiling 50%), fill not counted
  threshold: SLVT share 5.1% of 100,729 logic cells (limit 28%)
  loads: 4995 register outputs in u_ring u_arbiter u_addr, worst 52, 0 over the limit of 64
  stage balance: 1 units, spread 0.0 ps (limit 100 ps); unit 0 loop 731.2 ps
  clock slew: neither SDC limits clock-path transition, nothing to measure
  scan flush: pass (16,463 flops in 16 chains of 1,028 or 1,029, no slice of SK.seed or SK.prf)

What was not judged
-------------------

- Paths, power and IR around the SRAMs rest on their typical-only views and LEF abstracts, so they are estimates.
- The DRC deck ran on 103 of the die's 512 windows.
- Antenna rules do not exist for this kit.
- Hold at FF has 8.6 ps of margin, on scan links inside u_sign.

The routed layout is in f2_routed.png.
