# Hakone-CORR

Hakone-CORR is the visibility correlator core of a sounder's correlator ASIC. It correlates 8 row elements against 8 column elements (4-bit I and Q samples at 140 MHz), equalizes each element with a 2-tap complex FIR, forms 64 complex cross-products every cycle in four identical tiles, corrects each 1,024-cycle dump by a per-baseline calibration coefficient, integrates it into 32-bit words of two ping-pong SRAM banks, updates the calibration after every noise-on/noise-off pair, and sends each integration as a 258-word frame on a valid/ready readout port. It is built as a hard macro on IHP SG13G2: the tile `corr_tile` is hardened once and placed four times in the L-shaped top level `hakone_corr` with four SRAMs.

![hakone_corr placed at commit 350a561](runs/hakone_corr_place_small.png)

The design is **not signed off**. The tile `corr_tile` is routed to GDS and its whole `signoff` run gives SIGNOFF PASS. The top level `hakone_corr` is placed, has its clock tree and routes globally without overflow, but reads -1.029 ns of setup there and has no detailed route, GDS or `signoff` run yet.

## Targets and results

Each figure names its source: the flow run at commit 350a561 (`make all` through placement, `runs/index.rst`), the tile's routed flow and its whole `signoff` run (`runs/06_tile_route.rst`), the top's clock tree run (`runs/07_top_clock_and_route.rst`), the testbench in CI, or the floorplan check.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at the slow corner, with OCV | 7.142 ns | tile +0.045 ns at sign-off; top -1.029 ns at global route (-0.203 ns after its clock tree, -0.047 ns placed) | tile sign-off; top runs in `runs/07_top_clock_and_route.rst` | tile closed, top open |
| Hold at the fast corner | 0 ns | tile +0.060 ns at sign-off; top +0.013 ns at global route | tile sign-off; top global route | tile closed, top open |
| Throughput | 64 products per cycle | 64 | bench `+test=workload` | closed at RTL |
| Fold window | at most 160 cycles | 145 | bench `+test=workload` (`FOLD_MAX`) | closed at RTL |
| Starting utilization | tile 54%, top-level logic 52% | tile 53.9%, top 51.5% | floorplan check, flow run 350a561 | closed |
| Plain channel between tiles | at most 20 um | 19.2 um | floorplan check | closed |
| Tile column pins | west and east at identical offsets | 66 pairs at identical offsets | floorplan check | closed |
| Clock skew, tile to tile included | at most 0.6 ns | tile alone 0.167 ns; macro 0.56 ns after the tree on placement parasitics, 1.11 ns with global-route parasitics (slow) | tile sign-off; top clock tree and global route | open: the trunk must be balanced with routed RC |
| Insertion delay | at most 4.6 ns | tile 1.26 ns; top registers 2.45 to 3.01 ns on placement parasitics | tile sign-off; top clock tree run | open |
| Static IR drop | 3% per rail (1.5% tile, 1.5% top) | tile 0.09% | tile sign-off | tile closed, top open |
| DRC, LVS, antennas | clean | tile clean | tile sign-off | tile closed, top open |
| Size | about 15,500 cells a tile, 17,000 top-level | 16,282 a tile, 31,202 top-level (synthesis, buffers aside) | flow run 350a561 | top 1.8 times the estimate, within the locked 34,000 |
| Outline | L, notch 30% x 40% | 2833.92 x 1486.38 um, notch 850.08 x 597.24 um, corridor 185 um | flow run 350a561 | placed |

`EQ_TAPS` is 2, the nearest to the planned cell counts at both levels (`runs/01_first_synthesis.rst`).

## What is closed and what is open

