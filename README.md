# Hakone-CORR

Hakone-CORR is the visibility correlator core of a sounder's correlator ASIC. It correlates 8 row elements against 8 column elements (4-bit I and Q samples at 140 MHz), equalizes each element with a 2-tap complex FIR in three pipeline stages, forms 64 complex cross-products every cycle in four identical tiles, corrects each 1,024-cycle dump by a per-baseline calibration coefficient, integrates it into 32-bit words of two ping-pong SRAM banks, updates the calibration after every noise-on/noise-off pair, and sends each integration as a 258-word frame on a valid/ready readout port. It is built as a hard macro on IHP SG13G2. The tile `corr_tile` is hardened once and placed four times in the L-shaped top level `hakone_corr` with four SRAMs.

![hakone_corr routed, run record 15](runs/hakone_corr_final_small.png)

Both levels are **signed off** in release 1.3 (commit 1ed8552, tag `v1.3`), which puts antenna diodes at the edges of the tiles and SRAMs in the top level, so that the kit's antenna rules hold when read strictly, with a driver or diode counted only from the metal that joins it (see "Release 1.3"). In run record 15 the top was laid out again from global routing with that flow, and `make signoff` at commit 39c24df gave SIGNOFF PASS with `--record` for the tile `corr_tile` and for the top `hakone_corr` (`runs/excerpts/signoff_corr_tile_8.txt`, `runs/excerpts/signoff_hakone_corr_9.txt`). Every own check passed, among them the strict antenna check on each level's GDS. Release 1.2 stays at commit 684089c (tag `v1.2`), release 1.1 at commit fe8c374 (tag `v1.1`) and release 1.0 at commit 981cc56 (tag `v1.0`).

## Targets and results

Every figure comes from run record 15 (`runs/15_macro_edge_antennas.rst`), built at `THREADS=4` with the flow of commit 1dfdb30 and signed off at commit 39c24df: the whole `signoff` runs with `--record` (`runs/signoff.csv` and the excerpts above), the project's own scripts on their outputs (`runs/excerpts/checks_15.txt`, `runs/excerpts/floorplan_scan_15.txt`), or the testbench inside sign-off. The tile's layout and figures are those of run record 13.

