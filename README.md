# Qujing-SLH

Qujing-SLH is the SLH-DSA (FIPS 205) signature engine of our HSM chip, a flat ASAP7 hard macro (`qujing_slh`) with six SRAM macros and 16 scan chains, timed at SS (0.63 V, 100 C). Each AXI4-Lite command runs one stage of a signature (the FORS stage or one hypertree layer, for sign, verify or keygen) for any of the six SHAKE parameter sets. Messages, seeds and signatures enter on a 64-bit AXI4-Stream on the west edge and results leave on the east edge. WOTS+ chains, FORS leaves and Merkle nodes run on Keccak-f[1600] round units in a loop, and PRF calls on the secret seeds on a first-order masked Keccak core.

Release 1.2's RTL (rtl/ with the patch in eco/) gives three products, each on a 2:1 die sized for 46% starting utilization. Release 1.2 has one round unit at 1.0625 GHz (941 ps) on a die of 318.06 x 159.03 um, and the 1.125 GHz grade (888 ps, release 1.3) keeps that die and its pins. The two-unit derivative (release 1.4, ROUND_UNITS = 2) runs at 941 ps on a die of 322.38 x 161.19 um, with the pins on the same sides and in the same order.

A release is signed off only when the installed `signoff` command gives SIGNOFF PASS, and release 1.0 is the last that did.

<img src="runs/r14_routed.png" width="560" alt="routed layout of the two-unit derivative, die 322.38 x 161.19 um">

## Targets and results

Release 1.2's figures are from run R12 (b23610a), the grade's from R13a (5f8366c), which its release run R13 matched, and the derivative's from R14, its record run in a clean checkout of 09b2435 (runs/r14_derivative.rst). They come from sign-off unless marked "own check". Setup, hold, power, cell area, die area and the WOTS+ bound are sign-off goals. runs/runs.rst lists the runs.

| target | bar | release 1.2, 1.0625 GHz (R12) | 1.125 GHz grade (R13a) | two-unit derivative (R = 2) |
|---|---|---|---|---|
| setup at SS | +20 ps at 941 ps, +10 ps at 888 ps | +34.9 ps | +19.5 ps | +20.6 ps |
| hold at FF (at SS) | +8 ps at FF | +10.6 ps (+27.2 ps) | +11.0 ps (+22.5 ps) | +11.3 ps (+29.9 ps) |
| WOTS+ public key, SHAKE-128f | 15,840 cycles, 7,920 at R = 2 | 12,789 cycles | 12,789 cycles | 6,554 cycles |
| node read to written digest, masked permutation (RTL assertions) | 30, 120 cycles | 26, 120 | 26, 120 | 26, 120 |
| power, workload at TT (estimate) | 70.0 mW | 48.7 mW | 50.2 mW | 68.1 mW |
| cell area | 14,300 um2 at 941 ps, 14,800 um2 at 888 ps, none at R = 2 | 14,045 um2 | 14,038 um2 | 15,455 um2 |
| cells after synthesis | 100,000 | 75,696 | 75,403 | 84,385 |
| die area | 50,600 um2, 51,965 um2 at R = 2 | 50,581 um2 | 50,581 um2 | 51,964 um2 |
| utilization after routing (own check) | 48% | 47.2% | 47.2% | 48.8% (open) |
| SLVT share of cells (own check) | 28% | 3.6% | 7.4% | 4.3% |
| round-unit stage balance (own check) | 100 ps | one unit | one unit | 47.2 ps (745.1 and 792.3 ps) |
| ring and dispatch register loads (own check) | 64 | 56 | 55 | 49 |
| clock-path transition at SS (own check) | 80 ps at R = 2 | no cap | no cap | 72.6 ps |
| static IR drop, VDD and VSS | 3% per rail | 1.06%, 1.10% | 1.10%, 1.10% | 1.72%, 1.78% |
| DRC, LVS | clean | clean | clean | clean |
| ECO cells added, removed, moved | 0 | 0, 0, 0 | does not apply | does not apply |
| bank gates holding and loading in capture (own check) | follow their enables | 174 and 151 of 174 | 174 and 143 of 174 | 200 and 180 of 200 |
| mutants, all draw and control | 85% of 30, 70% of 20 | 25 of 30 (open), 18 of 20 | 25 of 30 (open) | 25 of 30 (open), 18 of 20 |

## Releases

Each release rebuilds from its own commit, and releases 1.1 to 1.4 stay open on the mutants' all draw (bar 26 of 30).

