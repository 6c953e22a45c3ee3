# Qujing-SLH

Qujing-SLH is the SLH-DSA (FIPS 205) signature engine of our HSM chip, a flat ASAP7 hard macro (`qujing_slh`) with six SRAM macros and 16 scan chains, timed at SS (0.63 V, 100 C). Each AXI4-Lite command runs one stage of a signature (FORS or one hypertree layer, for sign, verify or keygen) for any of the six SHAKE sets. Data enter on a 64-bit AXI4-Stream on the west edge and leave on the east. WOTS+ chains, FORS leaves and Merkle nodes run on Keccak-f[1600] round units in a loop, and PRF calls on a first-order masked Keccak core.

Release 1.5's RTL (rtl/ with the patch in eco/) gives three products on 2:1 dies sized for 46% starting utilization: release 1.2's product with one round unit at 1.0625 GHz (941 ps, 318.06 x 159.03 um), the 1.125 GHz grade (888 ps) in the same die and pins, and the two-unit derivative (ROUND_UNITS = 2) at 941 ps on 322.38 x 161.19 um, its pins on the same sides in the same order. Release 1.5 mends four faults in that RTL and lays every product out again.

A release is signed off only when the installed `signoff` command gives SIGNOFF PASS, and release 1.0 is the last that did.

<img src="runs/r17_routed.png" width="560" alt="routed layout of the two-unit derivative, die 322.38 x 161.19 um">

## Targets and results

Every figure is from R17, the integrated run: `make signoff` in a clean checkout of release 1.5, which rebuilt every product from the mended RTL and signed each off in turn (runs/release.rst, 1.5; the layouts in runs/r17_layouts.rst). They come from sign-off unless marked "own check". Setup, hold, power, cell area, die area and the WOTS+ bound are sign-off goals. runs/runs.rst lists the runs.

| target | bar | release 1.2's product, 1.0625 GHz | 1.125 GHz grade | two-unit derivative (R = 2) |
|---|---|---|---|---|
| setup at SS | +20 ps at 941 ps, +10 ps at 888 ps | +42.0 ps | +20.8 ps | +37.5 ps |
| hold at FF (at SS) | +8 ps at FF | +13.9 ps (+30.1 ps) | +11.4 ps (+23.6 ps) | +14.1 ps (+30.0 ps) |
| WOTS+ public key, SHAKE-128f | 15,840 cycles, 7,920 at R = 2 | 12,789 cycles | 12,789 cycles | 6,554 cycles |
| node read to written digest, masked permutation (RTL assertions) | 30, 120 cycles | 26, 120 | 26, 120 | 26, 120 |
| power, workload at TT (estimate) | 70.0 mW | 48.6 mW | 50.3 mW | 68.4 mW |
| cell area | 14,300 um2 at 941 ps, 14,800 um2 at 888 ps, none at R = 2 | 14,118 um2 | 14,108 um2 | 15,396 um2 |
| cells after synthesis | 100,000 | 75,186 | 75,485 | 84,408 |
| die area | 50,600 um2, 51,965 um2 at R = 2 | 50,581 um2 | 50,581 um2 | 51,964 um2 |
| utilization after routing (own check) | 48% | 47.3% | 47.3% | 48.6% (open) |
| SLVT share of cells (own check) | 28% | 5.4% | 7.7% | 8.4% |
| round-unit stage balance (own check) | 100 ps | one unit | one unit | 48.1 ps (700.0 and 748.1 ps) |
| ring and dispatch register loads (own check) | 64 | 56 | 57 | 46 |
| clock-path transition at SS (own check) | 80 ps at R = 2 | no cap | no cap | 71.2 ps |
| static IR drop, VDD and VSS | 3% per rail | 1.19%, 1.33% | 1.00%, 1.18% | 1.74%, 1.64% |
| DRC, LVS | clean | clean | clean | clean |
| bank gates holding and loading in capture (own check) | follow their enables | 175 and 152 of 175 | 175 and 143 of 175 | 201 and 186 of 201 |
| mutants, all draw and control | 85% of 30, 70% of 20 | 25 of 30 (open), 18 of 20 | 25 of 30 (open), 18 of 20 | 25 of 30 (open), 18 of 20 |

## Releases

Each release rebuilds from its own commit, and releases 1.1 to 1.5 stay open on the mutants' all draw (bar 26 of 30).

| release | commit | what it is | verdict and run |
|---|---|---|---|
| 1.0 | 7e54dc8 | the first release, at 1.0625 GHz | SIGNOFF PASS (F3) and in its release run |
| 1.1 | 9f996dd | clock gates on the banks and SRAM clocks; power from 77.6 to 48.7 mW | SIGNOFF OPEN, all draw 24 of 30 (R11) |
| 1.1.1 | 4facbe2 | release 1.1's layout with a reworked testbench | SIGNOFF OPEN, all draw 25 of 30 (R111) |
| 1.2 | b23610a | a metal ECO on 1.1.1: the bank gates' test enables on the internal scan enable | SIGNOFF OPEN, 30 passed (R12) |
| 1.3 | 52a9667 | the 1.125 GHz grade in release 1.2's die and pins | release run R13: SIGNOFF FAIL, only the all draw failed |
| 1.4 | a1fb459 | two round units at 941 ps in a 322.38 x 161.19 um outline | R14 and its release run: SIGNOFF FAIL, only the all draw failed |
| 1.4.1 | f65d33e | the derivative laid out again (D6) with the flow's port reference read after the wires | R15, one `make signoff` of all three: SIGNOFF OPEN each, only the all draw open |
| 1.5 | 0a5ce45 | four RTL faults mended (e0464e8, 875bdcf), the grade's and derivative's synthesis against their whole constraints, every product laid out again, release 1.2's ECO included | R17, one `make signoff` of all three: SIGNOFF OPEN each (30, 30 and 29 passed), every goal met, only the all draw open |

