# Qujing-SLH

Qujing-SLH is the SLH-DSA (FIPS 205) signature engine of our HSM chip: one flat ASAP7 hard macro, `qujing_slh`, for 1.0625 GHz at the slow corner (SS, 0.63 V, 100 C), with six SRAM macros. Each command over AXI4-Lite runs one stage of a signature operation (the FORS stage or one hypertree layer, for sign, verify or keygen) for any of the six SHAKE parameter sets. Messages, seeds and signatures enter on a 64-bit AXI4-Stream on the west edge and results leave on the east edge. WOTS+ chains, FORS leaves and Merkle nodes run on a Keccak-f[1600] round unit in a loop; PRF calls on the secret seeds run on a first-order masked Keccak core.

**Not signed off.** The design is placed and routed at the target clock; the whole sign-off has not yet run to the end on one layout (see runs/ and signoff/pending).

![placed layout, run P3](runs/p3_placed.png)

## Targets and results

Runs are listed in runs/runs.rst.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup | 941 ps at SS, 5% OCV, 28 ps uncertainty | placement: WNS +47.2 ps, TNS 0 (ideal clocks); routed and extracted: +35.2 ps at SS | P4 88ca8f3; R1 a4eff7b |
| hold | met in both modes at SS and FF | routed, functional: +19.5 ps SS, +8.2 ps FF; shift mode repaired in R1, not yet judged by sign-off | R1 a4eff7b |
| WOTS+ public key, SHAKE-128f | at most 660 x 24 / R = 15,840 cycles (R = 1) | 12,789 cycles (RTL bench, workload run) | 88ca8f3 |
| node read to written digest | at most 30 cycles | 26 cycles, held by an RTL assertion in every bench run | 88ca8f3 |
| masked permutation | at most 120 cycles | 120, held by an RTL assertion | 88ca8f3 |
| cells | about 50,000 (limit 100,000) | 84,399 synthesized, R = 1 | P4 88ca8f3 |
| outline | 2:1 at 46% starting utilization | core 307.80 x 153.90 um (P3), 48% after placement | P3, P4 |
| SLVT share | at most 28% of cells | 10.4% at placement | P3 52f597c |
| round-unit stage balance | within 100 ps | one unit (R = 1): 738.9 ps data path, nothing to compare | P3 52f597c |
| register loads in the ring and dispatch | at most 64 | worst 65 (one copy), all others 55 or less | d94d694 |
| mutants | 85% of 30, 70% of 20 in control | 70% (21 of 30) and 95% (19 of 20) | M2 88ca8f3 |
| static IR drop | at most 3% per rail | not yet judged | |
| DRC, LVS | clean | router 0 violations; LVS passed on R0; KLayout DRC not yet run | R0 f5040ea |

## RTL freeze

The RTL (rtl/, with ROUND_UNITS = 1) is frozen at commit 5d0b947. Its netlist has 85,021 cells, and the outline that it gives at 46% starting utilization and 2:1 is a core of 309.42 x 154.71 um in a die of 313.74 x 159.03 um (doc/plan.rst). Later RTL changes need a reason from a report, a review or a failing test, and are listed here with it. There are none so far.

## Known weaknesses

- The seed store counts whole beats and has no tkeep input. A key segment whose last beat has a partial tkeep, which the port's rule allows only at the end of a message, loads without FORMAT, while the model reports FORMAT there. The bench sends no such segment.
- Four mutants of the all draw and one of the control draw survive (runs/mutants.rst). Three change no output at the ports, one changes only the masks, and the control one sits on a path that no stimulus found so far exercises.
- The DRC deck runs on 103 of the die's 512 windows in each sign-off run, so a rule broken only in the other windows would not show.
- The SRAMs are black boxes with typical-only timing views, so paths through them, their power and the IR drop around them are estimates.
- CI takes about 30 minutes against an aim of 20, most of it the mutant check and the early check.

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
