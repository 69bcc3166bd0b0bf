# Japura-STAB

Japura-STAB is the frame-unsteadiness stabilizer of an archive film scanner's
image ASIC, on IHP SG13G2. It takes one color pass of a 2K scan as 16-bit
samples on a 118 MHz pixel clock, measures the weave and hop of each film
frame from the perforation band above the picture, smooths the camera path,
and sends the picture out shifted by the residual through a separable bicubic
warp. Each frame's vector record leaves on a valid/ready port on the 50 MHz
transport clock. The block is one flat level (`stab`, top `stab_top`) with
eight 512x64 line banks and two 512x32 two-port profile memories.

![Routed layout of run r11: macros named, standard cells coloured by unit, pin edges marked](runs/routed.png)

**Version 1.0.** The release is the layout of run r11, a fresh clone of
commit 86e0ddf built from an empty `build/` with `make gds views`, and
signed off by the machine's `signoff` command at commit 593ba3a (the
views of that build committed, no stage rerun): the whole sign-off ended
in **SIGNOFF PASS** for `stab` in both modes (`func` and `shift`), with DRC
clean on the kit's deck with its extra rules, LVS matched and no pin over
its electrical limits, and the project's own checks (scan shift,
four-state, TopMetal2, strict antenna, stage margins, clock-tree budgets,
timing models) pass. The release run, `signoff run signoff/stab.toml
--release` at commit 76b3e1b (r11's record committed), ended in
**SIGNOFF PASS** (32 checks, the record among them). One own check stays open in `signoff/pending`: the
extraction correlation holds its endpoint half (200 of 200 endpoints
within 5%, largest +2.89%) but only 44.9% of long nets lie within 10% in
capacitance against 90%, after four attempts. Sign-off does not judge the
project's own rows, so its release bar passes while that row is open. The
release notes are *Japura-STAB release 1.0* (in `doc/`).

Run r11 is the rebuild from a clean checkout: `make gds views` in a fresh
clone at 86e0ddf, whose timing models and SDC differed from the committed
ones and were committed at 593ba3a; then `make signoff NUM_CORES=8` in the
same clone, which found every stage up to date. That target's sign-off
asked for `--record` and `--release` together, which sign-off refuses, so
the record and release runs followed as commands of their own (record
runs/r11_release.rst). Run r10 had rebuilt r09's databases byte for byte
from a fresh clone before the SRAM input diodes were added.

## Targets and results

Figures are from run r11 and are sign-off's unless marked as the flow's or
an own check's.

| Target | Specification | Measured |
|---|---|---|
| `clk_px` setup, slow corner, 5% OCV, max RC | 8.47 ns, WNS >= 0 | +0.123 ns (+0.127 ns at global route, the flow's) |
| Hold, all corners, min RC at fast | >= 0 | +0.036 ns (fast) |
| `clk_meta`, scan shift | 20 ns, 40 ns | met in both modes at every corner (39 of 39 slack items) |
| Slew, capacitance, fanout | Liberty and SDC limits | met; smallest margins `u_lbuf.channel_data[247]` 287.7 fF against 300 fF and an SRAM address input at 0.518 ns against 0.595 ns; 37 ECO buffers |
| Clock-pin slew at typical | <= 150 ps | 67.7 ps |
| Clock tree, `clk_px` skew slow / typical / fast (own check) | 0.75 / 0.50 / 0.35 ns | 0.697 / 0.465 / 0.347 ns |
| SRAM clock against its port registers (own check) | 0.30 ns early to 0.35 ns late | -0.05 to +0.21 ns |
| Global route overflow / router violations | 0 / 0 | 0 / 0 |
| Kit DRC deck, LVS | clean | clean (SRAMs as the kit's black boxes), matched |
| Antenna ratios, including each SRAM input's own metal (strict antenna check, own) | kit's rules (cumulative 200) | no item; r09's layout had two SRAM address nets at 222.4 and 214.3, now given diodes by the ECO |
| Static IR drop, fed at the assumed TopMetal2 crossings | 3% per rail | 0.08% (1.0 mV) at 52.8 mW |
| Line period at the output | 2,200 cycles | 2,200 |
| Band end to vector loaded | <= 6,600 cycles | 5,131 at a 128-line band (goal judged) |
| Sample latency | 4 x 2,200 + C, C < 120 | C = 64, every sample checked |
| Outline | 1.5:1 at 53%, fixed at RTL freeze | die 2,544.48 x 1,708.56 um (goal judged); starting utilization 53.31% in the frozen outline |
| Cells | about 37,000 logic cells at `LANES` = 4 (specification's corrected figure) | 37,578 logic cells, 50,233 placed |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches |
| Extraction correlation (own check) | 90% of long nets within 10%; 200 worst endpoints within 5% | **44.9%** of nets; 200 of 200 endpoints (largest +2.89%) |
| Stage margins (own check) | global route within 0.25 ns of sign-off; no endpoint that met its tree-stage margin fails | 0.004 ns apart; no endpoint fails |
| Scan shift, four-state, TopMetal2, timing models (own checks) | pass | pass |
| Sign-off run | SIGNOFF PASS | SIGNOFF PASS |

runs/ holds the run table and a record of each run that decided something;
runs/r11_release.rst is the release build's (its steps, times, ECO passes,
sign-off and own checks), and runs/r09_closure.rst has the closure before
it: the worst paths, the clock tree against r07, the stage margins and the
correlation.
`signoff/pending` lists what is open, with its figure and cause.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench `stab_tb` |
| `model/` | bit-exact Python model and the case generator |
| `tests/cases/`, `tests/faults/` | generated bench inputs and expected outputs; the planted faults of the sign-off |
| `flow/` | technology set-up, constraints by mode, ORFS settings, clock budgets, Tcl stages |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | project checks (floorplan and scan targets, scan shift, four-state, TopMetal2, extraction correlation, stage margins, clock trees, timing models), power feed points, pictures, path excerpts |
| `doc/` | specification, interface, design review, integration notes, flow guide, release notes |
| `release/` | hand-off LEF, Liberty and SDC of run r11, generated by `make views` |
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
supply checks, the floorplan and scan check, and `signoff run --early` on the
placed database, then the project's scan shift simulation through every
chain and the four-state reset simulation. Other targets: `make cases` regenerates the bench cases from
the model, `make bench` runs the bench alone, and `make synth`, `floorplan`,
`pdn`, `global_place`, `place`, `cts`, `global_route`, `route`, `eco`,
`final` and `gds` run the flow stages into `build/stab/`, `make views` writes
the hand-off views (GDS, abstract LEF, two netlists, Liberty and SPEF for
the slow, typical and fast corners, SDC for each mode) into
`build/stab/views/`,
and `make tm2_check`, `antenna_strict`, `rc_correlation`, `stage_margins`,
`clock_tree`, `model_check` and `power_sources` run the project's own layout
checks.
`make pictures` draws the layout, placement density and congestion maps of
a build, and `python3 scripts/path_excerpts.py build/signoff/full/timing`
prints the worst path of each group from a sign-off run.

The closing check, outside CI:

    make signoff NUM_CORES=8

It rebuilds from an empty `build/` to GDS and the views, runs
`signoff run signoff/stab.toml` whole (planted faults and the committed
views included), then the scan shift simulation on the routed database,
the four-state simulation, the TopMetal2 check, the strict antenna check,
the extraction correlation, the stage-margin check, the clock-tree budgets
and the timing-model check, and fails if sign-off is not SIGNOFF PASS or
any own check fails. In run r11, a fresh clone with an empty home folder
on 8 threads, synthesis to the views took 2 h 18 min (74 minutes of it in
the ECO's four passes), the whole sign-off 68 minutes (61 of them in the
kit's DRC deck) and the own checks 30 minutes (21 of them in the strict
antenna check); the open correlation row makes the target end
`make signoff: failed: rc_correlation`. Allow about 4 hours.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; sign-off refuses
`--record` and `--release` together, so a release run is a second
`signoff run signoff/stab.toml --release` once the record is committed.

Sign-off is the installed `signoff` command; no check of its own stands in
for any of its checks. The flow is described for later blocks in the
*Japura-STAB flow guide*, and the chip integration in the *Japura-STAB
integration notes* (both in `doc/`).
