# Qujing-SLH

Qujing-SLH is the SLH-DSA (FIPS 205) signature engine of our HSM chip, one flat ASAP7 hard macro (`qujing_slh`) with six SRAM macros, timed at the slow corner (SS, 0.63 V, 100 C). Each command over AXI4-Lite runs one stage of a signature operation (the FORS stage or one hypertree layer, for sign, verify or keygen) for any of the six SHAKE parameter sets. Messages, seeds and signatures enter on a 64-bit AXI4-Stream on the west edge and results leave on the east edge. WOTS+ chains, FORS leaves and Merkle nodes run on a Keccak-f[1600] round unit in a loop, and PRF calls on the secret seeds run on a first-order masked Keccak core. Release 1.2's RTL is laid out in two speed grades with the same die and pins: 1.0625 GHz (941 ps, the grade of releases 1.0 to 1.2) and 1.125 GHz (888 ps, release 1.3).

The installed `signoff` command is the project's sign-off, and a release is signed off only when it gives SIGNOFF PASS. Release 1.0 is the last release signed off in full.

<img src="runs/r13_routed.png" width="560" alt="routed layout of the 1.125 GHz grade, die 318.06 x 159.03 um">

## Targets and results

Runs are listed in runs/runs.rst. The 1.0625 GHz figures are R12's (b23610a), release 1.2's record run, and the 1.125 GHz figures R13a's (5f8366c), the grade's first whole run, which the release run R13 in a clean checkout matched (record 19 of 19, runs/r13_grade.rst), from sign-off unless an own check is named. R111's (release 1.1.1) stand in brackets where the ECO moved them.

| target | specification | 1.0625 GHz (R12) | 1.125 GHz (R13a) |
|---|---|---|---|
| core clock, setup | 941 ps or 888 ps at SS, 5% OCV, 28 ps uncertainty; at least +20 ps at 941 ps (releases 1.1 and 1.2) and +10 ps at 888 ps | +34.9 ps at SS, TNS 0 (routed and extracted) | +19.5 ps at SS, TNS 0 (`m_axis_tready` to the output queue) |
| hold | met in both modes at SS and FF, 8 ps uncertainty; at least +8 ps at FF from release 1.1 on | +10.6 ps at FF, +27.2 ps at SS, in func and shift [R111 +10.7 ps] | +11.0 ps at FF, +22.5 ps at SS, in func and shift |
| WOTS+ public key, SHAKE-128f | at most 660 x 24 / R = 15,840 cycles (R = 1) | 12,789 cycles in the workload run, on the RTL and both netlists | 12,789 cycles, the same RTL and bench |
| node read to written digest | at most 30 cycles | 26 cycles, held by an RTL assertion in every bench run | 26 cycles, the same assertion |
| masked permutation | at most 120 cycles | 120, held by an RTL assertion | 120, the same assertion |
| power | at most 70.0 mW on the workload at TT (a goal) from release 1.1 on | 48.7 mW, of which 19.1 mW in the SRAMs with the limits' fixed 18.0 mW (an estimate) | 50.2 mW, of which 19.1 mW in the SRAMs (an estimate) |
| cell area | at most 14,300 um2 at 941 ps and 14,800 um2 at 888 ps (goals) | 14,045 um2 | 14,038 um2 |
| ECO in metal | release 1.2: no cell added, removed or moved (goals), placement, base layers, clock tree, pins and outline kept | 0 added, 0 removed, 0 moved; 472 nets rerouted, 98 of them by the script and the rest by the router's repairs | does not apply (laid out anew) |
| scan capture | from release 1.2 on, a bank loads in capture only when its own gate's enable is high | 174 of 174 bank gates seen holding with the enable low and 151 seen loading with it high over 48 patterns; on release 1.1.1's netlist every bank loads (own capture test) | 174 of 174 bank gates seen holding and 143 seen loading, on the stitched and the final netlist (own capture test) |
| cells | about 50,000 (limit 100,000) | 75,696 synthesized for the layout, R = 1 (75,561 without buffers and ties); 75,259 for the patched RTL alone, which equivalence compares | 75,403 synthesized at 888 ps |
| outline | 2:1 at 46% starting utilization; die at most 50,600 um2; under 48% after routing from release 1.1 on | die 318.06 x 159.03 um (2:1, 50,581 um2) around a core of 309.42 x 154.71 um; 47.2% after routing, fill not counted (own check) | the same die and core, pins and pin order copied from release 1.2's LEF (frozen check 4 of 4); 47.2% after routing (own check) |
| SLVT share | at most 28% of cells | 3.6% (own check) | 7.4% (own check) |
| round-unit stage balance | within 100 ps | one unit (R = 1), nothing to compare (own check) | one unit, nothing to compare (own check) |
| register loads in the ring and dispatch | at most 64 | worst 56 (own check) | worst 55 (own check) |
| mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), open, and 90.0% (18 of 20); survivor 22 proved equivalent by an own proof that sign-off does not count | the same RTL and draw: 83.3% (25 of 30), open |
| static IR drop | at most 3% per rail | 1.06% VDD, 1.10% VSS | 1.10% VDD, 1.10% VSS |
| DRC, LVS | clean | DRC deck clean, router 0; LVS clean (SRAMs as black boxes) | DRC deck clean, router 0; LVS clean |