Release 1.2's product is still the base layout of rtl/ with the ECO of eco/scan_capture.patch and flow/capture.tcl on it, which make runs on every rebuild. No other ECO script or patch is kept. Release 1.4.1's layouts rebuild at 7c7e2b9, and R16's layouts of the first three mends at 7e8360d.

## Closed and open

- Closed: four faults against doc/interface.rst, each with a test that fails on the RTL as released and passes on the mended RTL (runs/release.rst, 1.5). A short segment that ends on a node boundary now ends with FORMAT, and a COMMAND write taken at the first control edge of a core reset ends with CORE_RESET. The arbiter's issue multiplexer no longer hangs the derivative's layers at SHAKE-128s (DR2-7), and a write of TREE_LO or TREE_HI alone keeps the other word. Synthesis now reads the grade's and the derivative's constraints whole. Every product meets every locked limit and goal on the mended RTL, and one `make signoff` rebuilds and signs off all three.
- Open: the mutants' all draw in every product (bar 26 of 30, `tool:` rows); the derivative's utilization after routing (48.6% against the own 48%); timing models whose arcs all refer to clk_core.

### Known weaknesses

runs/release.rst and doc/integration.rst give each in full.

- The derivative's global routes flag about 7,800 edges over their adjusted capacity (D6: 1,318), all with free tracks, and its utilization after routing is over the own 48%.
- The all draw misses its bar by one, and sign-off's proof of survivor 22 stops at a 20 s CPU limit.
- The SRAMs have typical-only views, so paths through them, their power and IR drop are estimates.
- The timing models carry no OCV or SRAM derates and show AXI4-Lite as single-cycle paths.
- Hold at FF has 11.4 to 14.1 ps of margin, and flat chip timing can read less.
- The grade's worst setup path (+20.8 ps) is the WOTS+ checksum, and its worst port path runs from `m_axis_tready` into OUT0, so that pin's 420 ps budget must hold. The grade keeps the constraints read before the wires, and its flow reads setup 9 ps under sign-off.
- The flow's extraction reads about 8% more net capacitance than sign-off's, so its setup figures read up to 9 ps under sign-off's (doc/integration.rst).
- We generate no scan patterns, and the zero-delay capture test saw 15 to 32 bank gates never load.
- The bench leaves some command sequences unrun and takes 58 to 66 s against 40 s, and the scan flush runs seed 1.

## Hand-off and RTL freeze

Chip integration starts from doc/integration.rst, which also maps the repository. Each product's LEF and Liberty models are committed in abstract/.

The RTL is frozen at 5d0b947. runs/release.rst gives the reason for each later change: 176549a, 5a1109e, 0cc9647, 16d00de, release 1.1's clock gates (7240da9 to 8a1c0d2), release 1.2's patch (3bdab0c) and release 1.5's mends (e0464e8, 875bdcf).

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Python 3 with OpenSSL's command line, the machine's `signoff` command, and the synthesis, layout, simulation and equivalence tools, whose versions and steps tools/README.rst gives. Results go to build/, and a stage reruns when its inputs' content changes.

| command | what it does |
|---|---|
| `make ci` | the test command: 14 parts side by side (runs/ci.rst), each product's flow through placement and stitching with its checks, equivalence and early run, the bench on both RTL copies, the mutant check, the model test, `unit_short`, `unit_bad` and survivor 22's proof |
| `make gds`, `make capture_final` | release 1.1.1's layout, and release 1.2's ECO on it |
| `make grade_NAME`, `make r2_NAME` | stage NAME of the grade in build/1125 or of the derivative in build/r2 (`make r2_rtl` makes its RTL) |
| `make signoff` | every product's sign-off (release 1.2, the grade, the derivative), own checks and unit benches; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make handoff`, `make abstract` | the hand-off views in build/handoff, and their LEF and Liberty copied to abstract/ |
| `make check_abstract`, `make scan_capture`, `make unit` | the abstract's acceptance read, the capture test and every unit bench, each with `_bad` copies that must fail |
| `make r2_tree_check`, `make pending_guard`, `make r2_check_setup_correlation` | the tree engine check on the derivative, the pending register guard on both RTL copies, the flow's setup beside sign-off's |
| `make short_segment_bad`, `make reset_write_bad`, `make arbiter_issue_bad`, `make tree_word_bad` | each of release 1.5's tests on a copy of the RTL with its fault put back, which must fail |
