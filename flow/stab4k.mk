# The 2K block's settings, and what the 4K derivative changes
include $(STAB_ROOT)/flow/config.mk

# DESIGN
export DESIGN_NAME = stab4k_top
export DESIGN_NICKNAME = stab4k
export SDC_FILE = $(STAB_ROOT)/flow/constraints/stab4k_func.sdc
export LINE_BANK = RM_IHPSG13_1P_1024x64_c2_bm_bist

# SYNTHESIS
# The line-bank wrapper takes the 1024x64 master under this define, since a parameter would put the macro inside a
# generate block and rename it
export VERILOG_DEFINES = -D STAB_LINE_BANK_1024

# FLOORPLAN
# Eight 1024x64 banks and two 512x32 profile memories take 2.413 mm2. The outline is sized for the cells of the
# deferred band and the 4K registers (946,398 um2 at synthesis): 3,037.44 x 2,026.08 um of core (1.4992:1, 536 rows)
# start at 54.58%, under the grade's 55.0%, on 6.309 mm2 of die.
export CORE_WIDTH = 3037.44
export CORE_HEIGHT = 2026.08
# Each bank column stands this far in from its core edge. The spine between the columns is then 732 um wide, so a
# read word crosses at most 800 um from the farthest bank pin to its channel mouth and from the mouth to the
# vertical filter at the spine's centre.
export BANK_COLUMN_INSET = 368.16
# The profile memories stand as a pair centred on the north edge, over the spine
export PROFILE_ALIGN = centre
# Pins keep release 1.3's edges, order and spacing, each edge moved along itself to fit the outline
export PIN_PLACEMENT = edges
# The west pins centre clk_px on the core's height: from the north-west corner the clock's longest path to a sink
# was about 4,700 um, and its latest register 3.229 ns at slow (run k02); centred, about 3,700 um
export PIN_CLOCK_CENTRE = clk_px

# CLOCK TREE
# Spare groups that arrive within 20 ps of the registers' spread after the padding join again nearer its centre:
# in trial k09 two groups joined before the padding, 21 and 17 ps under the latest register then, ended 1 and 5 ps
# above it once later rejoins had unloaded the latest register's net (2.839 to 2.817 ns)
export CTS_SPARE_GUARD = 0.02

# CHECKS
# The four-state bench drives 2K lines unless told the derivative's
export XPROP_LINE = 4096:4400
