# Qujing-SLH

Qujing-SLH is the SLH-DSA (FIPS 205) signature engine of our HSM chip: one flat ASAP7 hard macro, `qujing_slh`, for 1.0625 GHz at the slow corner (SS, 0.63 V, 100 C), with six SRAM macros. Each command over AXI4-Lite runs one stage of a signature operation (the FORS stage or one hypertree layer, for sign, verify or keygen) for any of the six SHAKE parameter sets. Messages, seeds and signatures enter on a 64-bit AXI4-Stream on the west edge and results leave on the east edge. WOTS+ chains, FORS leaves and Merkle nodes run on a Keccak-f[1600] round unit in a loop; PRF calls on the secret seeds run on a first-order masked Keccak core.

**Not signed off.** The design is placed at the target clock; the clock tree, routing and the full sign-off are in progress (see runs/).

![placed layout, run P3](runs/p3_placed.png)

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 941 ps at SS | setup met at placement, WNS +59.6 ps, TNS 0 (ideal clocks) | P3, 52f597c |
| WOTS+ public key, SHAKE-128f | at most 660 x 24 / R = 15,840 cycles (R = 1) | 12,789 cycles (RTL bench, workload run) | f5040ea |
| node read to written digest | at most 30 cycles | 26 cycles, held by an RTL assertion in every bench run | f5040ea |
| masked permutation | at most 120 cycles | 120, held by an RTL assertion | f5040ea |
| cells | about 50,000 (limit 100,000) | 83,413 synthesized, R = 1 | P3, 52f597c |
| outline | 2:1 at 46% starting utilization | core 307.80 x 153.90 um, 48.1% after placement | P3, 52f597c |
| SLVT share | at most 28% of cells | 10.4% at placement | P3 placed database |
| round-unit stage balance | within 100 ps | one unit (R = 1), 738.9 ps data path | P3 placed database |
| register loads in the ring and dispatch | at most 64 | 1,331 through buffer trees (not met) | P3 placed database |
| setup and hold, both modes, SS and FF | met | not yet judged after the clock tree | |
| static IR drop | at most 3% per rail | not yet judged | |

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
| `make ci` | the test command: the flow through global placement and stitching with its constraint, macro and supply checks, the floorplan and scan check, equivalence of the netlists to the RTL, `signoff run --only lock,design,bench,mutants` and `signoff run --early` on the placed DEF |
| `make place` | synthesis to detailed placement, with a database after each stage |
| `make gds` | on to the clock tree, routing, fill and GDS |
| `make signoff` | rebuild to GDS and run the whole sign-off and the own checks |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC |
| `make cases` | regenerate tests/cases from the model |

`build/` holds every result and is never committed; a stage reruns when the content of its inputs changes.
