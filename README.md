# Japura-STAB

Japura-STAB is the frame-unsteadiness stabilizer of an archive film scanner's
image ASIC, on IHP SG13G2. It takes one color pass of a 2K scan as 16-bit
samples on a 118 MHz pixel clock, measures the weave and hop of each film
frame from the perforation band above the picture, smooths the camera path,
and sends the picture out shifted by the residual through a separable bicubic
warp. Each frame's vector record leaves on a valid/ready port on the 50 MHz
transport clock. The block is one flat level (`stab`, top `stab_top`) with
eight 512x64 line banks and two 512x32 two-port profile memories.

![Routed layout, run r02, fill cells hidden](runs/routed.png)

The block is **not signed off**. It is placed with scan, clock tree, routing
and GDS (run r02), and its first whole sign-off run is recorded in runs/ with
every miss listed in `signoff/pending`. The extraction correlation and the
stage-margin check are written but not yet run on the block, so the layer RC
used for estimates is still the kit's.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| `clk_px` setup, slow corner, 5% OCV | 8.47 ns, WNS >= 0 at sign-off | +0.366 ns placed (r01), -0.014 ns at global route, +0.576 ns routed and extracted by the flow (r02) | r01 0eef473, r02 4144371 |
| `clk_meta` | 20 ns, asynchronous | met at placement | r01, 0eef473 |
| Hold, both corners | >= 0 | +0.060 ns routed, flow's figure | r02, 4144371 |
| Global route overflow | 0 | 0 | r02, 4144371 |
| Router violations | 0 | 0 | r02, 4144371 |
| Line period at the output | 2,200 cycles | 2,200 (`bench_line_cycles`) | bench, d94d196 |
| Band end to vector loaded | <= 6,600 cycles | 5,131 at a 128-line band (`bench_vector_latency_cycles` 5,130 on the workload) | bench, d94d196 |
| Sample latency | 4 x 2,200 + C, C < 120 | C = 64, every sample checked | bench, d94d196 |
| Outline | 1.5:1 at 53% | 2,513.76 x 1,678.32 um core, 52.9% | r01, 0eef473 |
| Cells | about 32,000 | about 37,000 logic cells at `LANES` = 4 | r01, 0eef473 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | bench, d94d196 |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | bench, d94d196 |
| Sign-off run | SIGNOFF PASS | no verdict: every check but `electrical` passed (SRAM data-input slew, 132 pins at slow); DRC deck not finished | r03, 4144371 |
| Static IR drop | 3% per rail | 0.07% with the grid fed at every pin; the chip-strap feed is open | r03, 4144371 |
| RC correlation, stage margins | see the specification | not yet measured | |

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
| `scripts/` | project checks (floorplan and scan targets, layout picture) |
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

It runs `signoff run signoff/stab.toml --only lock,design,bench,mutants`,
the flow through detailed placement with its constraint, placement and
supply checks, the floorplan and scan check, and `signoff run --early` on the
placed database, then the project's scan shift simulation through every
chain and the four-state reset simulation. Other targets: `make cases` regenerates the bench cases from
the model, `make bench` runs the bench alone, and `make synth`, `floorplan`,
`pdn`, `global_place` and `place` run the flow stages into `build/stab/`, and
`make tm2_check` holds the GDS to no TopMetal2 once it exists.
