# Japura-STAB

Japura-STAB is the frame-unsteadiness stabilizer of an archive film scanner's
image ASIC, on IHP SG13G2. It takes one color pass of a 2K scan as 16-bit
samples on the pixel clock (135 MHz since release 1.4), measures the weave and hop of each film
frame from the perforation band above the picture, smooths the camera path,
and sends the picture out shifted by the residual through a separable bicubic
warp. Each frame's vector record leaves on a valid/ready port on the 50 MHz
transport clock. The block is one flat level (`stab`, top `stab_top`) with
eight 512x64 line banks and two 512x32 two-port profile memories. The same
RTL and flow build a second level, the 4K derivative `stab4k` (top
`stab4k_top`), for 4,096-sample lines on eight 1024x64 line banks, which is
release 1.5's work and is not released yet (section The 4K derivative).

**Version 1.4.2** repairs a fault of release 1.4.1 that lost every vector
of some legal streams. Frames back to back with one picture line (or two,
with a 128-line band) bring the next `px_in_sof` while the previous frame is
still being scored. That start of frame aborted the measurement and cleared
the reference, and a frame without a reference was aborted the same way, so
no frame of such a stream was ever measured. The next band is now
accumulated in the profile memories' spare words, on the ports that the
scoring leaves free, and copied into its own memory once the previous
correction has loaded; the running measurement keeps its own copy of the
frame's settings (specification, sections Projection accumulator and Path
smoother). Such frames are loaded up to 5,396 cycles after their band, inside
the 6,600-cycle limit. The views of every level are now written from that
level's own constraint files, and a check holds each written view SDC to
them. The RTL changed, so the 2K block was laid out again (run r27) with
release 1.4.1's flow, outline, pins and budgets, and the tree stage rejoins a
spare group that the last legalisation leaves outside the registers' spread.
Ports, pins, pin shapes, outline, port budgets, the 2,200-cycle line period,
the output latency of 4 lines and 64 cycles and the record format are
release 1.4.1's.