| release | commit | what it is | verdict and run |
|---|---|---|---|
| 1.0 | 7e54dc8 | the first release, at 1.0625 GHz | SIGNOFF PASS (F3); release run SIGNOFF PASS, 31 checks |
| 1.1 | 9f996dd | clock gates on the banks and SRAM clocks; power from 77.6 to 48.7 mW | SIGNOFF OPEN, all draw 24 of 30 (R11) |
| 1.1.1 | 4facbe2 | release 1.1's layout with a reworked testbench | SIGNOFF OPEN, all draw 25 of 30 (R111) |
| 1.2 | b23610a | a metal ECO on 1.1.1 that puts the 174 bank gates' test enables on the internal scan enable (signoff/qujing_slh_eco.toml) | SIGNOFF OPEN, 30 passed, all draw 25 of 30 (R12); the release run failed only the mutants |
| 1.3 | 52a9667 | the 1.125 GHz grade of release 1.2's RTL in the same die and pins (signoff/qujing_slh_1125.toml) | release run R13: SIGNOFF FAIL, 31 passed, only the all draw failed (25 of 30, in tb/pending) |
| 1.4 | a1fb459 | two round units at 941 ps in its own 322.38 x 161.19 um outline (signoff/qujing_slh_r2.toml) | record R14 and release run in a clean checkout: SIGNOFF FAIL, 30 passed, only the all draw failed (25 of 30, in tb/pending); utilization 48.8% open |

## Closed and open

- Closed: release 1.3 meets every limit and goal at 888 ps with no RTL change, release 1.2's bank gates follow their enables in capture by an ECO in metal alone, and release 1.4 meets every limit and goal at two round units. Survivor 22 is equivalent by an own proof (`make survivor22_proof`).
- Open: the mutants' all draw in every product, the derivative's utilization after routing (48.8% against the own 48%), and timing models whose arcs all refer to clk_core.

### Known weaknesses

runs/release.rst and doc/integration.rst give each in full.

- The all draw misses its bar by one, and sign-off's proof of survivor 22 stops at a 20 s CPU limit.
- The SRAMs have typical-only views, so paths through them, their power and IR drop are estimates.
- The timing models carry no OCV or SRAM derates and show AXI4-Lite as single-cycle paths.
- The hand-off SDCs time port budgets through a `-reference_pin` on an internal register's clock pin.
- Hold at FF has 10.6 to 11.3 ps of margin, and flat chip timing can read less.
- The worst setup path of the grade (+19.5 ps) and of the derivative (+20.6 ps, 0.6 ps over its goal) runs from `m_axis_tready` into an output SRAM, so that pin's 420 ps budget must hold.
- The derivative takes 68.1 mW, 2.7% under its 70 mW goal, and 1.78% of IR drop inside the block.
- We generate no scan patterns, and the zero-delay capture test saw 20 to 31 bank gates never load.
- Equivalence rests 18 of 50,372 compare points on 20,000 random cycles.
- The bench leaves some command sequences unrun and takes 58 to 66 s against 40 s, and the scan flush runs seed 1.

## Hand-off and RTL freeze

Chip integration starts from doc/integration.rst, which also maps the repository. Each product's LEF and Liberty models are committed in abstract/.

The RTL is frozen at 5d0b947. runs/release.rst gives the reason for each later change: 176549a, 5a1109e, 0cc9647, 16d00de, release 1.1's clock gates (7240da9 to 8a1c0d2) and release 1.2's patch (3bdab0c).

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Python 3 with OpenSSL's command line, the machine's `signoff` command, and the synthesis, layout, simulation and equivalence tools, whose versions and steps tools/README.rst gives. Results go to build/, and a stage reruns when its inputs' content changes.

| command | what it does |
|---|---|
| `make ci` | the test command: 14 parts side by side (runs/ci.rst), each product's flow through placement and stitching with its checks, equivalence and early run, the bench on both RTL copies, the mutant check, the model test, `unit_short`, `unit_bad` and survivor 22's proof |
| `make gds`, `make capture_final` | release 1.1.1's layout, and release 1.2's ECO on it |
| `make grade_NAME`, `make r2_NAME` | stage NAME of the grade in build/1125 or of the derivative in build/r2 (`make r2_rtl` makes its RTL) |
| `make signoff` | every product's sign-off (release 1.2, the grade, the derivative), own checks and unit benches; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make signoff_base` | release 1.1.1's sign-off |
| `make handoff`, `make abstract` | the hand-off views in build/handoff, and their LEF and Liberty copied to abstract/ |
| `make check_abstract`, `make scan_capture`, `make unit` | the abstract's acceptance read, the capture test and every unit bench, each with `_bad` copies that must fail |
| `make picture`, `make hold_buffers`, `make cases` | pictures, hold cells by endpoint, tests/cases from the model |
