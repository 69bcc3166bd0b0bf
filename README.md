# Japura-STAB

Japura-STAB is the frame-unsteadiness stabilizer of an archive film scanner's
image ASIC, on IHP SG13G2. It takes one color pass of a 2K scan as 16-bit
samples on a 118 MHz pixel clock, measures the weave and hop of each film
frame from the perforation band above the picture, smooths the camera path,
and sends the picture out shifted by the residual through a separable bicubic
warp. Each frame's vector record leaves on a valid/ready port on the 50 MHz
transport clock. The block is one flat level (`stab`, top `stab_top`) with
eight 512x64 line banks and two 512x32 two-port profile memories.

**The block is not signed off.** The requirements (section Verification
and sign-off) count it as signed off when one run gives SIGNOFF PASS and
the project's own scripts pass. The closing run of release 1.2.1, r20,
gives SIGNOFF PASS, and the release run on its record gives SIGNOFF PASS
with 32 checks. Every own check passes but one: the extraction
correlation (51.6% of long nets have their global-route capacitance within
10% of extraction against 90%, because a net's coupling is set by the
next-track neighbours that the detailed router chooses). So `make signoff`
ends failed, and the row stands in `signoff/pending` with its figure and
cause. The routed clock skew and the strict antenna item of release 1.2
are closed: the `clk_px` skew is 0.800 ns at slow against 0.87 ns on the
routed wires, within all 168 clock-tree budgets, and the strict antenna
check finds no item. Releases 1.2 (run r19) and 1.1 (run r15) gave SIGNOFF
PASS and were not signed off either.

![Routed layout of run r20: macros named, standard cells coloured by unit, the 81 spare groups marked in yellow, clock gates and tree buffers by level, pin edges marked](runs/routed.png)

**Version 1.2.1.** Release 1.2.1 is release 1.2 with two changes to the
flow, each at the cause of a failing own check, and no other: RTL,
testbench, cases, floorplan, spare plan, constraints, budgets and limits
are 1.2's.

- The tree stage also takes the delay buffer next to an SRAM's clock pins
  while they arrive within 0.05 ns (`CTS_SRAM_TOP`) of the latest register
  clock pin of their clock. In r19 line bank 2's `A_CLK` was the tree's
  latest sink, and the routed wires of its delay chain carried more
  capacitance per micron than estimated, 44% to 61% of it coupling to the
  next tracks (flow guide, section Routed clock skew).
- A new antenna stage after the last ECO pass runs the kit's antenna deck,
  read layer by layer, on the layout and puts the kit's diode beside each
  gate it reports, for up to two passes, then writes the database whatever
  is left (flow guide, section Strict antennas). OpenROAD's check, which
  the routing and ECO stages repair by, reads a gate whose driver joins
  only on a higher metal as protected.

The layout is that of commit 2a367e9; the commits after it change
documents, the `make clock_gap` analysis, views, records and the pending
list, and no flow input. Run r20 is a fresh clone of 2a367e9 built from an
empty `build/` with `make gds views NUM_CORES=8` (102 min), side by side
with a second fresh clone (r20a), whose LEF, Liberty and SDC were committed
under `release/views` (commit 87c6ee7); the two builds agree byte for byte
in the GDS, the netlists and every view, and equal trial r20b's, which was
judged on its routed SPEF and final GDS before sign-off. In the r20 clone,
brought to commit 4287a6b, `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` reran no stage and gave:

    SIGNOFF PASS stab: 31 passed; not applicable: frozen, levels, record

DRC is clean on the kit's deck with its extra rules, LVS matched, setup
+0.519 ns at slow, hold +0.067 ns at fast, every clock pin within 150 ps
at typical (128.3 ps at the slowest), both power goals met (23.06 and
9.49 mW against 38.0 and 10.0 mW), the committed views equal the rebuilt
ones, and every planted fault, the spare fault among them, was caught.
The record was committed (commit ac032e3), and `signoff run
signoff/stab.toml --release` on it in the same clone gave `SIGNOFF PASS stab: 32 passed; not applicable: frozen, levels` in
21 minutes. Every figure below is from run r20 unless marked otherwise;
records r19 (runs/r19_release.rst) and r20 (runs/r20_release.rst) have the
runs that led to it.

**Release 1.2** is commit b607524: the layout of commit 880f423 (run r19,
rebuilt byte for byte by r19a), with SIGNOFF PASS in its record and
release runs and three own checks failing (the routed `clk_px` skew, one
strict antenna item and the extraction correlation). A checkout of that
commit rebuilds it with `make signoff NUM_CORES=8`. **Release 1.1** is
commit b2a4585 (runs r13 to r15), and **release 1.0** commit 0213109 (run
r11).

## Targets and results

Figures are sign-off's on run r20 unless marked as the flow's or an own
check's; release 1.2's (run r19) are given where they differ.