## Releases

Each release rebuilds from its own commit. runs/release.rst has the record of each, and releases 1.1 to 1.3 stay open on the mutants' all draw (bar 26 of 30).

| release | commit | what it is | verdict and run |
|---|---|---|---|
| 1.0 | 7e54dc8 | the first release, at 1.0625 GHz | SIGNOFF PASS, 30 checks (F3 at aeccc45); the release run at 2d9e9d6 gave SIGNOFF PASS, 31 checks |
| 1.1 | 9f996dd | clock gates on the register banks and the SRAM clocks, laid out anew; power from 77.6 to 48.7 mW | SIGNOFF OPEN, 29 passed, all draw 24 of 30 (R11 at a63edae); the release run at a6574ba failed only the mutants |
| 1.1.1 | 4facbe2 | release 1.1's layout with a reworked testbench | SIGNOFF OPEN, 29 passed, all draw 25 of 30 (R111 at 747ef7b); the release run failed only the mutants |
| 1.2 | b23610a | an ECO in metal on release 1.1.1's routed database that puts the 174 bank clock gates' test enables on the internal scan enable (eco/scan_capture.patch, signoff/qujing_slh_eco.toml) | SIGNOFF OPEN, 30 passed, all draw 25 of 30 (R12 at b23610a); the release run at 0c20b17 failed only the mutants |
| 1.3 | 52a9667 | the 1.125 GHz grade of release 1.2's RTL, laid out anew in the same die, macros, pins, pin order and outline (signoff/qujing_slh_1125.toml) | not signed off: the release run in a clean checkout (R13) gave SIGNOFF FAIL with 31 passed and only the mutants' all draw failed, 25 of 30, the item that tb/pending lists; record 19 of 19 against R13a |

## Closed and open

Closed for release 1.3, the 1.125 GHz grade:

- The grade meets every locked limit at 888 ps with no RTL change, and its goals: setup +19.5 ps, hold +11.0 ps at FF, 50.2 mW, 14,038 um2 of cells, SLVT 7.4% (runs/r13_grade.rst). Its ports, pins, pin order and outline are release 1.2's (frozen check 4 of 4), and its LEF pins equal release 1.2's (`make grade_check_grade_pins`).
- The hold buffers into the SRAMs: NB1's clock gate stood 36 um from the macro's clock pin and made it 35 ps late, so the grade places that gate beside the macro. The class fell from 3,101 to 1,641, against 2,358 in release 1.2.
- Hold at the input ports read 4.75 ps better in the flow than in sign-off, with both corners loaded; the grade's last hold pass runs at FF alone.
- The output formatter: a third of its cells sit at the node buffers' read ports, in both grades. They are the stage slices and multiplexers that read both node buffers, so the cause is the RTL's structure, not the layout, and the placement stays.

Closed for release 1.2:

