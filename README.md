# Hakone-CORR

Hakone-CORR is the visibility correlator core of a sounder's correlator ASIC. It correlates 8 row elements against 8 column elements (4-bit I and Q samples at 140 MHz), equalizes each element with a 2-tap complex FIR in three pipeline stages, forms 64 complex cross-products every cycle in four identical tiles, corrects each 1,024-cycle dump by a per-baseline calibration coefficient, integrates it into 32-bit words of two ping-pong SRAM banks, updates the calibration after every noise-on/noise-off pair, and sends each integration as a 258-word frame on a valid/ready readout port. It is built as a hard macro on IHP SG13G2. The tile `corr_tile` is hardened once and placed four times in the L-shaped top level `hakone_corr` with four SRAMs.

![hakone_corr routed, run record 10](runs/hakone_corr_final_small.png)

The design is **not yet signed off at the top level**, and no release has been made. The tile `corr_tile` gives SIGNOFF PASS (run record 11, a fresh clone at commit 2a2755c built from an empty build folder). The top `hakone_corr` of run record 11 was built with the scan relink fix and reset-tree buffers of seven loads, and its ECO stage was corrected twice for capacitance pins (commits 1c10c4e and 112e3a5). The second of those sign-off runs passed every check that had finished (equivalence, the gate-level bench, setup and hold, clocks, power) except one capacitance pin at 303.9 fF against 300. The final ECO ends with no slew or capacitance pin in the flow's report (setup +0.399 ns, hold +0.039 ns), and its whole `signoff` run had not finished at this commit.

## Targets and results

| Target | Specification | corr_tile | hakone_corr | Source | State |
|---|---|---|---|---|---|
| Core clock at the slow corner, with OCV | 7.142 ns | +0.273 ns | +0.399 ns in the flow after the ECO | tile: sign-off of run record 11; top: ECO stage of run record 11 at commit 112e3a5 | tile closed, top pending sign-off |
| Hold, every mode and corner | 0 ns | +0.078 ns | +0.039 ns at fast in the flow | the same | tile closed, top pending sign-off |
| Function of the final netlist | equivalent to the RTL | equivalent, gate-level bench passes | equivalent, gate-level bench passes (ECO of commit 1c10c4e) | sign-off of run record 11 | closed |
| Slew, capacitance, fanout | the kit's limits, fanout 8 | met | 303.9 fF against 300 on one pin (ECO of commit 1c10c4e), none in the flow after the ECO of commit 112e3a5 | the same | top pending sign-off |
| Clock skew, tile to tile included | at most 0.6 ns | 0.152 ns inside the tile | 0.455 ns at the slow corner in the flow | the same, route stage | closed in the flow |
| Throughput | 64 products per cycle | 64 | | bench `+test=workload` | closed |
| Fold window | at most 160 cycles | 146 | | bench `+test=workload` | closed |
| Outline | L, notch 30% x 40% | 686.88 x 699.30 um | 2833.92 x 1486.38 um, notch 850.08 x 597.24 um, 4.21 mm2 | floorplan check | closed |
| Coverage | 90% of lines and branches | 100% | 99.7% of lines, 99.4% of branches | sign-off of run record 11 | closed |

`EQ_TAPS` is 2, the nearest to the planned cell counts at both levels (`runs/01_first_synthesis.rst`).

## What is closed and what is open

Closed at this commit: the specification, the review table and the reference model, the tile's sign-off, the frozen outlines, the scaled parasitics, the regional clock tree, antennas across the hierarchy, the hand-off rules, and the project's own checks, each seen to fail on a bad input (25 cases, `tests/cases/run.sh`, on the outputs of run record 10).

Open: the whole `signoff` run of the top's final build of run record 11, its own checks (flat timing, clock, scan, floorplan), `signoff run --release` and release 1.0.

## RTL freeze

The RTL was frozen at commit d306ab0. One change followed, for a reason from a report. The sign-off timing report of run record 09 showed 5.9 ns of logic in the equalizer's second stage, so commit 0e5ff6c gave the equalizer a third stage, in the tile's row equalizers as well. An independent reading of the change found no functional fault, and three faults in comments and figures that are now corrected (the Hakone-CORR design review, row 12). From now on an RTL change needs a reason from a report, a review or a failing test, written in its commit message.

