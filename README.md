# Hakone-CORR

Hakone-CORR is the visibility correlator core of a sounder's correlator ASIC. It correlates 8 row elements against 8 column elements (4-bit I and Q samples at 140 MHz), equalizes each element with a 2-tap complex FIR, forms 64 complex cross-products every cycle in four identical tiles, corrects each 1,024-cycle dump by a per-baseline calibration coefficient, integrates it into 32-bit words of two ping-pong SRAM banks, updates the calibration after every noise-on/noise-off pair, and sends each integration as a 258-word frame on a valid/ready readout port. It is built as a hard macro on IHP SG13G2: the tile `corr_tile` is hardened once and placed four times in the L-shaped top level `hakone_corr` with four SRAMs.

![hakone_corr routed, run record 09](runs/hakone_corr_final_small.png)

The design is **not signed off**. The tile `corr_tile` is routed to GDS and its whole `signoff` run gives SIGNOFF PASS. The top level `hakone_corr` is routed to GDS with its hand-off views, and its whole `signoff` run gives SIGNOFF OPEN (`runs/excerpts/signoff_hakone_corr_3.txt`): setup, clock slew, port skew and a few slew and capacitance pins miss, each listed in `signoff/pending` with its figure and cause, and DRC, LVS, IR drop and the other checks pass. The RTL is frozen at commit d306ab0.

## Targets and results

Each figure names its source: the tile's whole `signoff` run (`runs/06_tile_route.rst`, `runs/signoff.csv`), the top's whole `signoff` run (run record 08, and run record 09 with `--record`), the project's own scripts on those runs' outputs (`tests/clock/run.sh`, `tests/flat_timing/run.sh`, `tests/scan/run.sh`, `tests/antenna/run.sh`), the floorplan check at commit 350a561, or the testbench in CI.

| Target | Specification | corr_tile | hakone_corr | Source | State |
|---|---|---|---|---|---|
| Core clock at the slow corner, with OCV | 7.142 ns | +0.045 ns | -0.220 ns (func, 14 endpoints); scan shift met | whole `signoff` runs: tile run record 06, top run record 09 | tile closed, top open |
| Hold at the fast corner | 0 ns | +0.060 ns | met in every mode and corner | the same runs | closed |
| Flat timing between neighbouring tiles | met | column paths: setup +2.31 ns (slow), hold +0.93 ns (fast); top to tiles and back met in func | | `tests/flat_timing/run.sh` on run record 09, `runs/excerpts/flat_timing_2.txt` | closed on that layout |
| Throughput | 64 products per cycle | 64 | | bench `+test=workload` | closed at RTL |
| Fold window | at most 160 cycles | 145 | | bench `+test=workload` | closed at RTL |
| Starting utilization | tile 54%, top-level logic 52% | 53.9% | 51.5% | floorplan check, commit 350a561 | closed |
| Plain channel between tiles | at most 20 um | | 19.2 um | floorplan check | closed |
| Tile column pins | west and east at identical offsets | 66 pairs at identical offsets | | floorplan check | closed |
| Clock skew, tile to tile included | at most 0.6 ns | 0.167 ns inside the tile | 1.335 ns across the macro at slow; the tiles within 0.17 ns of each other | `tests/clock/run.sh` on run record 09 | open |
| Insertion delay | at most 4.6 ns | 1.26 ns | 3.668 ns | `tests/clock/run.sh` on run record 09 | closed on that layout |
| Static IR drop | 3% per rail, 1.5% for each level | 0.09% | 0.65% | whole `signoff` runs | closed |
| DRC, LVS | clean | clean | LVS clean, DRC 0 (without density; the tile and SRAMs checked at their own level) | whole `signoff` runs | closed |
| Antennas | clean | clean | `signoff` clean; strict deck finds 14 gates over 200, up to 711.6 (`runs/excerpts/antenna_2.txt`) | `signoff`, `tests/antenna/run.sh` | top open |
| Scan shift through every chain | every chain | 2 chains of 841 | 12 chains | `tests/scan/run.sh` on the final netlists | closed |
| Power from the workload | | 22.1 mW | 132.2 mW with the four tiles and the SRAMs | whole `signoff` runs | measured |
| Size | about 15,500 cells a tile, 17,000 top-level | 16,282 | 31,202 (synthesis, buffers aside), 47,437 placed with the trees and repairs | synthesis, run record 09 | top 1.8 times the estimate, within the locked 34,000 at synthesis |
| Outline | L, notch 30% x 40% | 686.88 x 699.30 um | 2833.92 x 1486.38 um, notch 850.08 x 597.24 um, 4.21 mm2 | floorplan check | closed |
| Coverage | 90% of lines and branches | | 99.7% of lines, 99.4% of branches | whole `signoff` run of the top | closed |

