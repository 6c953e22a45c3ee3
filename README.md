# Qujing-SLH

Qujing-SLH is the SLH-DSA (FIPS 205) signature engine of our HSM chip: one flat ASAP7 hard macro, `qujing_slh`, for 1.0625 GHz at the slow corner (SS, 0.63 V, 100 C), with six SRAM macros. Each command over AXI4-Lite runs one stage of a signature operation (the FORS stage or one hypertree layer, for sign, verify or keygen) for any of the six SHAKE parameter sets. Messages, seeds and signatures enter on a 64-bit AXI4-Stream on the west edge and results leave on the east edge. WOTS+ chains, FORS leaves and Merkle nodes run on a Keccak-f[1600] round unit in a loop; PRF calls on the secret seeds run on a first-order masked Keccak core.

**Signed off.** The whole sign-off passes on the routed layout of run F2 (commit 4188da4, RTL frozen at 5d0b947): SIGNOFF PASS with 28 checks passed and 5 not applicable. runs/f2_signoff.rst has the figures, and runs/signoff.csv the recorded ones that later runs are compared with.

![routed layout, run F2](runs/f2_routed.png)

## Targets and results

Runs are listed in runs/runs.rst.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup | 941 ps at SS, 5% OCV, 28 ps uncertainty | sign-off, routed and extracted: +24.6 ps at SS, TNS 0 | F2 4188da4 |
| hold | met in both modes at SS and FF | sign-off: +8.6 ps at FF, +24.5 ps at SS, in func and shift | F2 4188da4 |
| WOTS+ public key, SHAKE-128f | at most 660 x 24 / R = 15,840 cycles (R = 1) | 12,789 cycles in the workload run, on the RTL and both netlists | F2 4188da4 |
| node read to written digest | at most 30 cycles | 26 cycles, held by an RTL assertion in every bench run | F2 4188da4 |
| masked permutation | at most 120 cycles | 120, held by an RTL assertion | F2 4188da4 |
| cells | about 50,000 (limit 100,000) | 85,021 synthesized, R = 1 (84,814 without buffers and ties) | F2 4188da4 |
| outline | 2:1 at 46% starting utilization | core 309.42 x 154.71 um, die 313.74 x 159.03 um; 49.5% after routing, fill not counted | F2 4188da4 |
| SLVT share | at most 28% of cells | 5.1% | F2 4188da4 |
| round-unit stage balance | within 100 ps | one unit (R = 1): 731.2 ps loop, nothing to compare | F2 4188da4 |
| register loads in the ring and dispatch | at most 64 | worst 52 | F2 4188da4 |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30) and 95% (19 of 20) | F2 4188da4 |
| static IR drop | at most 3% per rail | 1.09% VDD, 1.13% VSS | F2 4188da4 |
| DRC, LVS | clean | DRC deck clean in 103 of 512 windows, router 0; LVS clean (SRAMs as black boxes) | F2 4188da4 |

## RTL freeze

The RTL (rtl/, with ROUND_UNITS = 1) is frozen at commit 5d0b947. Its netlist has 85,021 cells, and the outline that it gives at 46% starting utilization and 2:1 is a core of 309.42 x 154.71 um in a die of 313.74 x 159.03 um (doc/plan.rst). Later RTL changes need a reason from a report, a review or a failing test, and are listed here with it:

| commit | change | reason |
|---|---|---|
| 176549a | the seed store reads the beat's tkeep; a load whose last needed beat keeps fewer than eight bytes ends with FORMAT and leaves KEY_LOADED low | a review found that the store counted beats only; the errors case of e6a2a17 failed on the frozen RTL (runs/tkeep_case.rst) and passes with the change |
| 5a1109e | scan exit holds both internal resets six core cycles longer (eight in all), so the register file is reset at a control clock edge before the core domain leaves reset | the scan flush on the first netlist of the 2:1 die (c3f92d7) read BUSY after scan exit: the core left reset after two cycles and took a command request that the register file still held from the scan pattern (runs/f3_signoff.rst) |

## Known weaknesses

- Four mutants of the all draw and one of the control draw survive (runs/mutants.rst). Three change no output at the ports, one changes only the masks, and the control one sits on a path that no stimulus found so far exercises.
- The DRC deck runs on 103 of the die's 512 windows in each sign-off run, so a rule broken only in the other windows would not show.
- The SRAMs are black boxes with typical-only timing views, so paths through them, their power and the IR drop around them are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `slh_pkg.sv` holds ROUND_UNITS |
| tb/ | the self-checking top-level testbench and the macro and cell models it reads |
| model/ | the bit-exact SLH-DSA model and the command-level engine model, which writes tests/cases/ |
| tests/ | generated bench vectors (tests/cases), unit benches, the scan flush bench |
| constraints/ | SDC by mode: `func.sdc`, `shift.sdc` and the shared port and derate file |
| flow/ | one Tcl script per layout stage, and the flow settings |
| scripts/ | own checks of what sign-off does not measure |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the plan (specification, floorplan, clocking), the interface and the design review |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the tools listed in tools/README.rst, OpenROAD, KLayout, Verilator, Python 3 with OpenSSL's command line for the model test, and the installed `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: the flow through global placement and stitching with its constraint, macro and supply checks, the floorplan and scan check, equivalence of the netlists to the RTL, `signoff run --only lock,design,bench,coverage,mutants` (coverage: 90% of lines and branches) and `signoff run --early` on the placed DEF |
| `make place` | synthesis to detailed placement, with a database after each stage |
| `make gds` | on to the clock tree, routing, fill and GDS |
| `make signoff` | rebuild to GDS and run the whole sign-off and the own checks; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC |
| `make cases` | regenerate tests/cases from the model |

`build/` holds every result and is never committed; a stage reruns when the content of its inputs changes.
