# Japura-STAB

Japura-STAB is the frame-unsteadiness stabilizer of an archive film scanner's
image ASIC, on IHP SG13G2. It takes one color pass of a 2K scan as 16-bit
samples on a 118 MHz pixel clock, measures the weave and hop of each film
frame from the perforation band above the picture, smooths the camera path,
and sends the picture out shifted by the residual through a separable bicubic
warp. Each frame's vector record leaves on a valid/ready port on the 50 MHz
transport clock. The block is one flat level (`stab`, top `stab_top`) with
eight 512x64 line banks and two 512x32 two-port profile memories.

![Routed layout, fill cells hidden](runs/routed.png)

The block is **not signed off**. It is routed and streamed to GDS from a
clean checkout by `make signoff`, with the RTL frozen (C = 64, outline
fixed), and its whole sign-off runs are recorded in runs/ with every miss
listed in `signoff/pending`. RUNS_SUMMARY

## Targets and results

TARGETS_TABLE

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