`EQ_TAPS` is 2, the nearest to the planned cell counts at both levels (`runs/01_first_synthesis.rst`).

## What is closed and what is open

Closed at this commit:
- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`) and the bit-exact reference model (`tb/hakone_model.sv`).
- The RTL, frozen at commit d306ab0, and the self-checking testbench with ten runs plus the long `frames` run. Coverage and mutants pass their bars.
- The constraints by mode (`constraints/`), which pass `signoff run --early` at both levels.
- The tile to GDS with its hand-off views and a whole `signoff` run with SIGNOFF PASS (`runs/signoff.csv`). `make signoff` in a clean clone gave SIGNOFF PASS again with the same figures (setup +0.045 ns, hold +0.060 ns, skew 0.167 ns, IR drop 0.085%, 22.1 mW).
- The top to GDS through `make` with its hand-off views, including its L-shaped abstract, and a whole `signoff` run (run record 09) in which hold, recovery, LVS, IR drop, power, equivalence, crossings, the gate-level bench, coverage and mutants pass.
- The flat timing between neighbouring tiles, the insertion delay and the scan shift simulation of every chain, on the final netlists of run record 09.
- The project's own checks, each seen to fail on a bad input (`tests/cases/run.sh`, `runs/excerpts/cases.txt`), except the skew item, which the design itself fails.

Open, each with its figure in `signoff/pending`:
- Setup of the top at the slow corner: -0.220 ns on 14 endpoints (run record 09), from -1.281 ns on 70 endpoints in run record 08. The ECO stage repairs with sizing and pin swaps only, and the nets it reroutes come out slower than its estimate.
- The macro-wide clock skew (1.335 ns against 0.6 ns), the clock slew at the typical corner (772 ps against 150 ps on 352 pins) and the port skew (0.535 ns against 0.5 ns). The tree builder lays the register tree over the bounding box of the L, so its branch buffers land in the notch and on the SRAMs and are legalized up to 900 um from their loads, and the accumulator's gated branch between the banks arrives up to 0.9 ns late. The next step is a tree for the arm and another for the corridor, with leaf buffers placed back at their loads. Three trees have missed it: the builder's own tree (6.2 ns of insertion, 3.75 ns of skew on placement parasitics), the builder's register tree with the macro trunks built by hand (1.102 ns, run record 08, the best so far), and that tree with its wide leaves split (1.335 ns, run record 09).
- Slew and capacitance on 4 to 6 pins of the register-port data nets and the reset bypass after the ECO stage.
- The strict antenna check of the top's GDS: one column-bus bit into each of `u_tile1` to `u_tile3` reaches a ratio of 557.8, and one column input of `u_tile0` driven from the top reaches 711.6, on the GDS of run record 09, because the deck counts only diodes and the nets between tiles carry none at the top.
- In scan shift, the flat timing of `rst_n` into `u_tile3`'s registers is -0.070 ns against the one-period bound, which `signoff` does not see through the tile's Liberty view.
- `make signoff` from a clean checkout: a clean clone at commit 198e6e0 was started in the same session at low priority and had reached the top's detailed route with figures identical to run record 09's (setup -1.161 ns, TNS -7.920 ns, hold -0.272 ns) and then stopped in the ECO stage on DRT-1010, the fault fixed in commit e1f7b88. Resumed at that commit, it reproduced the ECO stage's figures exactly (setup -0.220 ns, TNS -1.567 ns, hold +0.009 ns with sign-off's RC scaling); its `signoff` run of the tile gave SIGNOFF PASS with the figures above, and its run of the top had not finished when this was written.
- Two mutants survive, within the bars, and are argued unobservable at the ports in `doc/verification.rst`.
- The top-level logic is 1.8 times the planned cell count, so the corridor is 185 um instead of about 100 um.

## RTL freeze

The RTL is frozen at commit d306ab0, the last commit that changed `rtl/` or the testbench. Coverage of all runs together is 99.7% of lines and 99.4% of branches, and it runs in CI. No sign-off run, coverage report or review case has called for an RTL change since: the top's timing misses are closed or worked on in the flow. From now on an RTL change needs a reason from a report, a review or a failing test, written in its commit message.

## Tools

The project needs these tools on `PATH`: `signoff` (the sign-off command of this machine, which judges every result), `yosys` (with `read_slang`), `openroad`, `verilator`, `iverilog`, `klayout` and `make`, with `PDK_ROOT` pointing at the IHP SG13G2 kit and `FLOW_HOME` at the OpenROAD flow scripts, whose `ihp-sg13g2` platform files the flow reads where they lie. Only a `SIGNOFF PASS` verdict of `signoff` counts as signed off.

## Test command

```sh
tests/ci.sh
```

It runs `signoff run --only lock,design,bench,coverage,mutants` on `hakone_corr` and `lock,design,bench,mutants` on `corr_tile`, the four-state Icarus check of the outputs after reset (`tests/xprop/run.sh`), the tile's flow through global placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan check on the placed tile, and `signoff run --early` on the placed tile and on the top's netlist. The steps run side by side in lanes of 4 threads each. The script prints one line per step and ends with `N passed, N failed`. It passed in 14 minutes at commit 4cb2e2a in a fresh clone with an empty `HOME`, with a sign-off run beside it on the same machine.

## Building

```sh
make all                  # both levels through placement; the tile routed, because the top is placed against its routed views
make handoff              # both levels to GDS with their hand-off views in build/<level>/handoff/
make signoff              # everything above, signoff on the tile and on the top, then the project's own checks
make build/corr_tile/place.odb THREADS=4
```

`build/` holds every result. A stage reruns only when the content of its inputs changes. Runs repeat exactly at a fixed thread count, and every figure here comes from `THREADS=4`. `make signoff` runs, after the two `signoff` runs, the floorplan check and the scan shift simulation of each level, the flat timing and clock scripts, and the strict antenna check of the top's GDS. Every step runs, and the target fails at the end if any of them failed. A clean build at commit 198e6e0 took about three hours on 4 threads to reach the top's ECO stage, part of it at low priority beside other runs, and the two `signoff` runs take about 25 minutes (tile) and 70 minutes (top) more. The flow is described in `doc/flow.rst`.

The hand-off of each level is its GDS, LEF abstract (the top's with its L outline on the `OVERLAP` layer), slow, typical and fast Liberty models, each written in a session with that corner alone, the netlist, the SPEF and the SDC of each mode. The kit has one set of extraction rules, so the three SPEF files of a level are the same nominal extraction; sign-off takes its capacitance times 1.12 at the slow corner and 0.88 at the fast one.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: arithmetic, cycle table, dump timing, fold, calibration, integrations, resets, memories, floorplan, clocking, the tile and its port budgets |
| `doc/interface.rst` | ports, register map, frame format, and the outcome wherever requests meet |
| `doc/design_review.rst` | the review table, with the test or run that covers each finding |
| `doc/verification.rst` | the reference model, the testbench runs, the scan, flat timing, clock, antenna and floorplan checks, and their bad-input cases |
| `doc/constraints.rst` | clocks, modes, port budgets and exceptions |
| `doc/flow.rst` | the flow library, stages and make targets |
| `runs/` | the table of runs, a record of each run that decided something, and layout pictures |
