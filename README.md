# Japura-STAB

Japura-STAB is the frame-unsteadiness stabilizer of an archive film scanner's
image ASIC, on IHP SG13G2. It takes one color pass of a 2K scan as 16-bit
samples on a 118 MHz pixel clock, measures the weave and hop of each film
frame from the perforation band above the picture, smooths the camera path,
and sends the picture out shifted by the residual through a separable bicubic
warp. Each frame's vector record leaves on a valid/ready port on the 50 MHz
transport clock. The block is one flat level (`stab`, top `stab_top`) with
eight 512x64 line banks and two 512x32 two-port profile memories.

![Routed layout, run r05, fill cells hidden](runs/routed.png)

The block is **not signed off**. It is routed and streamed to GDS from a
clean checkout by `make signoff`, with the RTL frozen (C = 64, outline
fixed), and its whole sign-off runs are recorded in runs/ with every miss
listed in `signoff/pending`. The latest whole run (r05, commit 51fc0b6)
passed every check but `electrical`: three line-bank data inputs are
0.026 ns over their 0.5952 ns slew limit at the slow corner, down from 336
pins in r04. The ECO stage has since been set to three passes that also take
SRAM inputs near the limit; that setting has not had a whole sign-off run.

## Targets and results

Figures are sign-off's unless marked as the flow's.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| `clk_px` setup, slow corner, 5% OCV, max RC | 8.47 ns, WNS >= 0 at sign-off | +0.119 ns (+0.036 ns at global route, the flow's) | r05, 51fc0b6 |
| Hold, all corners, min RC at fast | >= 0 | +0.022 ns (fast) | r05, 51fc0b6 |
| `clk_meta` | 20 ns, asynchronous | met (39 of 39 slack items, both modes, every corner) | r05, 51fc0b6 |
| Slew, capacitance, fanout | Liberty and SDC limits | 3 SRAM data pins over slew at slow (worst 0.6213 ns against 0.5952); r04 had 336 | r05, 51fc0b6 |
| Clock-pin slew at typical | <= 150 ps | met (r04: 223 ps at one pin) | r05, 51fc0b6 |
| Global route overflow / router violations | 0 / 0 | 0 / 0, also after each ECO pass | r05, 51fc0b6 |
| Kit DRC deck, LVS | clean | clean: 862 rules of the kit's deck, no marker (SRAMs as black boxes, density not checked); LVS 190,668 instances, 49,971 nets, 97 ports matched | r05, 51fc0b6 |
| Static IR drop, fed at the assumed TopMetal2 crossings | 3% per rail | 0.08% (0.95 mV) at 50.1 mW | r05, 51fc0b6 |
| Line period at the output | 2,200 cycles | 2,200 (`bench_line_cycles`) | r05, 51fc0b6 |
| Band end to vector loaded | <= 6,600 cycles | 5,131 at a 128-line band | r05, 51fc0b6 |
| Sample latency | 4 x 2,200 + C, C < 120 | C = 64, every sample checked | bench, d94d196 |
| Outline | 1.5:1 at 53%, fixed at RTL freeze | die 2,544.48 x 1,708.56 um, core 2,513.76 x 1,678.32 um | r01 0eef473, r05 51fc0b6 |
| Cells | about 32,000 | 37,079 logic cells at `LANES` = 4 | r04, b928527 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | r04, b928527 |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches (388 of 390) | r04, b928527 |
| Extraction correlation | 90% of long nets within 10%; 200 worst endpoints within 5% | 45.6% of nets; 198 of 200 endpoints (largest +5.30%) | r05, 51fc0b6 |
| Stage margins | global route within 0.25 ns of sign-off | -0.083 ns (+0.036 at global route, +0.119 at sign-off); no endpoint that met its margin after the tree fails | r05, 51fc0b6 |
| Sign-off run | SIGNOFF PASS | FAIL: electrical open (3 pins); clocks failed only on a stale pending row, now removed; every other check passed or had nothing to judge | r05, 51fc0b6 |

`signoff/pending` lists what is open. runs/ holds the run table and records.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench `stab_tb` |
| `model/` | bit-exact Python model and the case generator |
| `tests/cases/` | generated bench inputs and expected outputs |
| `flow/` | technology set-up, constraints by mode, ORFS settings, Tcl stages |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | project checks (floorplan and scan targets, scan shift, four-state, TopMetal2, extraction correlation, stage margins), power feed points, layout picture |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout picture |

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
supply checks, the floorplan and scan check, and `signoff run --early` on the
placed database, then the project's scan shift simulation through every
chain and the four-state reset simulation. Other targets: `make cases` regenerates the bench cases from
the model, `make bench` runs the bench alone, and `make synth`, `floorplan`,
`pdn`, `global_place`, `place`, `cts`, `global_route`, `route`, `eco`,
`final` and `gds` run the flow stages into `build/stab/`, `make views` writes
the hand-off views (GDS, abstract LEF, netlist, Liberty and SPEF for the
slow, typical and fast corners, SDC for each mode) into `build/stab/views/`,
and `make tm2_check`, `rc_correlation`, `stage_margins` and
`power_sources` run the project's own layout checks.

The release check, outside CI, takes about two hours on 8 threads:

    make signoff NUM_CORES=8

It rebuilds from an empty `build/` to GDS and the views, runs
`signoff run signoff/stab.toml` whole, then the scan shift simulation on
the routed database, the four-state simulation, the TopMetal2 check, the
extraction correlation and the stage-margin check, and fails if sign-off
is not SIGNOFF PASS or any own check fails. `SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`.

Sign-off is the installed `signoff` command; no check of its own stands in
for any of its checks.
