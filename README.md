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
the project's own scripts pass. The closing run of release 1.2, r19, gives
SIGNOFF PASS, and the release run on its record gives SIGNOFF PASS with 32 checks, but
three own checks fail: the extraction correlation (51.3% of long nets have
their global-route capacitance within 10% of extraction against 90%,
because a net's coupling is set by the next-track neighbours that the
detailed router chooses), the clock-tree budgets (`clk_px` skew 0.938 ns
at slow against 0.87 ns on the routed wires, with line bank 2's SRAM clock
pin the latest sink), and the strict antenna check (one logic input at a
cumulative ratio of 200.1 against 200). So `make signoff` ends failed.
Each stands in `signoff/pending` with its figure and cause. Release 1.1
(commit b2a4585, run r15) gave SIGNOFF PASS and was not signed off either,
for the correlation row alone.

![Routed layout of run r19: macros named, standard cells coloured by unit, the 81 spare groups marked in yellow, clock gates and tree buffers by level, pin edges marked](runs/routed.png)

**Version 1.2.** Release 1.2 puts 81 groups of spare cells into the layout
(2 scan flops, a hold mux, NAND2, NOR2, NAND3, XOR2, two inverters and a
delay cell each, with their tie cells), LOCKED before placement on a
pattern that keeps every `clk_px` register within 195 um of a group, the
flops stitched into the chains of their clock and clocked from its free
tree, so that a later change can be made in metal and vias alone
(specification, section Spare cells; integration notes, section Spare
cells). Its function, RTL, testbench and cases are those of 1.1. The
layout is that of commit 880f423; the commits after it change documents,
views, records and the pending list, and no flow input.

Run r19 is a fresh clone of commit 880f423 built from an empty `build/`
with `make gds views NUM_CORES=8` (77 min), side by side with a second
fresh clone of the same commit (r19a), whose LEF, Liberty and SDC were
committed under `release/views` (commit 14ccc84); the two builds agree byte
for byte in the GDS, the netlists and every view. In the r19 clone, brought
to commit 1f13708, `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` reran
no stage and gave:

    SIGNOFF PASS stab: 31 passed; not applicable: frozen, levels, record

DRC is clean on the kit's deck with its extra rules, LVS matched, setup
+0.494 ns at slow, hold +0.065 ns at fast, every clock pin within 150 ps
at typical (123.5 ps at the slowest), both power goals met (23.07 and
9.49 mW against 38.0 and 10.0 mW), the committed views equal the rebuilt
ones, and every planted fault, the spare fault among them, was caught.
The record was committed (commit 9f7737b), and `signoff run
signoff/stab.toml --release` on it in the same clone gave `SIGNOFF PASS stab: 32 passed; not applicable: frozen, levels` in 20 minutes.
Every figure below is from run r19 unless marked otherwise; records r16
(runs/r16_spares.rst), r18 (runs/r18_release.rst) and r19
(runs/r19_release.rst) have the runs that led to it.

**Release 1.1** is commit b2a4585: the layout of run r13, rebuilt byte for
byte by runs r14 and r15 (SIGNOFF PASS, 31 checks; release run SIGNOFF
PASS, 32). A checkout of that commit rebuilds it with `make signoff
NUM_CORES=8`. **Release 1.0** is commit 0213109 (run r11).

## Targets and results

Figures are sign-off's on run r19 unless marked as the flow's or an own
check's; release 1.1's (run r15) and r18's are given where they differ.