| Target | Specification | corr_tile | hakone_corr | Source | State |
|---|---|---|---|---|---|
| Setup, slow corner, with OCV | 7.142 ns period | +0.187 ns | +0.093 ns in `func`, +0.992 ns in `shift` | whole `signoff` runs | closed |
| Hold, every mode and corner | 0 ns | +0.058 ns (fast) | +0.051 ns (fast, both modes) | whole `signoff` runs | closed |
| Function of the final netlist | equivalent to the RTL | equivalent, gate-level bench passes | equivalent, gate-level bench passes (24 runs) | whole `signoff` runs | closed |
| Slew, capacitance, fanout | the kit's limits, fanout 8 | met | met | whole `signoff` runs | closed |
| Clock skew across the macro, tiles included | at most 0.6 ns | 0.222 ns inside each tile (slow) | 0.413 ns (slow), 0.264 ns (typical), 0.186 ns (fast) | `tests/clock/run.sh`, `runs/excerpts/checks_15.txt` | closed |
| Insertion delay | at most 4.6 ns | 1.430 ns at most (slow, the flow's final stage) | 2.958 ns at the slow corner | the same | closed |
| Clock slew at typical, port skew | 150 ps, 0.5 ns | 98.5 ps, 0.146 ns | 72.5 ps, 0.131 ns | whole `signoff` runs | closed |
| Flat timing between the top and the tiles | met in both modes | | met: setup +0.093 ns (func) and +0.992 ns (shift) at slow, hold +0.051 ns at fast in both; column paths setup +2.159 ns, hold +0.881 ns | `tests/flat_timing/run.sh`, `runs/excerpts/checks_15.txt` | closed |
| Static IR drop | 3% per rail, 1.5% for each level | 0.081% | 0.124% (VDD), 0.111% (VSS) | whole `signoff` runs | closed |
| DRC, LVS | clean | DRC 0, LVS clean | DRC 0 (without density), LVS clean (13 of 13) | whole `signoff` runs | closed |
| Antennas, across the hierarchy | clean | clean; no marker of the kit's deck read strictly on the tile's GDS | clean, with the tile's pins judged through its abstract; no marker of the kit's deck read strictly on the top's GDS with the tiles and SRAMs inside | whole `signoff` runs, `tests/antenna/run.sh` (`runs/excerpts/floorplan_scan_15.txt`) | closed |
| Scan shift through every chain | every chain | 2 chains of 881 | 12 chains (8 of 881 through the tiles, 2,169, 2,169, 2,169 and 83 at the top) | `tests/scan/run.sh` on the final netlists (`runs/excerpts/floorplan_scan_15.txt`) | closed |
| Power in the sustained workload | not higher than release 1.0 (release 1.1 target) | 19.2 mW (24.5 in release 1.0) | 116.2 mW, tiles and SRAMs included (137.9 in release 1.0) | whole `signoff` runs | closed |
| Throughput | 64 products per cycle | 64 | 64 | bench `+test=workload` | closed |
| Fold window | at most 160 cycles | | 146 | bench `+test=workload` | closed |
| Die area | tile at most 480,340 um2, top at most 4,212,300 um2 | 480,335 um2 (686.88 x 699.30 um) | 4,212,282 um2 (2833.92 x 1486.38 um L, notch 850.08 x 597.24 um) | whole `signoff` runs, floorplan check | closed |
| Starting utilization | tile 54%, top-level logic 52% | 55.8% | 52.8% | floorplan check, `runs/excerpts/floorplan_scan_15.txt` | closed within 2 points |
| Plain channel between tiles, column pins | at most 20 um, west and east at identical offsets | 66 pairs at identical offsets | 19.2 um | the same | closed |
| Cells in the final database, spares included | tile no more than 19,889 or explained, top at most 40,000 (release 1.1) | 19,901, of which 300 spares (explained in run record 13) | 39,384, of which 540 spares and 600 diodes at the macro edges | whole `signoff` runs, `tests/cells/run.sh` | closed |
| Cell area | lower than release 1.0 (304,182 and 813,464 um2) | 295,705 um2 | 784,739 um2 | whole `signoff` runs | closed |
| Size against the plan | about 15,500 cells a tile, 17,000 top-level | 17,234 at synthesis | 31,203 at synthesis | whole `signoff` runs | top 1.8 times the estimate |
| Coverage | 90% of lines and branches | 100% | 99.2% of lines, 98.7% of branches | whole `signoff` runs | closed |

`EQ_TAPS` is 2, the nearest to the planned cell counts at both levels (`runs/01_first_synthesis.rst`).

## What is closed and what is open

Closed at this commit:
- The specification (the Hakone-CORR plan and interface), the review table (the Hakone-CORR design review) and the bit-exact reference model (`tb/hakone_model.sv`), with the third equalizer stage and its independent reading.
- The three RTL repairs after release 1.1, each with a test that fails on the release 1.1 RTL and passes on the repaired one (`runs/excerpts/repairs_14.txt`).
- Both levels with the diodes at the top's macro edges, signed off by `make signoff` with `--record` (run record 15). `signoff/pending` is empty. `signoff run --release` at the release commit 1ed8552 gave SIGNOFF PASS on both levels, the record compared, and CI passed there in a fresh clone.
- Antennas across the hierarchy: the project's own check (`tests/antenna/run.sh`) runs the kit's antenna deck, read strictly, on each level's final GDS with the tiles and SRAMs inside, and found no marker on either level in run record 15. Its bad-input case and its markers on an earlier layout are in `runs/excerpts/cases_15.txt` and `runs/excerpts/antenna_15.txt`.
- The targets of release 1.1 against release 1.0: cells, cell area and power at both levels, held as goals in each level's sign-off configuration (see "Release 1.1"), and still met in run record 15.
- The frozen outlines and die-area goals, held by the floorplan scripts, the floorplan check and sign-off's goals.
- The project's own checks on the final build: the floorplan check on both levels, spares included, the scan shift simulation through all twelve chains, the strict antenna check on both levels' GDS, the four-state check, the register-port reset placement check, flat timing in both modes and the clock targets at every corner.
- The hand-off of both levels with its manifest (`make handoff`, built inside `make signoff`).
- The bad-input cases of the project's own checks: 26 cases of `tests/cases/run.sh`, failing as intended on all 30 of their items on the outputs of run record 15 (`runs/excerpts/cases_15.txt`), among them `reset_edges_async_request`, the release 1.1 connection of the request synchronizer's reset, and `antenna_driver_above`, a driver joined only through Metal4, which the kit's own deck passes.
- The top's clock script reads as the tree's steps, and on release 1.0's placed top it gives a byte-identical clock tree database (run record 12). About four fifths of the comments in the flow and test scripts are bare labels.

Open:
- Three mutants survive, within the bars, and are argued unobservable at the ports in the Hakone-CORR verification, section Coverage and mutants.
- The register core's `DECODE` and `MEMORY` arms for a request that is no longer seen are reached by no run since the register-port repair, so coverage fell to 99.2% of lines and 98.7% of branches. They stay for a `reg_rst_n` pulse in test mode (the Hakone-CORR verification, section Coverage and mutants).
- A second `make THREADS=4 signoff` in a fresh clone of commit ffca27a gave SIGNOFF PASS on both levels and the same `runs/signoff.csv` (run record 14), but the top's databases from global routing on differ from the first build's in a few hundred bytes, with every stage figure the same. The cause was not found. In run record 15 the top's global route database again differed in bytes from an earlier build of the same flow on this machine, while its routed, ECO and final databases came out byte for byte the same.
- The top's setup margin fell from +0.252 ns (release 1.2) to +0.093 ns with the diodes. Its worst path now runs from `rf_address[1]_reg` through the register file's read decode to `core_rdata[5]_reg`, with `sg13g2_buf_1` and `sg13g2_inv_1` cells driving 97 to 146 fF, which the ECO does not size (run record 15).
- The flow gives the top's own input ports no diode beyond those that antenna repair adds, and the top's abstract puts each output's driver diffusion at the pin, so the chip's own nets at the macro's edge must be judged by the chip team (the Hakone-CORR integration, section Sign-off status).
- A tile's own input diode can stand far from its pin where port buffers take the rows beside it (`row_in[3]`: 25 um, joined through Metal4). The top's diodes cover the 200 tile input pins that have a row within 30 um; the 248 column pins in the channels rely on the tile's own diode, and the strict check found no marker there. Legalization put some of the top's tile-pin diodes up to 58.1 um from their pins.
- `repair_antennas` in the flow keeps no ratio margin below the limit, so a plain top net can end just over 200 under the strict reading. The layout of run record 15 has none, and the strict check in `make signoff` fails on one.
- The flow's fanout report counts antenna diodes as loads (`fanout12427`, 16 pins with its diodes); sign-off counts them as capacitance and passed.
- The top-level logic is 1.8 times the planned cell count, so the corridor is 185 um instead of about 100 um.
- The register-port front end is placed on both sides of the lower visibility bank, so some of its data nets and two `reg_clk` leaves route round the bank's west end. The ECO splits such clock leaves and repairs the data nets, which meets every limit, but a placement region for the front end would remove the detours at their cause. It has not been tried.
- The ECO's capacitance margin assumes the kit's 0.3 pF of output limit per unit of drive, which holds for every cell but `sg13g2_nor2_2`. Sign-off judges every pin regardless.
- The top's clock tree builder still picks `sg13g2_buf_16` for its leaves: 1,471 cells of the final top of run record 14 are `sg13g2_buf_16`, 1,468 of them in the clock tree, counted by master in the final database. The tile's tree took smaller buffers in release 1.1, and the tile's power fell from 24.5 to 19.2 mW, most of it in the clock tree (run record 12). The top's tree was left as it is because its balancing is tuned to it.
- The reference model masks `EQ_LOAD` [10:4] before the first pulse, so `reg_check` cannot see a fault there, and its `to_boundary()` returns one more than the distance to the next boundary. `+test=first_swap` compares the whole value, the bench uses `to_boundary()` only as a margin, and neither was changed.
- The bad-input case `antenna_driver_above` judges the check by its log lines and repeats the shape of the other cases in `tests/cases/run.sh`.
- Noticed and not changed: synthesis ties undriven nets to 0 (`setundef -zero`), which would hide an undriven RTL signal; `sg13g2_dfrbp_2` is kept out of mapping without a recorded reason; `tests/scan/clock_gates.v` and `tests/xprop/sg13g2_slgcp_1.v` hold the same clock gate model twice; the spare cells' row pieces in `flow/lib/spares.tcl` repeat the shape of the same code in `flow/hakone_corr/clock.tcl`.

## Release 1.0

Release 1.0 is commit 981cc56 (tag `v1.0`). It carries the build of commit 112e3a5, whose ECO change is the last change to the flow. Commit 981cc56 adds the figures of the `--record` runs of run record 11 to `runs/signoff.csv`, and the commits after it change only records and documents.

| Level | Verdict | Excerpt |
|---|---|---|
| `corr_tile` | SIGNOFF PASS, 27 checks passed | `runs/excerpts/signoff_corr_tile_4.txt` |
| `hakone_corr` | SIGNOFF PASS, 29 checks passed | `runs/excerpts/signoff_hakone_corr_5.txt` |

A later `make signoff` in a fresh clone of commit 0181396 (the flow of 112e3a5), with an empty build folder and `THREADS=4`, ended with SIGNOFF PASS at both levels and wrote `runs/signoff.csv` back unchanged, after 5 hours 34 minutes. `signoff/pending` is empty at the release. `signoff run --release` at commit 981cc56 gave SIGNOFF PASS for `corr_tile` (28 checks passed, the record compared, `runs/excerpts/release_corr_tile.txt`) and for `hakone_corr` (30 checks passed, the record compared, `runs/excerpts/release_hakone_corr.txt`). At a release of over 10,000 cells sign-off leaves out the kit's extra DRC rules, which the `--record` run of run record 11 had passed.

## Release 1.1

Release 1.1 is commit fe8c374 (tag `v1.1`). It rebuilds both levels from the frozen RTL, with the testbench and reference model as locked. It carries the build of run record 13: one `make THREADS=4 signoff` in a fresh clone of commit f7b6a04 beside the locked limits, with an empty build folder and nothing brought forward, which ended with exit status 0 after 4 hours 31 minutes. Commit 162aeca, the ECO's clock leaf split, is the last change to the flow, and the commits between it and f7b6a04 change only the bad-input cases' script, records and documents. The release commit adds that run's `runs/signoff.csv`, records and pictures, and the commits after it change only records and documents. `signoff run --release` ran at fe8c374 in the clone of run record 13, on its build. At a release of over 10,000 cells sign-off leaves out the kit's extra DRC rules, which the `--record` runs of run record 13 passed. Tag `v1.0` was checked out in a fresh clone, where `signoff lock` passed, and its tile and the top's clock tree stage rebuilt with release 1.0's figures (run record 13).

What changed against release 1.0:
- Tied pins within 50 um of half-perimeter share a tie cell, up to the fanout limit of 8 (5,827 tie cells at the top become 918; the tile has none).
- The scan enable is kept from the placer's repair and built as a tree of 7 loads a buffer, grouped by place (298 buffers in the tile and 1,101 at the top, against 583 and 2,188 repair buffers).
- Spare cell groups for metal-only changes stand at a pitch of 140 um in the tile and 180 um at the top (25 and 45 groups of 12 cells), fixed, kept through every later stage, off the clock tree and out of the scan chains. The Hakone-CORR flow says how to find them, and the Hakone-CORR integration tells the chip team that a metal-only change can use them.
- The tile's clock tree takes `sg13g2_buf_2`, `_4` and `_8`.
- The top's ECO splits a clock leaf whose register pins see over 0.15 ns of slew at the slow corner.
- The top's clock script was rewritten as the tree's steps, with an identical tree on release 1.0's placement.

| Level | Verdict | Excerpt |
|---|---|---|
| `corr_tile`, `make signoff` with `--record` | SIGNOFF PASS, 28 checks passed | `runs/excerpts/signoff_corr_tile_6.txt` |
| `hakone_corr`, `make signoff` with `--record` | SIGNOFF PASS, 30 checks passed | `runs/excerpts/signoff_hakone_corr_7.txt` |
| `corr_tile`, `signoff run --release` at fe8c374 | SIGNOFF PASS, 29 checks passed, the record compared | `runs/excerpts/release_corr_tile_1_1.txt` |
| `hakone_corr`, `signoff run --release` at fe8c374 | SIGNOFF PASS, 31 checks passed, the record compared | `runs/excerpts/release_hakone_corr_1_1.txt` |

Targets of release 1.1, held as goals in each level's sign-off configuration:

| Figure | Release 1.0 | Release 1.1 target | Release 1.1 |
|---|---|---|---|
| top cells in the final database, spares included | 43,978 | at most 40,000 | 38,577 |
| tile cells in the final database, spares included | 19,889 | no more, or the growth explained | 19,901: 300 spares added, 284 scan enable buffers fewer and 4 fewer cells elsewhere (run record 13, "Cell accounting") |
| `cell_area_um2`, tile | 304,182 | lower | 295,705 |
| `cell_area_um2`, top | 813,464 | lower | 779,089 |
| power in the sustained workload, tile | 24.5 mW | not higher | 19.2 mW |
| power in the sustained workload, top | 137.9 mW | not higher | 116.4 mW |

The figures of the last column come from the whole sign-off runs of run record 13. The top's sign-off timing:

| `hakone_corr` | slow | typical | fast |
|---|---|---|---|
| setup, `func` (ns) | +0.119 | +1.881 | +2.517 |
| hold, `func` (ns) | +0.142 | +0.085 | +0.040 |
| setup, `shift` (ns) | +2.138 | +3.971 | +5.066 |
| hold, `shift` (ns) | +0.191 | +0.108 | +0.040 |
| clock skew across the macro, tiles included (ns) | 0.438 | 0.259 | 0.171 |
| largest insertion delay (ns) | 2.949 | 1.861 | 1.277 |

## Release 1.2

Release 1.2 is commit 684089c (tag `v1.2`), which adds run record 14. It is the release 1.1 layout flow on the repaired RTL of commit 110d315, with the documents completed in commit 32a74ed. It carries the build of run record 14, in which the tile was rebuilt with release 1.1's figures and the top was laid out again from synthesis with the flow of release 1.1 unchanged. The repairs and their tests are listed under "RTL freeze". Besides them, the testbench has two more runs (`+test=calibration_writes` and `+test=first_swap`), the project's own checks have the register-port reset placement (`tests/reset_edges/run.sh`) with one more bad-input case, the crossing entry of the resets in `signoff/hakone_corr.toml` gives the reason for their assertion as well as their release, and the plan, interface and integration notes state the design's outcome in fourteen places where a reader had to guess.

| Level | Verdict | Excerpt |
|---|---|---|
| `corr_tile`, `make signoff` with `--record` | SIGNOFF PASS, 28 checks passed | `runs/excerpts/signoff_corr_tile_7.txt` |
| `hakone_corr`, `make signoff` with `--record` | SIGNOFF PASS, 30 checks passed | `runs/excerpts/signoff_hakone_corr_8.txt` |
| `corr_tile`, `signoff run --release` at 684089c | SIGNOFF PASS, 29 checks passed, the record compared | `runs/excerpts/release_corr_tile_1_2.txt` |
| `hakone_corr`, `signoff run --release` at 684089c | SIGNOFF PASS, 31 checks passed, the record compared | `runs/excerpts/release_hakone_corr_1_2.txt` |

`signoff run --release` ran at 684089c on the build of run record 14, each level with its own `--out`. At a release of over 10,000 cells sign-off leaves out the kit's extra DRC rules, which the `--record` run of the top passed. The commits after 684089c change only records and documents.

The top's sign-off timing and clock in run record 14:

| `hakone_corr` | slow | typical | fast |
|---|---|---|---|
| setup, `func` (ns) | +0.252 | +1.862 | +2.424 |
| hold, `func` (ns) | +0.124 | +0.073 | +0.051 |
| setup, `shift` (ns) | +1.684 | +3.890 | +5.148 |
| hold, `shift` (ns) | +0.197 | +0.107 | +0.051 |
| clock skew across the macro, tiles included (ns) | 0.424 | 0.272 | 0.191 |
| largest insertion delay (ns) | 2.955 | 1.879 | 1.294 |

Against release 1.1 the top has 228 more cells (38,805), 2,745 um2 more cell area (781,834 um2) and 0.2 mW less power (116.2 mW), and the release 1.1 targets are still met. The tile is unchanged.

## Release 1.3

Release 1.3 is commit 1ed8552 (tag `v1.3`), which adds run record 15. It keeps the RTL, the tile and the top's layout up to its clock tree from release 1.2, byte for byte, and changes the top's layout from global routing on, so that the kit's antenna rules hold when read strictly, with a driver or diode counted only from the metal layer that joins it to the gate. Sign-off judges a net into a tile through the tile's abstract, and the kit's deck asks about a diode only once the net is formed through every metal, so neither judges that reading; the project's own check does.

What changed against release 1.2:
- The top's grt stage puts a `sg13g2_antennanp` beside each cell input that a tile output drives (152), beside each SRAM input on a net without a tie cell (248) and beside each tile input pin with a free row within 30 um (200), before the first global route, and again for new pins after the repairs and after the ECO edits (`flow/lib/diodes.tcl`, the Hakone-CORR flow, section Routing).
- `tests/antenna/run.sh` runs the kit's antenna deck under the strict reading on each level's GDS, tiles and SRAMs included, in `make signoff`, with the bad-input case `antenna_driver_above` (the Hakone-CORR verification, section Antennas across the hierarchy).

| Level | Verdict | Excerpt |
|---|---|---|
| `corr_tile`, `make signoff` with `--record` | SIGNOFF PASS, 28 checks passed | `runs/excerpts/signoff_corr_tile_8.txt` |
| `hakone_corr`, `make signoff` with `--record` | SIGNOFF PASS, 30 checks passed | `runs/excerpts/signoff_hakone_corr_9.txt` |
| `corr_tile`, `signoff run --release` at 1ed8552 | SIGNOFF PASS, 29 checks passed, the record compared | `runs/excerpts/release_corr_tile_1_3.txt` |
| `hakone_corr`, `signoff run --release` at 1ed8552 | SIGNOFF PASS, 31 checks passed, the record compared | `runs/excerpts/release_hakone_corr_1_3.txt` |

A `make -j2 THREADS=4 signoff` in a fresh clone of commit c048517 with an empty build folder ended with exit status 0 after 2 hours 6 minutes, with SIGNOFF PASS on both levels, `runs/signoff.csv` unchanged, every own check passed, and every database byte for byte the same as in run record 15 but the top's global route database (run record 15, "Clean run"). `signoff run --release` ran at 1ed8552 on the build of run record 15, each level with its own `--out`. At a release of over 10,000 cells sign-off leaves out the kit's extra DRC rules, which the `--record` run of the top passed. The commits after 1ed8552 change only records and documents.

The top's sign-off timing and clock in run record 15:

| `hakone_corr` | slow | typical | fast |
|---|---|---|---|
| setup, `func` (ns) | +0.093 | +1.858 | +2.406 |
| hold, `func` (ns) | +0.136 | +0.090 | +0.051 |
| setup, `shift` (ns) | +0.992 | +3.509 | +4.937 |
| hold, `shift` (ns) | +0.202 | +0.109 | +0.051 |
| clock skew across the macro, tiles included (ns) | 0.413 | 0.264 | 0.186 |
| largest insertion delay (ns) | 2.958 | 1.883 | 1.298 |

Against release 1.2 the top has 579 more cells (39,384, of which 600 diodes), 2,905 um2 more cell area (784,739 um2) and the same power (116.2 mW), and the release 1.1 targets are still met. The tile is unchanged.

## RTL freeze

The RTL was frozen at commit d306ab0. One change followed, for a reason from a report. The sign-off timing report of run record 09 showed 5.9 ns of logic in the equalizer's second stage, so commit 0e5ff6c gave the equalizer a third stage, in the tile's row equalizers as well. An independent reading of the change found no functional fault, and three faults in comments and figures that are now corrected (the Hakone-CORR design review, row 12). From now on an RTL change needs a reason from a report, a review or a failing test, written in its commit message.

Three repairs followed release 1.1, in commit 110d315. Each has a test of the project's own that fails on the release 1.1 RTL and passes on the repaired one (run record 14):

| Fault | Repair | Test |
|---|---|---|
| A `CAL_T` or `CAL_CTRL` write during a calibration fold gave the later baselines of the fold the new `T` or shift with the old enable. | The fold takes the enable, `CAL_T` and the shift on its start edge and uses them for all 64 baselines. | `+test=calibration_writes` |
| A fall of `reg_rst_n` cleared the request synchronizer of the core half at once, so the register enables behind it could fall in mid-cycle and a write could be done in part. | The synchronizer is cleared by the resampled register-port reset, as the handshake state is. | `tests/reset_edges/run.sh` |
| An `EQ_LOAD` read in the cycle of the first tap swap after a core reset showed the taps valid with the set still waiting. | The taps become valid on the edge on which the loader makes the set active. | `+test=first_swap` |

## Tools

You need these tools on `PATH`: `signoff` (the sign-off command of this machine, which judges every result), `yosys` (with `read_slang`), `openroad`, `sta`, `verilator`, `iverilog`, `klayout`, `make`, `python3`, `tclsh` and `perl`. `PDK_ROOT` must point at the IHP SG13G2 kit and `FLOW_HOME` at the OpenROAD flow scripts, whose `ihp-sg13g2` platform files the flow reads where they lie. Only a `SIGNOFF PASS` verdict of `signoff` counts as signed off.

## Test command

```sh
tests/ci.sh
```

It runs `signoff run --only lock,design,bench,coverage,mutants` on `hakone_corr` and `lock,design,bench,mutants` on `corr_tile`, the four-state Icarus check of the outputs after reset (`tests/xprop/run.sh`), the register-port reset placement check (`tests/reset_edges/run.sh`), the tile's flow through global placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan check on the placed tile, and `signoff run --early` on the placed tile and on the top's netlist. The steps run side by side in lanes of 4 threads each. The script prints one line per step and ends with `N passed, N failed`. It passed (9 passed, 0 failed) at commit 1ed8552 (release 1.3) in a fresh clone with an empty `HOME`, in 483 s, the time of its longest step (`top_function`), while the `--release` run of the top used the same machine.

CI does not judge the top's layout. Its early run on the top's netlist has no tile views yet, so paths through the tiles are left out, and the floorplan check sees only the tile. The top's floorplan, keep-outs and macro orientation are judged by the floorplan check in `make signoff`.

## Building

Run every target from the repository's root.

```sh
make all                  # both levels through placement; the tile routed, because the top is placed against its routed views
make handoff              # both levels to GDS with their hand-off views in build/<level>/handoff/
make signoff              # everything above, signoff on the tile and on the top, then the project's own checks
make build/corr_tile/place.odb THREADS=4
```

`build/` holds every result. A stage reruns only when the content of its inputs changes. Runs repeat exactly at a fixed thread count, and every figure here comes from `THREADS=4`. `make signoff` runs `signoff` on the tile and on the top with `--record`, then the floorplan check on each level's final database, its scan shift simulation and the strict antenna check on its GDS, the four-state check, the register-port reset placement check, and the flat timing and clock scripts. Every step runs, and the target fails at the end if any of them failed. In run record 14 the tile took 19 minutes to its views and the top 3 minutes in synthesis and 56 minutes from floorplan to its final database on 4 threads (26 minutes of them in detailed routing and 17 in the ECO), and `make signoff` 34 minutes more. That machine was faster than the one of run record 13, where the same steps took 45 minutes, 2 hours 45 minutes and 1 hour. In run record 15 the top took about 52 minutes from global routing to its GDS, and `make signoff` with the strict antenna check 39 minutes. The flow is described in the Hakone-CORR flow.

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