- The bank gates follow their enables in a capture cycle (GR-3), by an ECO in metal alone. Sign-off's frozen check keeps placement, base layers, clock tree, pins, pin order and outline (runs/r12_eco.rst).
- `make scan_capture` passes on the ECO's netlist and shows every bank loading on release 1.1.1's. A copy with one gate back on `scan_mode` and a copy whose gates stay shut through the wipe both fail. The scan flush passes on the final netlist with its clock tree, and the planted wipe fault is still caught.
- The design review of the change (SC-1 to SC-3 in doc/design_review.rst) found no logic fault. Its test gap, a wipe with `scan_en` low, is part of the capture test.
- Survivor 22 of the all draw is proved equivalent by an own proof (`make survivor22_proof`, runs/mutants.rst M8).

Closed earlier:

- Release 1.1.1: survivors 8 and 109 caught by new bench steps, the tree engine's pending register shown never to be reached, the stall part aimed from the ports, and `make unit` (runs/mutants.rst M7).
- Release 1.1: the power and cell area goals, utilization under 48%, the units held to their regions, the scan chain order among the hand-off views.

Open:

- The mutants' all draw, one row per configuration in tb/pending.
- Left for a later release: the timing models whose arcs all refer to clk_core.

### Known weaknesses

- In R13's clean checkout the grade's record sign-off did not finish: it was killed for memory when a second sign-off ran beside it, since each run's mutant proofs take up to 4.8 GB apiece. The grade's committed rows are R13a's, which R13's release run matched. Release 1.2's configuration had its record run there (SIGNOFF OPEN, figures equal R12's) but no new release run; its release run is 0c20b17's.

- The all draw is 83.3% (25 of 30) against a bar of 85% (26 of 30), in R111 and R12 alike, and the patched RTL draws the same sample. Survivor 22 is equivalent by an own proof, but sign-off's proof runs under a 20 s CPU limit that its patience setting does not raise (3 and 10 tried), so sign-off does not replace it (M8). No run has shown whether a replacement would be caught.
- Survivor 13 sits in the tree engine's pending register, which is never loaded. 16, 17 and 26 change only mask values, a stream buffer word that is never read again, or `m_axis_tdata` and `m_axis_tlast` while `m_axis_tvalid` is low, which the interface leaves free (M7).
- That the pending register is unused rests on the leaf schedule as measured, not on a formal proof. Its check (tests/unit/tree, 10 to 17 minutes) runs in `make signoff` but not in CI.
- The bench's runs took 66 s by sign-off's count on an idle machine (67 s in R111, 71 s in the release run), over the 40 s that keep gate-level and mutant runs short. Release 1.1's bench took 2.34 million cycles against 1.49 million now (runs/bench_111.rst).
- The bench no longer verifies a 128s signature through all seven layers, runs no VERIFY_LAYER below LAYER d-1 except at 128f, no KEYGEN_LAYER at n = 32 (only the tree engine check does), and no SIGN_LAYER on another SIGN_LAYER's root.
- The 256s sign run waits 405,000 cycles, 2.9% over the end of a SIGN_LAYER with 256f's tree height on this RTL, so a slower SIGN_LAYER would let that mutant pass unseen.
- The stall part aims with the tree period from the port, but the 76 cycles by which a root trails the next tree's first secret are an RTL figure that no port shows. Its window of 0 to +6 covers a climb up to 6 cycles longer. A change outside it passes without reaching the collision and shows in the log only as a longer tree time.
- In the capture test, 23 of the 174 bank gates had their enable low in all 48 random patterns, so they are shown holding but never loading. The capture runs are zero-delay, and the project generates no test patterns of its own.
- Three buffers of the `scan_mode` tree drive nothing after the ECO (SC-1). Removing them would make the change more than a change in metal.
- Inside the units, the input named `test_mode` carries the scan enable from release 1.2 on (SC-2). The patch keeps the name to stay small.
- The router moved the wires of 374 nets beside the 98 that the ECO rerouted.
- The unit benches run on rtl/, release 1.1.1's units. The patch changes only the ports that carry the scan test enables.
- Release 1.2 keeps 2,358 hold buffers into the SRAMs, since its layout is frozen; the grade's fix (NB1's gate beside the macro) is a flow setting that only the grade uses. Each gated macro is still clocked through its gate and a buffer behind it (runs/r11_hold_buffers.rst).
- The output formatter keeps a third of its cells at the node buffers' read ports, west of the east region, in both grades. The floorplan check judges only units of more than 3,000 cells.
- In the grade, the five other SRAM clock gates stay where placement puts them, because beside their macros their clocks no longer climbed the tree (run G2). The early-clock climb takes one branch at a time and stops at the first step that does not help.
- The grade's worst setup path, +19.5 ps, runs from `m_axis_tready` through three hold buffers into the output queue and OUT1's enable: the port's 420 ps budget, a macro clocked early and the macro's 50 ps hold meet on one path.
- The grade's scan fault differs from release 1.2's, whose edit falls in the context of the patch in eco/; both cut the wipe, at different lines.
- The SRAMs are black boxes with typical-only timing views, so paths through them, their power and the IR drop around them are estimates.
- The timing models carry no OCV or SRAM derates, which the chip must apply. Their writer drops the bound on the reset inputs into the synchronizers, so those arcs are stricter than the block's constraints. Every arc refers to clk_core, so the AXI4-Lite pins appear as single-cycle paths (doc/integration.rst).
- The scan flush depends on the scan pattern, and `make signoff` runs seed 1.
- Sign-off's equivalence check rests 18 of its 50,372 compare points (bits of the sign controller's WOTS+ checksum register and others) on 20,000 random cycles rather than a proof.
- Hold has 10.6 ps of margin at FF. A chip's flat timing can read hold inside a block a few picoseconds worse than the block alone.
- The hand-off SDCs count the port budgets from the mean clock arrival, through a -reference_pin on an internal register's clock pin.
- The model's cycle estimates in tests/cases/index.txt for the keygen cases at the 's' sets are about half the measured counts.