| Target | Specification | Measured |
|---|---|---|
| Signed off (requirements, section Verification and sign-off) | SIGNOFF PASS and every own script passing | **No**: SIGNOFF PASS, but the extraction-correlation check fails (below) |
| `clk_px` setup, slow corner, 5% OCV, max RC | 8.47 ns, WNS >= 0 | +0.519 ns (r19 +0.494; +0.583 at global route, the flow's) |
| Hold, all corners, min RC at fast | >= 0 | +0.067 ns (fast) (r19 +0.065) |
| `clk_meta`, scan shift | 20 ns, 40 ns | met in both modes at every corner (39 of 39 slack items) |
| Slew, capacitance, fanout | Liberty and SDC limits | met (19 of 19 electrical items) |
| Clock-pin slew at typical | <= 150 ps | 128.3 ps at `spare_px_010_flop1` (r19 123.5 ps, the same pin) |
| Power on the workload run, typical corner (goal) | at most 38.0 mW | **23.06 mW** (r19 23.07) |
| Clock power on the workload run (goal) | at most 10.0 mW | **9.49 mW** (r19 9.49) |
| Clock tree, `clk_px` skew slow / typical / fast (own check) | 0.87 / 0.54 / 0.36 ns | 0.800 / 0.497 / 0.342 ns on the routed wires, line bank 3's `A_CLK` the latest sink (r19 **0.938 / 0.569 / 0.377**, bank 2's `A_CLK`); 0.848 / 0.499 / 0.320 ns at the tree stage and 0.854 / 0.505 / 0.328 ns at global route; `clk_meta` 0.084 / 0.052 / 0.033 ns against 0.10 / 0.07 / 0.05; 168 of 168 budgets |
| `clk_px` insertion delay at slow (own check) | at most 3.85 ns | 3.235 ns (r19 3.381) |
| SRAM clock against its port registers (own check) | 0.30 ns early to 0.35 ns late | +0.002 to +0.299 ns (r19 -0.004 to +0.287) |
| Global route overflow / router violations | 0 / 0 | 0 / 0 |
| Kit DRC deck, LVS | clean | clean (SRAMs as the kit's black boxes), matched |
| Antenna ratios, including each SRAM input's own metal (strict antenna check, own) | kit's rules (cumulative 200) | pass, no item (r19 **one net at 200.1**); the antenna stage's deck found none after the ECO, so it added no diode |
| Static IR drop, fed at the assumed TopMetal2 crossings | 3% per rail | 0.067% (0.805 mV) at 23.1 mW |
| Line period at the output | 2,200 cycles | 2,200 |
| Band end to vector loaded | <= 6,600 cycles | 5,131 at a 128-line band (goal judged) |
| Sample latency | 4 x 2,200 + C, C < 120 | C = 64, every sample checked |
| Outline | 1.5:1 at 53%, fixed at RTL freeze | die 2,544.48 x 1,708.56 um (goal judged); starting utilization 53.42% in the frozen outline, 53.91% with the spares |
| Cells | about 37,000 logic cells at `LANES` = 4 (specification's corrected figure) | 37,912 logic cells and 1,134 spare cells (810 logic, 324 tie) |
| Spare cells (own check) | every `clk_px` register within 195 um of a group, every `clk_meta` register within 900 um; mix, ties, chains and free tree as planned | 81 groups; farthest `clk_px` register 182.2 um, `clk_meta` 678.5 um; pass on the placed and routed databases |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 |
| Coverage | 90% lines and branches | 100% lines, 98.7% branches |
| Extraction correlation (own check) | 90% of long nets within 10%; 200 worst endpoints within 5% | **51.6%** of 10,508 nets held out (r19 51.3%); 200 of 200 endpoints, largest -2.89%; the model fitted on half the layout judges the other half at 52.4% and 52.5% |
| Stage margins (own check) | global route within 0.25 ns of sign-off; no endpoint that met its tree-stage margin fails | global route +0.583 ns against sign-off +0.519 ns, 0.064 ns apart, held out; no endpoint fails |
| Scan shift, four-state, TopMetal2, timing models, power report, view checksums (own checks) | pass | pass (scan shift through 8 chains with the spares, four-state, TopMetal2, timing models 20 of 20 slacks within 10 ps at slow and fast, power report, view checksums) |
| Sign-off run | SIGNOFF PASS | **SIGNOFF PASS** (31 checks; release run SIGNOFF PASS, 32 checks) |

Power by class (`make power_report` on sign-off's per-instance table, run r20):

| Class | Count | mW |
|---|---|---|
| Clock-tree buffers `sg13g2_buf_4` (leaves, the second stage of five far spare groups) | 525 | 2.615 |
| Clock-tree buffers `sg13g2_buf_8` (levels, roots, SRAM delay chains at the pins, 28 far spare groups' taps) | 1,156 | 6.103 |
| Clock-tree buffers `sg13g2_buf_16` (port wires and one SRAM delay-chain stage, 11 far spare groups' taps) | 16 | 0.535 |
| Clock-tree buffers `sg13g2_buf_2` (SRAM delay chains) | 32 | 0.109 |
| Clock gates | 45 | 0.126 |
| Spare flops, on the free clock | 162 | 0.802 |
| Registers on the free clock: `u_warp` 991, `u_lbuf` 204, `u_meta` 166, `u_pkt` 102, reset synchronizers 4 | 1,467 | 6.781 |
| Registers behind gates: `u_lbuf` 1,409, `u_corr` 1,093, `u_smooth` 486, `u_warp` 220, `u_meta` 206, `u_pkt` 187, `u_accum` 183 (0.739 mW), `u_profile` 140 | 3,924 | 2.025 |
| Line banks, profile memories | 10 | 2.649 |
| Delay cells (1,186 for hold, 81 spares) | 1,267 | 0.033 |
| Other logic, spare gates and ties among it | 43,010 | 1.284 |
| Total | 193,663 with fill | 23.063 |

runs/ holds the run table and a record of each run that decided something;
runs/r20_release.rst is release 1.2.1's closing run with its trial and the
clock-tree gap analysis, runs/r19_release.rst release 1.2's closing run, runs/r18_release.rst the
run before it (with r17, stopped at the tree stage), runs/r16_spares.rst
the first run with the spare cells,
runs/r15_release.rst release 1.1's closing run, runs/r14_release.rst the
first fresh-clone rebuild of 1.1 (worst paths, stage-margin analysis),
runs/r12_clock_tree.rst the trials at the tree stage with their figures,
and runs/r12_fanout.rst the first whole run of the gated design. `signoff/pending` lists what is open,
with its figure and cause.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench `stab_tb` |
| `model/` | bit-exact Python model and the case generator |
| `tests/cases/`, `tests/faults/` | generated bench inputs and expected outputs; the planted faults of the sign-off |
| `flow/` | technology set-up, constraints by mode, ORFS settings, layer RC and the global-route occupancy model, clock budgets, Tcl stages (the spare-cell and strict antenna stages among them), workload activity and power estimate |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | project checks (floorplan and scan targets, spare cells, scan shift, four-state, TopMetal2, extraction correlation, stage margins, clock trees and their estimate-to-route gap, timing models, power report, view checksums), power feed points, the global-route estimate's occupancy fit and its west/east split test, pictures, path excerpts |
| `doc/` | specification, interface, design review, integration notes, flow guide, release notes |
| `release/` | hand-off LEF, Liberty and SDC of run r20a (equal to r20's), generated by `make views` |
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

It runs `signoff run signoff/stab.toml --only lock,design,bench,coverage,mutants`,
the flow through detailed placement with its constraint, placement and
supply checks, the floorplan and scan check, the spare-cell check, and
`signoff run --early` on the placed database, then the project's scan shift simulation through every
chain and the four-state reset simulation. Other targets: `make cases` regenerates the bench cases from
the model, `make bench` runs the bench alone, and `make synth`, `floorplan`,
`pdn`, `spares`, `global_place`, `place`, `cts`, `global_route`, `route`, `eco`,
`antenna`, `final` and `gds` run the flow stages into `build/stab/`, `make views` writes
the hand-off views (GDS, abstract LEF, two netlists, Liberty and SPEF for
the slow, typical and fast corners, SDC for each mode) into
`build/stab/views/`,
and `make spare_check`, `tm2_check`, `antenna_strict`, `rc_correlation`,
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

It rebuilds from an empty `build/` to GDS and the views, runs
`signoff run signoff/stab.toml` whole (planted faults and the committed
views included), then the scan shift simulation on the routed database,
the spare check on the routed database, the four-state simulation, the TopMetal2 check, the strict antenna check,
the extraction correlation, the stage-margin check, the clock-tree budgets,
the timing-model check, the power report and the view checksums, and fails
if sign-off is not SIGNOFF PASS or any own check fails. In run r18, a fresh
clone with an empty home folder on 8 threads of a 15-core machine,
synthesis to the views took 66 minutes and the whole sign-off 49 minutes;
the own checks took about half an hour, the strict antenna check 20
minutes of it. In run r19, built beside a second clone, they took 77, 45
and 27 minutes, and in run r20, with the antenna stage's deck run (18
minutes) and other runs beside it, 102, 53 and 26. Allow about 3 hours on a slower machine. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`; sign-off refuses `--record` and `--release` together,
so a release run is a second `signoff run signoff/stab.toml --release`
once the record is committed.

Sign-off is the installed `signoff` command; no check of its own stands in
for any of its checks. The flow is described for later blocks in the
*Japura-STAB flow guide*, and the chip integration in the *Japura-STAB
integration notes* (both in `doc/`).
