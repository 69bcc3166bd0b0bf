include = ["signoff/stab.limits.toml", "signoff/stab.power.toml"]
# Release 1.3: the patched copy that make eco_src writes into build/eco/src, and the ECO's layout in build/eco/stab
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/stab/1_synth.v"
odb = "build/eco/stab/6_final.odb"
gds = "build/eco/stab/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/src/flow/constraints/stab_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/flow/constraints/stab_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# PORTS OUTSIDE THE SPECIFICATION'S BUDGETS
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Functional ports keep their budgets while the chains shift
[[timing.port]]
name = "px_in_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "px_out_*"
modes = ["shift"]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "meta_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is swapped in at the floorplan and stitched by location after global placement"

# SPARE CELLS
# The spare groups that the ECO leaves unused are as release 1.2.1 placed them, inputs tied and outputs open, and
# need no entry. The used ones are named in the constraints and the crossing below.

[[crossing]]
scheme = "synchroniser"
from = ["u_meta.write_gray", "u_meta.read_gray", "u_meta.px_blocked", "u_meta.meta_blocked"]
reason = "Gray write and read pointers of the metadata bridge and its clear handshake, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_meta.entry_0", "u_meta.entry_1", "spare_px_068_flop1", "spare_px_069_flop0"]
reason = "FIFO words, bit 12 of each in a spare flop since release 1.3, are read into the record register only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rst_px_n", "rst_meta_n"]
modes = ["func"]
reason = "raw resets assert at once and release through reset synchronizers, and reach the bridge only through synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_px_n", "rst_meta_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every register's clear from the port and holds it during shift"

[limits]
size_ratio = 0.75

# FROZEN LAYOUT
# The ECO reconnects cells of release 1.2.1's final database and routes the touched nets again on the signal metals,
# which nets_rerouted counts. The layers listed are held net by net, so they name what the ECO must not touch.
[frozen]
start = "build/stab/6_final.odb"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 is a metal-only ECO on release 1.2.1: no cell is added, removed, moved or resized, and the grid and TopMetal1 stay"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# POWER
# The goals of release 1.1, on the workload run at the typical corner
[[goal]]
figure = "power_mw"
max = 38.0

[[goal]]
figure = "clock_power_mw"
max = 10.0

[[goal]]
figure = "die_area_um2"
max = 4347397

# FAULTS
# The shadow CTRL reset back to 3 in the patched copy: the first record after reset then has bit 12 set
[[fault]]
patch = "eco/faults/shadow_ctrl_reset.patch"
fails = "bench:run/test=eco_reset"

# An unused spare gate's input on a functional net in the ECO's database: the spare check of the ECO's layout, which
# holds the unused spares to the plan, must catch it
[[fault]]
name = "eco_spare_untied"
build = "openroad -no_init -threads 1 -exit eco/faults/spare_untied.tcl"
command = "make eco_spare_check"
says = "SPARE CHECK FAIL"