## Hand-off

Chip integration takes the block as a hard macro and starts from doc/integration.rst, which gives the pins by side and layer, the clock phase rule, resets, port budgets, scan, power, what the timing models leave out and what differs between the grades.

| view | where | made by |
|---|---|---|
| LEF abstract and Liberty models (func and shift, SS and FF), 1.0625 GHz | abstract/qujing_slh.lef, abstract/qujing_slh_{func,shift}_{SS,FF}.lib, committed | `make handoff`, then `make abstract` |
| GDS, netlist, SPEF at SS and FF, one SDC per mode, the scan chain order, 1.0625 GHz | build/handoff/ | `make handoff` |
| the same views of the 1.125 GHz grade | build/1125/handoff/, and abstract/qujing_slh_1125.lef and abstract/qujing_slh_1125_{func,shift}_{SS,FF}.lib | `make grade_handoff` |

Sign-off's rebuilt check holds abstract/ to the views that a run builds, and `make check_abstract` reads them as an integrator would (size and ratio, pin sides and reach, layers above M7, arcs and port budgets in each model, and a placed top-level read in the layout tool and the timer).

## RTL freeze

The RTL (rtl/, with ROUND_UNITS = 1) is frozen at commit 5d0b947. Its netlist has 85,021 cells, and the outline that it gives at 46% starting utilization is a core of 309.42 x 154.71 um, which the changes below keep. The die around it is 318.06 x 159.03 um, exactly 2:1 (doc/plan.rst). Later RTL changes need a reason from a report, a review or a failing test, and are listed here with it. The 1.125 GHz grade changes no RTL.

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
| 3bdab0c | release 1.2, as a patch in eco/ and an ECO on the routed database: the bank gates' test enable is the internal scan enable; the control clock gate and the SRAM gates stay on `scan_mode` | GR-3: with every gate open in capture, scan patterns could not test the bank load enables |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `slh_pkg.sv` holds ROUND_UNITS |
| tb/ | the self-checking top-level testbench and the macro and cell models it reads, and tb/pending, the list of open items |
| model/ | the bit-exact SLH-DSA model and the command-level engine model, which writes tests/cases/ |
| tests/ | generated bench vectors (tests/cases), the planted faults (tests/cases/faults), the stall run's timing copies (tests/cases/stall_copies), unit benches (tests/unit), the scan flush and capture benches (tests/scan), survivor 22 as a patch (tests/mutants) |
| eco/ | release 1.2's RTL change, a patch that make applies to a copy of rtl/ |
| constraints/ | SDC by mode (`func.sdc`, `shift.sdc`), each made of the hand-off files by clock (`clocks_MODE.sdc`) and interface (`ports_MODE.sdc`) and the block's own drivers, loads and derates (`block.sdc`) |
| constraints/1125/ | the 1.125 GHz grade's functional constraints: `func.sdc`, `clocks_func.sdc` at 888 ps, and `ports_func.sdc`, which sources constraints/ports_func.sdc and bounds the reset first stages at 888 ps |
| abstract/ | the committed LEF and the four Liberty models of each grade, written by `make handoff` and `make grade_handoff` |
| flow/ | one Tcl script per layout stage, and the flow settings (`settings.mk`, and `settings_1125.mk` for the 1.125 GHz grade, whose pins are copied from abstract/qujing_slh.lef) |
| scripts/ | own checks of what sign-off does not measure |
| signoff/ | the sign-off configurations (release 1.1.1's, the ECO's and the 1.125 GHz grade's) and the locked limits of each grade |
| doc/ | the plan (specification, floorplan, clocking, the 1.125 GHz grade's budgets), the interface, the integration notes and the design review |
| runs/ | the table of runs, a record of each run that decided something, and the release records |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the tools listed in tools/README.rst, OpenROAD, KLayout, Verilator, Python 3 with OpenSSL's command line for the model test, and the installed `signoff` command.

| command | what it does |
|---|---|
| `make ci` | the test command: the flow through global placement and stitching with its constraint, macro and supply checks, the floorplan and scan check, equivalence of the netlists to the RTL, the unit benches but the tree engine check (`make unit_short`, `make unit_bad`), the patched RTL and survivor 22's proof, `signoff run --only lock,design,bench,coverage,mutants` on the ECO's configuration (coverage: 90% of lines and branches; mutants and coverage run once, on the RTL that both grades share) and `signoff run --early` on the placed DEF; then the 1.125 GHz grade through placement with the same constraint, macro and supply checks, equivalence of its netlists, its floorplan and scan check, and its early run, which checks its lock |
| `make place` | synthesis to detailed placement, with a database after each stage |
| `make gds` | on to the clock tree, routing, the hold ECO on the extracted routes, fill and GDS |
| `make signoff` | signs off both grades from their own builds. For 1.0625 GHz it rebuilds release 1.1.1 to GDS, applies the ECO, builds the hand-off views and runs the ECO's whole sign-off, and for 1.125 GHz it builds the grade's layout and views and runs its sign-off. The own checks, the scan flush on the stitched and the final netlist, the capture test and its planted copies, survivor 22's proof, the acceptance read of the abstract and every unit bench follow. `SIGNOFF_FLAGS=--record` renews the rows of runs/signoff.csv |
| `make signoff_base` | release 1.1.1's own sign-off configuration on its final database |
| `make capture_final` | the patched RTL (`capture_rtl`) and its synthesis, the ECO on release 1.1.1's routed database (`capture`), its final database and GDS |
| `make grade_final` | the 1.125 GHz grade from the patched RTL to its final database and GDS, with the same stage scripts in build/1125 |
| `make grade_handoff` | the 1.125 GHz grade's hand-off views in build/1125/handoff |
| `make scan_capture` | the capture test on the ECO's final netlist; `scan_capture_base` runs it on release 1.1.1's, and `scan_capture_bad` and `scan_capture_wipe_bad` on planted copies |
| `make unit` | every unit bench in tests/unit (masked core, periph, ring, sign and verify controllers, block assembly and case harness, tree engine check), a line each; `make unit_short` leaves out the ten-minute tree engine check, and `make unit_bad` shows the ring bench and the run failing on a copy with a flipped round constant bit |
| `make handoff` | GDS, LEF, Liberty for each mode at SS and FF, netlist, SPEF at SS and FF and an SDC for each mode, in build/handoff |
| `make abstract` | copy the LEF and the Liberty models from build/handoff to abstract/ |
| `make check_abstract` | the acceptance read of the abstract; `make check_abstract_bad` shows it fail on a moved pin and a dropped arc |
| `make picture` | the placed, routed and floorplan pictures |
| `make power_breakdown` | sign-off's instance power table by unit and cell class, after a sign-off run |
| `make hold_buffers` | the hold buffers of each layout stage by the class of their endpoint |
| `make cases` | regenerate tests/cases from the model |

`build/` holds every result and is never committed; a stage reruns when the content of its inputs changes.