## Tools

You need these tools on `PATH`: `signoff` (the sign-off command of this machine, which judges every result), `yosys` (with `read_slang`), `openroad`, `sta`, `verilator`, `iverilog`, `klayout`, `make`, `python3`, `tclsh` and `perl`. `PDK_ROOT` must point at the IHP SG13G2 kit and `FLOW_HOME` at the OpenROAD flow scripts, whose `ihp-sg13g2` platform files the flow reads where they lie. Only a `SIGNOFF PASS` verdict of `signoff` counts as signed off.

## Test command

```sh
tests/ci.sh
```

It runs `signoff run --only lock,design,bench,coverage,mutants` on `hakone_corr` and `lock,design,bench,mutants` on `corr_tile`, the four-state Icarus check of the outputs after reset (`tests/xprop/run.sh`), the tile's flow through global placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan check on the placed tile, and `signoff run --early` on the placed tile and on the top's netlist. The steps run side by side in lanes of 4 threads each. The script prints one line per step and ends with `N passed, N failed`. It passed (8 passed, 0 failed, the longest step 828 s) at commit a3b4ee5 in a fresh clone with an empty `HOME`, beside a flow run on the same machine.

CI does not judge the top's layout. Its early run on the top's netlist has no tile views yet, so paths through the tiles are left out, and the floorplan check sees only the tile. The top's floorplan, keep-outs and macro orientation are judged by the floorplan check in `make signoff`.

## Building

Run every target from the repository's root.

```sh
make all                  # both levels through placement; the tile routed, because the top is placed against its routed views
make handoff              # both levels to GDS with their hand-off views in build/<level>/handoff/
make signoff              # everything above, signoff on the tile and on the top, then the project's own checks
make build/corr_tile/place.odb THREADS=4
```

`build/` holds every result. A stage reruns only when the content of its inputs changes. Runs repeat exactly at a fixed thread count, and every figure here comes from `THREADS=4`. `make signoff` runs `signoff` on the tile and on the top with `--record`, then the floorplan check on each level's final database and its scan shift simulation, the four-state check, and the flat timing and clock scripts. Every step runs, and the target fails at the end if any of them failed. In run record 11 the tile took about 25 minutes to its views and the top about three and a half hours from synthesis to its final database on 4 threads. The two `signoff` runs take about 10 minutes (tile) and 70 to 86 minutes (top) more. The flow is described in the Hakone-CORR flow.

The hand-off of each level (`make handoff`, in `build/<level>/handoff/`) is its GDS, LEF abstract with antenna figures on every pin (the top's with its L outline on the `OVERLAP` layer), slow, typical and fast Liberty models, each written in an OpenROAD run with that corner alone, the netlist, one SPEF per corner with the capacitance scaled as sign-off scales it, a stand-alone SDC per mode, and a manifest with each file's size, checksum, commit and run.

## Documents

| File | Title | Contents |
|---|---|---|
| `doc/plan.rst` | Hakone-CORR plan | the specification: arithmetic, cycle table, dump timing, fold, calibration, integrations, resets, memories, floorplan, clocking, the tile and its port budgets |
| `doc/interface.rst` | Hakone-CORR interface | ports, register map, frame format, and the outcome wherever requests meet |
| `doc/design_review.rst` | Hakone-CORR design review | the review table, with the test or run that covers each finding |
| `doc/verification.rst` | Hakone-CORR verification | the reference model, the testbench runs, the scan, flat timing, clock, hand-off constraints and floorplan checks, and their bad-input cases |
| `doc/integration.rst` | Hakone-CORR integration | the integration notes for the chip team: outline, pins, port timing, clocks, resets, scan, supplies, memories and what sign-off did not check |
| `doc/constraints.rst` | Hakone-CORR constraints | clocks, modes, port budgets and exceptions |
| `doc/flow.rst` | Hakone-CORR flow | the flow library, stages and make targets |
| `runs/` | Hakone-CORR runs | the table of runs, a record of each run that decided something, and layout pictures |
