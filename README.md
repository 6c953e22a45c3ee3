# Qujing-SLH

Qujing-SLH is the SLH-DSA (FIPS 205) signature engine of our HSM chip: one flat ASAP7 hard macro, `qujing_slh`, for 1.0625 GHz at the slow corner (SS, 0.63 V, 100 C), with six SRAM macros. Each command over AXI4-Lite runs one stage of a signature operation (the FORS stage or one hypertree layer, for sign, verify or keygen) for any of the six SHAKE parameter sets. Messages, seeds and signatures enter on a 64-bit AXI4-Stream on the west edge and results leave on the east edge. WOTS+ chains, FORS leaves and Merkle nodes run on a Keccak-f[1600] round unit in a loop; PRF calls on the secret seeds run on a first-order masked Keccak core.

**Release 1.0.** The block is signed off on its final 2:1 outline by run F3: `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of aeccc45 with an empty build folder gave SIGNOFF PASS (30 checks passed; frozen, antenna, levels and record not applicable), and every own check passed. The release run, `signoff run signoff/qujing_slh.toml --release` in the same checkout at 2d9e9d6, gave SIGNOFF PASS with 31 checks passed, record included (runs/release.rst). runs/f3_signoff.rst has the figures and the attempts before F3, and runs/signoff.csv the recorded figures that later runs are compared with. Chip integration starts from doc/integration.rst and `make handoff`.

![floorplan of run F3: macros, cells coloured by region, pin sides](runs/f3_floorplan.png)

## Targets and results

Runs are listed in runs/runs.rst. The figures are F3's (aeccc45), from sign-off unless an own check is named.

| target | specification | measured |
|---|---|---|
| core clock, setup | 941 ps at SS, 5% OCV, 28 ps uncertainty | +37.7 ps at SS, TNS 0 (routed and extracted) |
| hold | met in both modes at SS and FF, 8 ps uncertainty | +9.5 ps at FF, +25.6 ps at SS, in func and shift |
| WOTS+ public key, SHAKE-128f | at most 660 x 24 / R = 15,840 cycles (R = 1) | 12,789 cycles in the workload run, on the RTL and both netlists |
| node read to written digest | at most 30 cycles | 26 cycles, held by an RTL assertion in every bench run |
| masked permutation | at most 120 cycles | 120, held by an RTL assertion |
| cells | about 50,000 (limit 100,000) | 84,785 synthesized, R = 1 (84,588 without buffers and ties) |
| outline | 2:1 at 46% starting utilization; die at most 50,600 um2 | die 318.06 x 159.03 um (2:1, 50,581 um2) around a core of 309.42 x 154.71 um; 49.4% after routing, fill not counted (own check) |
| SLVT share | at most 28% of cells | 6.5% (own check) |
| round-unit stage balance | within 100 ps | one unit (R = 1): 735.9 ps loop, nothing to compare (own check) |
| register loads in the ring and dispatch | at most 64 | worst 53 (own check) |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30) and 100% (20 of 20) |
| static IR drop | at most 3% per rail | 1.00% VDD, 1.23% VSS |
| DRC, LVS | clean | DRC deck clean in 103 of 512 windows, router 0; LVS clean (SRAMs as black boxes) |
| power | none | 77.6 mW on the workload run at TT, of which 36.0 mW in the SRAMs (an estimate) |

## Hand-off

Chip integration takes the block as a hard macro. doc/integration.rst gives the pins by side and layer, the clock phase rule, resets, port budgets, scan, power and what the timing models leave out.

| view | where | made by |
|---|---|---|
| LEF abstract and Liberty models (func and shift, SS and FF) | abstract/, committed | `make handoff`, then `make abstract` |
| GDS, netlist, SPEF at SS and FF, one SDC per mode | build/handoff/ | `make handoff` |

Sign-off's rebuilt check holds abstract/ to the views that a run builds, and `make check_abstract` reads them as an integrator would (size and ratio, pin sides and reach, layers above M7, arcs and port budgets in each model, and a placed top-level read in the layout tool and the timer).

## RTL freeze

The RTL (rtl/, with ROUND_UNITS = 1) is frozen at commit 5d0b947. Its netlist has 85,021 cells, and the outline that it gives at 46% starting utilization is a core of 309.42 x 154.71 um, which the changes below keep. The die around it is 318.06 x 159.03 um, exactly 2:1 (doc/plan.rst). Later RTL changes need a reason from a report, a review or a failing test, and are listed here with it:

| commit | change | reason |
|---|---|---|
| 176549a | the seed store reads the beat's tkeep; a load whose last needed beat keeps fewer than eight bytes ends with FORMAT and leaves KEY_LOADED low | a review found that the store counted beats only; the errors case of e6a2a17 failed on the frozen RTL (runs/tkeep_case.rst) and passes with the change |
| 5a1109e | scan exit holds both internal resets six core cycles longer (eight in all), so the register file is reset at a control clock edge before the core domain leaves reset | the scan flush on the first netlist of the 2:1 die (c3f92d7) read BUSY after scan exit: the core left reset after two cycles and took a command request that the register file still held from the scan pattern (runs/f3_signoff.rst) |
| 7240da9, 068b7fc, ecf2ceb | release 1.1: the WOTS+ and tree engines, the sign, verify and keygen controllers and the FORS units load their register banks through clock gates in place of feedback multiplexers | sign-off's power report of F3: 7,371 enable registers clocked every cycle took 9.8 mW (runs/f3_power.rst); the plan's Clock gating section |
| c4e7d46, 434c652, f32905f | release 1.1: the same for the command unit, the arbiter and the address unit | as above |
| 417edca, 94b131c, 9a054da | release 1.1: the same for the entropy port, the seed store (one gate per 64-bit word) and the stream ports | as above |
| 8a1c0d2 | release 1.1: each SRAM wrapper gates its macro's clock on the access enable | each SRAM view charged 2.86 mW of clock power whether accessed or not (runs/f3_power.rst) |
| 0cc9647 | the keygen assertions wait for the first reset (no netlist change) | a four-state run of the bench from an unknown start exited 1 after BENCH PASS |
| 16d00de | the scan exit reset lasts eight core cycles, as specified | 5a1109e's stages counted beside the synchronizers, so the reset lasted six; the periph unit bench measured it |

## Closed and open

Closed for release 1.0: the whole sign-off on the 2:1 die with the outline goal, every own check, the planted faults of the design review, the rebuilt abstract and its acceptance read. signoff/pending is empty. What stays open is listed below.

### Known weaknesses

- Four mutants of the all draw survive (runs/mutants.rst, numbered 13, 15, 22 and 26 in F3's draw). Three change no output at the ports: the input buffer's ready compare, which only bit 9 of the sum decides; an extra tvalid term in the output queue's pop, which matters only in a cycle that reset clears; and a stream buffer read turned into a write of a word that is never read again. The fourth changes a PRNG bit that only feeds the masks. The control draw is caught in full since the stall run.
- The stall run reaches the arbiter's collision cycle with release times measured on the RTL. A timing change in SIGN_FORS, the masked core or the output port would move the collision out of its window, and the run would still pass without reaching it.
- Cells are not fenced into the plan's regions. Since the scan exit change the placer puts the masked core east of NB0 under NB1 and the ring west of NB0, the reverse of the plan's order (runs/f3_floorplan.png). Timing, IR drop and routing met their limits on that placement.
- The DRC deck runs on 103 of the die's 512 windows in each sign-off run, so a rule broken only in the other windows would not show.
- The SRAMs are black boxes with typical-only timing views, so paths through them, their power and the IR drop around them are estimates.
- The timing models carry no OCV or SRAM derates, which the chip must apply, and their writer drops the bound on the reset inputs into the synchronizers, so those arcs are stricter than the block's constraints. Every model arc refers to clk_core, so the AXI4-Lite pins appear as single-cycle paths (doc/integration.rst).
- The scan flush depends on the scan pattern. It passed F2 with seed 1 while the scan exit reset was too short, and caught it only on the next netlist. make signoff runs seed 1; seeds 2 to 5 were run once on the fixed netlist.
- Hold has 9.5 ps of margin at FF, on a scan link in the masked core. A chip's flat timing can read hold inside a block a few picoseconds worse than the block alone.
- The hand-off SDCs count the port budgets from the mean clock arrival, through a -reference_pin on an internal register's clock pin, and the scan chain order (build/scan_stitch/chains.txt) is not among the hand-off views.
- Run from an unknown start in the four-state simulator, the bench's first cycles trip the assertion in rtl/slh_keygen.sv (line 192) before reset reaches it, so a direct run exits 1 after BENCH PASS. Sign-off's two-state runs do not show it.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `slh_pkg.sv` holds ROUND_UNITS |
| tb/ | the self-checking top-level testbench and the macro and cell models it reads |
| model/ | the bit-exact SLH-DSA model and the command-level engine model, which writes tests/cases/ |
| tests/ | generated bench vectors (tests/cases), the planted faults (tests/cases/faults), unit benches, the scan flush bench |
| constraints/ | SDC by mode (`func.sdc`, `shift.sdc`), each made of the hand-off files by clock (`clocks_MODE.sdc`) and interface (`ports_MODE.sdc`) and the block's own drivers, loads and derates (`block.sdc`) |
| abstract/ | the committed LEF and the four Liberty models of the signed-off layout, written by `make handoff` |
| flow/ | one Tcl script per layout stage, and the flow settings |
| scripts/ | own checks of what sign-off does not measure |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the plan (specification, floorplan, clocking), the interface, the integration notes and the design review |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the tools listed in tools/README.rst, OpenROAD, KLayout, Verilator, Python 3 with OpenSSL's command line for the model test, and the installed `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: the flow through global placement and stitching with its constraint, macro and supply checks, the floorplan and scan check, equivalence of the netlists to the RTL, `signoff run --only lock,design,bench,coverage,mutants` (coverage: 90% of lines and branches) and `signoff run --early` on the placed DEF |
| `make place` | synthesis to detailed placement, with a database after each stage |
| `make gds` | on to the clock tree, routing, fill and GDS |
| `make signoff` | rebuild to GDS and the hand-off views, then run the whole sign-off, the own checks, the scan flush and the acceptance read of the abstract; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make handoff` | GDS, LEF, Liberty for each mode at SS and FF, netlist, SPEF at SS and FF and an SDC for each mode, in build/handoff |
| `make abstract` | copy the LEF and the Liberty models from build/handoff to abstract/ |
| `make check_abstract` | the acceptance read of the abstract; `make check_abstract_bad` shows it fail on a moved pin and a dropped arc |
| `make picture` | the placed, routed and floorplan pictures |
| `make cases` | regenerate tests/cases from the model |

`build/` holds every result and is never committed; a stage reruns when the content of its inputs changes.