| Target | Specification | Measured |
|---|---|---|
| Signed off (requirements, section Verification and sign-off) | SIGNOFF PASS and every own script passing | **No**: SIGNOFF PASS, but the extraction-correlation, clock-tree and strict antenna checks fail (below) |
| `clk_px` setup, slow corner, 5% OCV, max RC | 8.47 ns, WNS >= 0 | +0.494 ns (r18 +0.437, r15 +0.256; +0.567 at global route, the flow's) |
| Hold, all corners, min RC at fast | >= 0 | +0.065 ns (fast) (r18 +0.047, r15 +0.066) |
| `clk_meta`, scan shift | 20 ns, 40 ns | met in both modes at every corner (39 of 39 slack items) |
| Slew, capacitance, fanout | Liberty and SDC limits | met (19 of 19 electrical items) |
| Clock-pin slew at typical | <= 150 ps | 123.5 ps at `spare_px_010_flop1` (r18 **151.3 ps** at a spare flop joined 640 um away; r15 82.2 ps) |
| Power on the workload run, typical corner (goal) | at most 38.0 mW | **23.07 mW** (r18 22.58, r15 21.455) |
| Clock power on the workload run (goal) | at most 10.0 mW | **9.49 mW** (r18 9.01, r15 8.67; r16, the first spare run, 10.09) |
| Clock tree, `clk_px` skew slow / typical / fast (own check) | 0.87 / 0.54 / 0.36 ns | **0.938 / 0.569 / 0.377 ns** on the routed wires, line bank 2's `A_CLK` the latest sink (0.854 / 0.505 / 0.328 ns at global route; r18 0.839 / 0.510 / 0.335; a trim rule tried after the run, not in the flow, gave 0.800 / 0.497 / 0.342, record r19); `clk_meta` 0.084 / 0.052 / 0.033 ns against 0.10 / 0.07 / 0.05; 162 of 168 budgets |
| SRAM clock against its port registers (own check) | 0.30 ns early to 0.35 ns late | -0.004 to +0.287 ns (r18 +0.005 to +0.320) |
| Global route overflow / router violations | 0 / 0 | 0 / 0 |
| Kit DRC deck, LVS | clean | clean (SRAMs as the kit's black boxes), matched |
| Antenna ratios, including each SRAM input's own metal (strict antenna check, own) | kit's rules (cumulative 200) | **FAIL**: one net, `u_lbuf.write_address[0]` into `place15528/A`, cumulative ratio 200.1 against 200 (Metal3 103.2, Metal4 95.1; r18 one net at 200.7); sign-off's antenna check passes |
| Static IR drop, fed at the assumed TopMetal2 crossings | 3% per rail | 0.068% (0.81 mV) at 23.1 mW |
| Line period at the output | 2,200 cycles | 2,200 |
| Band end to vector loaded | <= 6,600 cycles | 5,131 at a 128-line band (goal judged) |
| Sample latency | 4 x 2,200 + C, C < 120 | C = 64, every sample checked |
| Outline | 1.5:1 at 53%, fixed at RTL freeze | die 2,544.48 x 1,708.56 um (goal judged); starting utilization 53.42% in the frozen outline, 53.91% with the spares |
| Cells | about 37,000 logic cells at `LANES` = 4 (specification's corrected figure) | 37,912 logic cells and 1,134 spare cells (810 logic, 324 tie) |
| Spare cells (own check) | every `clk_px` register within 195 um of a group, every `clk_meta` register within 900 um; mix, ties, chains and free tree as planned | 81 groups; farthest `clk_px` register 182.2 um, `clk_meta` 678.5 um; pass on the placed and routed databases |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 |
| Coverage | 90% lines and branches | 100% lines, 98.7% branches |
| Extraction correlation (own check) | 90% of long nets within 10%; 200 worst endpoints within 5% | **51.3%** of 10,517 nets held out (r18 51.4%, r15 51.5%); 200 of 200 endpoints, largest -4.06%; the model fitted on half the layout judges the other half at 52.8% and 53.1% |
| Stage margins (own check) | global route within 0.25 ns of sign-off; no endpoint that met its tree-stage margin fails | global route +0.567 ns against sign-off +0.494 ns, 0.073 ns apart, held out; no endpoint fails |
| Scan shift, four-state, TopMetal2, timing models, power report, view checksums (own checks) | pass | pass (scan shift through 8 chains with the spares, four-state, TopMetal2, timing models 20 of 20 slacks within 10 ps at slow and fast, power report, view checksums) |
| Sign-off run | SIGNOFF PASS | **SIGNOFF PASS** (31 checks; release run SIGNOFF PASS, 32 checks) |

Power by class (`make power_report` on sign-off's per-instance table, run r19):

| Class | Count | mW |
|---|---|---|
| Clock-tree buffers `sg13g2_buf_4` (leaves, the second stage of five far spare groups) | 525 | 2.613 |
| Clock-tree buffers `sg13g2_buf_8` (levels, roots, SRAM delay chains at the pins, 28 far spare groups' taps) | 1,156 | 6.109 |
| Clock-tree buffers `sg13g2_buf_16` (port wires and one SRAM delay-chain stage, 11 far spare groups' taps) | 16 | 0.531 |
| Clock-tree buffers `sg13g2_buf_2` (SRAM delay chains) | 33 | 0.114 |
| Clock gates | 45 | 0.126 |
| Spare flops, on the free clock | 162 | 0.803 |
| Registers on the free clock: `u_warp` 991, `u_lbuf` 204, `u_meta` 166, `u_pkt` 102, reset synchronizers 4 | 1,467 | 6.784 |
| Registers behind gates: `u_lbuf` 1,409, `u_corr` 1,093, `u_smooth` 486, `u_warp` 220, `u_meta` 206, `u_pkt` 187, `u_accum` 183 (0.739 mW), `u_profile` 140 | 3,924 | 2.025 |
| Line banks, profile memories | 10 | 2.649 |
| Delay cells (1,189 for hold, 81 spares) | 1,270 | 0.033 |
| Other logic, spare gates and ties among it | 43,011 | 1.284 |
| Total | 193,644 with fill | 23.073 |

runs/ holds the run table and a record of each run that decided something;
runs/r19_release.rst is release 1.2's closing run, runs/r18_release.rst the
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
| `flow/` | technology set-up, constraints by mode, ORFS settings, layer RC and the global-route occupancy model, clock budgets, Tcl stages (the spare-cell stage among them), workload activity and power estimate |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | project checks (floorplan and scan targets, spare cells, scan shift, four-state, TopMetal2, extraction correlation, stage margins, clock trees, timing models, power report, view checksums), power feed points, the global-route estimate's occupancy fit and its west/east split test, pictures, path excerpts |
| `doc/` | specification, interface, design review, integration notes, flow guide, release notes |
| `release/` | hand-off LEF, Liberty and SDC of run r19a (equal to r19's), generated by `make views` |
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
`final` and `gds` run the flow stages into `build/stab/`, `make views` writes
the hand-off views (GDS, abstract LEF, two netlists, Liberty and SPEF for
the slow, typical and fast corners, SDC for each mode) into
`build/stab/views/`,
and `make spare_check`, `tm2_check`, `antenna_strict`, `rc_correlation`,
`rc_split`, `stage_margins`, `clock_tree`, `model_check`, `power_sources`,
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
and 27 minutes. Allow about 3 hours on a slower machine. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`; sign-off refuses `--record` and `--release` together,
so a release run is a second `signoff run signoff/stab.toml --release`
once the record is committed.

Sign-off is the installed `signoff` command; no check of its own stands in
for any of its checks. The flow is described for later blocks in the
*Japura-STAB flow guide*, and the chip integration in the *Japura-STAB
integration notes* (both in `doc/`).