Closed at this commit:
- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`) and the bit-exact reference model (`tb/hakone_model.sv`).
- The RTL of every unit at full size, and the self-checking testbench with ten runs, one for the sustained workload and at least one for each design-review finding, plus a long `frames` run for coverage and mutants. `signoff run --only lock,design,bench` passes at both levels, coverage passes at the top, and mutants pass their bars at both levels (CI at commit 6fc9a0f).
- The constraints by mode (`constraints/`), which pass `signoff run --early` at both levels.
- The flow through placement at both levels on the designed floorplans, with placed slow-corner timing within 5% of the period.
- The tile to GDS: clock tree, routing without overflow or router violations, antenna repair, fill, GDS, LEF abstract, slow, typical and fast Liberty, and a whole `signoff` run with SIGNOFF PASS (`runs/signoff.csv`). The route stages were committed after that run, so `make signoff` must repeat it at a commit.

Open:
- The top's timing after global route (-1.029 ns, TNS -37.2 ns, worst endpoint the column equalizers' result register `col_bus`), its clock balance with routed RC (1.11 ns of skew at global route), its detailed route, GDS and whole `signoff` run. The antenna diodes left off the 198 short tile-to-tile nets still need the strict antenna check on the top's GDS.
- The scan shift simulation (`tests/scan/run.sh`) on the final netlists. Chains are now stitched by location at both levels; the simulation passed the tile's two chains of 841 flops on the placed tile and, in a scratch run of the location stitching, all twelve chains of the top.
- The flat timing script (`tests/flat_timing/run.sh`) and the clock target script (`tests/clock/run.sh`) exist but have not run on routed data. On placed databases with a scratch top tree, the column bus met setup and hold in every mode and corner, and the stock top tree missed both clock targets (6.2 ns insertion, 3.75 ns skew), so the top needs its own balanced tree.
- Two mutants survive, within the bars, and are argued unobservable at the ports in `doc/verification.rst`: the fold's correction-set load condition at the top, and the reset of one slice's product register in the tile.
- The top-level logic is 1.8 times the planned cell count. The corridor is therefore 185 um instead of about 100 um, and the fold engine's cells spread along it.
- The tile's column slices are placed as a ring around the equalizers, not as west-to-east strips: strip regions cost 30 ps of slack and were not kept (`runs/04_tile_placement.rst`).
- RTL freeze has not been declared.

## Tools

The project needs these tools on `PATH`: `signoff` (the sign-off command of this machine, which judges every result), `yosys` (with `read_slang`), `openroad`, `verilator`, `iverilog`, `klayout` and `make`, with `PDK_ROOT` pointing at the IHP SG13G2 kit and `FLOW_HOME` at the OpenROAD flow scripts, whose `ihp-sg13g2` platform files the flow reads where they lie. Only a `SIGNOFF PASS` verdict of `signoff` counts as signed off.

## Test command

```sh
tests/ci.sh
```

It runs `signoff run --only lock,design,bench,coverage,mutants` on `hakone_corr` and `lock,design,bench,mutants` on `corr_tile`, the four-state Icarus check of the outputs after reset (`tests/xprop/run.sh`), the tile's flow through global placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan check on the placed tile, and `signoff run --early` on the placed tile and on the top's netlist. The steps run side by side in lanes of 4 threads each. The script prints one line per step and ends with `N passed, N failed`. It passed in 13 minutes at commit 6fc9a0f in a fresh clone with an empty `HOME`.

## Building

```sh
make all                  # both levels through placement; the tile routed, because the top is placed against its routed views
make signoff              # every level to GDS, then signoff on the tile and on the top
make build/corr_tile/place.odb THREADS=4
```

`build/` holds every result. A stage reruns only when the content of its inputs changes. The flow is described in `doc/flow.rst`.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: arithmetic, cycle table, dump timing, fold, calibration, integrations, resets, memories, floorplan, clocking, the tile and its port budgets |
| `doc/interface.rst` | ports, register map, frame format, and the outcome wherever requests meet |
| `doc/design_review.rst` | the review table, with the test or run that covers each finding |
| `doc/verification.rst` | the reference model, the testbench runs and the floorplan check |
| `doc/constraints.rst` | clocks, modes, port budgets and exceptions |
| `doc/flow.rst` | the flow library, stages and make targets |
| `runs/` | the table of runs, a record of each run that decided something, and layout pictures |