**The block is not signed off.** The requirements (section Verification
and sign-off) count it as signed off when one run gives SIGNOFF PASS at
every level and the project's own scripts pass. Release 1.4.2's layout run
r27, a fresh clone of d7ff4b7 built from an empty build folder with
`make gds views NUM_CORES=8`, reached the views (committed in
`release/views/`, which held release 1.4.1's until then): detailed routing
with no violation, setup +0.234 ns and hold +0.054 ns on the routed wires
before the ECO passes, +0.368 ns and +0.033 ns after the final stage, the view SDCs checked against the constraints. Its
sign-off run (`make signoff SIGNOFF_ARGS=--record` in that clone at
a53208a, no stage rerun) gave SIGNOFF PASS (31 checks; setup +0.251 ns at
slow, hold +0.037 ns at fast, 25.65 mW on the workload), and every own
check passed but the extraction correlation, listed in `signoff/pending`, so
`make signoff` ends `failed: rc_correlation`. With the record committed
(141543d), `signoff run signoff/stab.toml --release` on r27's build folder in
a clone of 9e2e9c0 gave `SIGNOFF PASS stab: 32 passed; not applicable:
frozen, levels` (runs/r27_release.rst). The stab4k derivative has no sign-off. Release 1.4.1's closing run r25
(SIGNOFF PASS, every own check but the extraction correlation passing)
describes the RTL of 322b1ab, which lost the vectors of back-to-back frames.

![Routed layout of release 1.4.2 (run r27, drawn by make pictures): macros named, standard cells coloured by unit, the 84 spare groups marked, clock gates and tree buffers by level (14 levels), pin edges marked](runs/routed.png)

**Earlier releases.** Release 1.4 is commit 6f72d0e (its layout, run r22,
built from c717eaa; run r23 rebuilt 6f72d0e from an empty build folder and
gave the same twelve views). Release 1.3 (a metal-only ECO on release
1.2.1) rebuilds from its release commit c4d34f0, release 1.2.1 is the
layout of commit 2a367e9 (run r20), release 1.2 is commit b607524 (run
r19), release 1.1 commit b2a4585 (runs r13 to r15), and release 1.0 commit
0213109 (run r11).

Run r25 is a fresh clone of 6418cf3, where `make gds views NUM_CORES=8`
built the layout from an empty build folder in 133 minutes (beside other runs). Its views were
committed (b97535f), and in the same clone at that commit, with no stage
rerun, `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` gave

    SIGNOFF PASS stab: 31 passed; not applicable: frozen, levels, record

The record was committed (0d45912), and the release run on it gave
`SIGNOFF PASS stab: 32 passed; not applicable: frozen, levels` (runs/r25_release.rst). In the table
below, the 1.4.2 column is run r27's (sign-off's figures and the own
checks' output of its sign-off run at a53208a, and the tree's levels from
`make pictures` on r27's database), the 1.4.1 column run r25's and the 1.4 column run r22's.

## The 4K derivative

`stab4k` takes 4,096-sample lines in a 4,400-cycle line period at the same
`clk_px` of 7.40 ns, with the 2K block's ports, port budgets, profiles, lags
and `LANES` = 4. Its corrections therefore stay within +-24 samples and
+-1.5 lines of the 4K raster, half the film distance that the 2K block
corrects. Output sample `x` of line `y` leaves 4 x 4,400 + 64 cycles after
it entered. The line banks take two cycles for a read (a multicycle path in
the constraints, with an assertion in the line-bank wrapper's RTL), and a
4K full-aperture pass of 3,112 picture lines takes 105.5 ms, 3.16 color
frames per second. The specification's section Derivative stab4k gives the
differences, and `LEVEL=stab4k` selects the level on every make target.

**`stab4k` is not signed off.** What stands at the head of main:

| Item | `stab4k` | Where |
|---|---|---|
| RTL | one RTL for both levels; the units take the line length, `stab4k_top` sets 4,096; the deferred band of release 1.4.2; 4K-only registers in the horizontal filter, the correlator, the divider, the peak search, the smoother, the read words, the accumulator's vertical sum and the weight unit | specification, sections Projection accumulator and RTL changes at 4K |
| Bench (`tb/stab4k_tb.sv`) | every 2K test at 4K, the new field tops and clamps, and back-to-back frames with a 128-line band and one picture line: PASS, 15 of 15; line 4,400 cycles, vector latency 5,158 cycles (5,420 for a deferred band at most); the eleven runs take about 32 s of processor time on an idle machine against sign-off's budget of 40 s | `make bench LEVEL=stab4k` |
| Long frame, 3,800 picture lines (own check, `make long_frame_sim`) | PASS on an earlier RTL (87 s); not run at the head | run by `make signoff LEVEL=stab4k` |
| Mutants, coverage | PASS: 28 of 30 and 19 of 20 mutants caught (bars 85% and 70%), lines 99.3%, branches 97.9% | CI |
| Four-state check with 4K lines | PASS | `make xprop_sim LEVEL=stab4k` |
| Outline | die 3,068.16 x 2,056.32 um (6.309 mm2, locked band 6.10 to 6.35), grown from 6.218 mm2 for the deferred band's cells | specification, section Floorplan of the derivative |
| Synthesis at 7.40 ns | 91,328 cells; starting utilization 54.59% (the grade's bound 55.0%) | `make synth floorplan LEVEL=stab4k` |
| Placement | flow checks, floorplan, pin (on tracks) and spare checks and `--early` pass; `S` 0.97 ns (trial k08, six threads), above the 0.75 ns that a 0.50 ns skew budget needs | CI, runs/k08_routed.rst |
| Routed trial | k08 (6707e81 with an earlier form of the spare rejoin): routed with no violation, setup +0.050 ns and hold +0.060 ns on the routed wires after the ECO passes, strict antennas pass, views written; routed register skew 0.434 / 0.272 / 0.194 ns at slow / typical / fast, latest sink 2.554 ns, SRAM leads 0.347 to 0.812 ns | runs/k08_routed.rst |
| Sign-off | no closing run from a committed state, no views, no sign-off; no clock budgets of its own yet. Trial k09 (a53208a's parent 00a0c5b, six threads) stopped in the tree stage with two spare groups 1 and 5 ps after the latest register after both rejoins | runs/k08_routed.rst |

## Targets and results

Sign-off's figures unless marked as an own check's.

| Target | Specification (8.47 ns) | Speed grade (7.40 ns) | 1.4.2 (r27) | 1.4.1 (r25) | 1.4 (r22) |
|---|---|---|---|---|---|
| Signed off (requirements, section Verification and sign-off) | SIGNOFF PASS and every own script passing | the same | **No**: SIGNOFF PASS; the correlation fails | **No**: SIGNOFF PASS; the correlation fails | **No**: SIGNOFF PASS; the correlation and the clock-tree skew fail |
| `clk_px` period (goal `period_clk_px_ns`) | 8.47 ns | at most 7.40 ns | 7.40 ns, judged | 7.40 ns, judged | 7.40 ns, judged |
| `clk_px` setup, slow corner, 5% OCV, max RC | WNS >= 0 | WNS >= 0 | **+0.251 ns** | **+0.309 ns** | +0.245 ns |
| Hold, all corners, min RC at fast | >= 0 | >= 0 | +0.037 ns (fast) | +0.024 ns (fast) | +0.019 ns (fast) |
| `clk_meta`, scan shift | 20 ns, 40 ns | unchanged | met in both modes at every corner | met in both modes at every corner | met |
| Port budgets | px_in 3.4, px_out 3.8, meta 9 ns | the same, in ns | met; port skew 0.205 ns | met; port skew 0.126 ns | met; port skew 0.279 ns |
| Slew, capacitance, fanout | Liberty and SDC limits | the same | met (19 of 19 electrical items) | met (19 of 19 electrical items) | met (19 of 19) |
| Clock-pin slew at typical | <= 150 ps | the same | 112.3 ps | 126.9 ps | 124.3 ps |
| Power on the workload run, typical corner (goal) | at most 38.0 mW | at most 38.0 mW | **25.65 mW** | **25.13 mW** | 24.82 mW |
| Clock power on the workload run (goal) | at most 10.0 mW | at most 11.4 mW | **9.44 mW** | **9.29 mW** | 8.96 mW |
| Clock tree, `clk_px` register skew slow / typical / fast (own check) | 0.87 / 0.54 / 0.36 ns | 0.50 / 0.31 / 0.21 ns | **0.390 / 0.239 / 0.177 ns**, 168 of 168 budgets | **0.304 / 0.228 / 0.181 ns**, 168 of 168 budgets | 0.633 / 0.400 / 0.266 ns, 162 of 168 |
| Clock tree, latest arrival at slow (own check) | 3.85 ns | 2.84 ns | 2.266 ns, 14 levels (`make pictures` on r27's database) | 2.348 ns, 15 levels | 2.498 ns, 15 levels |
| SRAM clock pins against their port registers, slow (own check) | -0.30 to +0.35 ns | lead 0.25 to 0.90 ns | lead 0.472 to 0.606 ns | lead 0.513 to 0.726 ns | lead 0.444 to 0.686 ns |
| Kit DRC deck, LVS | clean | clean | clean, matched | clean, matched | clean, matched |
| Antenna ratios, including the strict check read layer by layer (own) | kit's rules (cumulative 200) | the same | pass, no item | pass, no item | pass, no item |
| Static IR drop, fed at the assumed TopMetal2 crossings | 3% per rail | the same | 0.057% | 0.068% | 0.064% |
| Line period, band end to vector, sample latency | 2,200 cycles; <= 6,600; C < 120 | the same | 2,200; 5,396 (a deferred band's frame; 5,134 otherwise); C = 64 | 2,200; 5,134; C = 64 | 2,200; 5,134; C = 64 |
| Outline | 1.5:1 at 53%, fixed at RTL freeze | the same outline, start at most 55.0% | the same; start 54.64% | die 2,544.48 x 1,708.56 um; start 54.35% | the same |
| Pins against release 1.3's abstract (own check) | | every pin equal | 97 of 97 equal, 95 signal pins on their tracks | 97 of 97 equal | 97 of 97 equal |
| Cells | about 37,000 logic cells at `LANES` = 4 | | 39,754 logic cells, 53,638 placed | 39,110 logic cells, 52,905 placed | 39,110 logic cells, 52,980 placed |
| Spare cells (own check) | every register within 195 um (`clk_px`) or 900 um (`clk_meta`) of a group | 190 um (`clk_px`) | pass, 84 groups | pass, 83 groups | pass, 83 groups |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% lines and branches | the same | 28 of 30, 18 of 20; 100%, 98.9% | 27 of 30, 17 of 20; 100%, 98.7% | the same |
| Extraction correlation (own check) | 90% of long nets within 10%; 200 worst endpoints within 5% | the same | **49.8%**; 200 of 200 | **50.2%**; 200 of 200 | **50.4%**; 200 of 200 |
| Stage margins (own check) | global route within 0.25 ns of sign-off | the same | -0.086 ns, pass | +0.107 ns, pass | -0.000 ns, pass |
| Scan shift, four-state, TopMetal2, timing models, power report, view checksums (own checks) | pass | pass | pass | pass | pass |
| Sign-off run | SIGNOFF PASS | SIGNOFF PASS | **SIGNOFF PASS** (31 checks; release run 32) | **SIGNOFF PASS** (31 checks; release run 32) | SIGNOFF PASS (31 checks; release run 32) |

Power of release 1.4.1 by class at 7.40 ns (`make power_report` on run r25's sign-off table):

| Class | Count | mW |
|---|---|---|
| Clock-tree buffers `sg13g2_buf_4` (leaves, padding buffers, spare groups' taps) | 759 | 3.513 |
| Clock-tree buffers `sg13g2_buf_8` (levels, roots, SRAM joins, the builder's remaining delay buffers) | 974 | 5.366 |
| Clock-tree buffers `sg13g2_buf_16` (port wire, roots, the upsized first-level driver) | 5 | 0.262 |
| Clock gates | 45 | 0.144 |
| Spare flops on the free clock | 166 | 0.935 |
| Registers on the free clock: `u_warp` 991, `u_lbuf` 204, `u_meta` 166, `u_pkt` 102, reset synchronizers 4 | 1,467 | 7.733 |
| Registers behind gates: `u_corr` 1,527, `u_lbuf` 1,409, `u_smooth` 488, `u_accum` 244 (1.118 mW), `u_warp` 220, `u_meta` 208, `u_pkt` 187, `u_profile` 140, one top-level | 4,424 | 2.646 |
| Line banks, profile memories | 10 | 3.032 |
| Hold delay cells | 647 | 0.016 |
| Other logic, spare gates, ties and 203 antenna diodes among it | 44,408 | 1.482 |
| Total | 193,860 with fill and taps | 25.129 |

runs/ holds the run table and a record of each run that decided something;
runs/r27_release.rst is release 1.4.2's layout and sign-off run,
runs/r25_release.rst release 1.4.1's closing run, runs/r24_closing.rst
its first closing run (SIGNOFF FAIL on one pin's capacitance after an
antenna repair), runs/t29_clock_tree.rst and runs/t30_clock_tree.rst the
two attempts at the tree, and runs/r23_rebuild.rst the rebuild of release
1.4. runs/r22_release.rst is release 1.4's closing run with its trials (the
tree's in runs/t25_clock_tree.rst, runs/t26_clock_tree.rst and
runs/t28_clock_tree.rst), runs/r21_release.rst release 1.3's,
runs/r20_release.rst release 1.2.1's, runs/r19_release.rst release 1.2's,
runs/r16_spares.rst the first run with the spare cells,
runs/r15_release.rst release 1.1's closing run, and runs/r12_clock_tree.rst
the tree-stage trials of release 1.1.
`signoff/pending` lists what is open, with its figure and cause.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbenches `stab_tb` and `stab4k_tb`, the scan and four-state benches |
| `model/` | bit-exact Python model and the case generator |
| `tests/cases/`, `tests/faults/` | generated bench inputs and expected outputs; the planted faults of the sign-off |
| `flow/` | technology set-up, constraints by mode, ORFS settings, layer RC and the global-route occupancy model, clock budgets, Tcl stages (the spare-cell and strict antenna stages among them), workload activity and power estimate |
| `signoff/` | sign-off configurations (`stab.toml`, `stab4k.toml`), the locked limits and the pending list |
| `designs/` | the derivative's design description (`stab4k.json`); the 2K block's is `design.json` |
| `scripts/` | project checks (floorplan and scan targets, spare cells, scan shift, four-state, TopMetal2, extraction correlation, stage margins, clock trees and their estimate-to-route gap, timing models, power report, view checksums), power feed points, the global-route estimate's occupancy fit and its west/east split test, pictures, path excerpts |
| `doc/` | specification, interface, design review, integration notes, flow guide, release notes |
| `release/` | hand-off LEF, Liberty and SDC of release 1.4.1 (`views/`, run r25) |
| `runs/` | run table, run records, pictures |

## Tools

The project needs the installed tools and builds nothing else: `signoff`
(the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the IHP
SG13G2 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Python 3 and GNU make. The kit is read from `$PDK_ROOT/ihp-sg13g2` and the
flow from `$FLOW_HOME`.

## Commands

The test command, which CI runs:

    make ci

It runs, for each level (`stab` and `stab4k`, side by side at seven threads
each), `signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants`,
the flow through detailed placement with its constraint, placement and
supply checks, the floorplan and scan check (pins on their tracks among it),
the spare-cell check, and `signoff run --early` on the placed database, then
the project's scan shift simulation through every chain and the four-state
reset simulation. On a clean clone of 84c54c3 with an empty HOME it passed
in 24 minutes, beside an eight-thread routing run on the same machine (18
minutes at 157a74a beside a lighter load). Add
`LEVEL=stab4k` to any target below for the derivative (build folder
`build/stab4k/`); `make long_frame_sim` runs one 3,800-line frame through
`stab4k_top` against the model, and `make signoff LEVEL=stab4k` runs it
beside the other own checks. Other targets: `make cases` regenerates the bench cases from
the model, `make bench` runs the bench alone, and `make synth`, `floorplan`,
`pdn`, `spares`, `global_place`, `place`, `cts`, `global_route`, `route`, `eco`,
`antenna`, `final` and `gds` run the flow stages into `build/stab/`, `make views` writes
the hand-off views (GDS, abstract LEF, two netlists, Liberty and SPEF for
the slow, typical and fast corners, SDC for each mode) into
`build/stab/views/`,
and `make spare_check`, `tm2_check`, `pin_check`, `antenna_strict`, `rc_correlation`,
`rc_split`, `stage_margins`, `clock_tree`, `clock_gap`, `model_check`, `power_sources`,
`power_report` and `view_checksums` run the project's own layout checks. `make workload_saif`
and `make power_estimate POWER_STAGE=4_1_cts` (or `5_1_grt`) estimate a
stage's power from the workload's activity (flow guide, section Power
estimate).
`make pictures` draws the layout with the clock tree, placement density
and congestion maps of a build, and `python3 scripts/path_excerpts.py
build/signoff/full/timing` prints the worst path of each group from a
sign-off run.

The closing check, outside CI:

    make signoff NUM_CORES=8

It rebuilds the block from an empty `build/` to GDS and the views, then runs
`signoff run signoff/stab.toml` with the own checks beside it: scan shift,
spare check, four-state, TopMetal2, pins against release 1.3's abstract,
strict antennas, extraction correlation, clock-tree budgets, timing models
and view checksums, and then the stage margins and the power report, which
read sign-off's results. It fails if sign-off is not SIGNOFF PASS or any own
check fails. In run r25 the layout took 133 minutes from an empty build
folder and sign-off with the own checks 43 minutes, on eight threads. `SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`; sign-off refuses `--record` and `--release`
together, so the release run is a second `signoff run ... --release` command
once the record is committed.

Sign-off is the installed `signoff` command; no check of its own stands in
for any of its checks. The flow is described for later blocks in the
*Japura-STAB flow guide*, and the chip integration in the *Japura-STAB
integration notes* (both in `doc/`).
