# DESIGN
export DESIGN_NAME = stab_top
export DESIGN_NICKNAME = stab
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(STAB_PLATFORM)/ihp-sg13g2
export VERILOG_FILES = $(STAB_RTL)
export SDC_FILE = $(STAB_ROOT)/flow/constraints/stab_func.sdc
export NUM_CORES = 4

# MACROS
export LINE_BANK = RM_IHPSG13_1P_512x64_c2_bm_bist
export PROFILE_MEMORY = RM_IHPSG13_2P_512x32_c2_bm_bist
export MACRO_NAMES = $(LINE_BANK) $(PROFILE_MEMORY)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/gds/$(macro).gds)

# SYNTHESIS
# Mapping is done against the slow corner, where the clock has to be met
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7400
export SYNTH_MEMORY_MAX_BITS = 4096
export SKIP_REPORT_METRICS = 1

# FLOORPLAN
# The ABC buffers are removed before the outline is sized from the remaining cells and the macros
export REMOVE_ABC_BUFFERS = 1
export CORE_UTILIZATION = 53
# The 7.40 ns grade keeps the outline and may start at up to 55.0%, derived in the specification, section Speed grade
export GRADE_UTILIZATION_MAX = 55.0
export CORE_ASPECT_RATIO = 1.5
# RTL FREEZE: the outline that the first synthesis gave at 53% and 1.5:1 (run r01) is fixed
export CORE_WIDTH = 2513.76
export CORE_HEIGHT = 1678.32
export CORE_MARGIN = 15
export MACRO_HALO = 40
export CHANNEL_WIDTH = 80
export PIN_SIDE_KEEPOUT = 10
export MACRO_GAP = 20
export TIE_SEPARATION = 5
# Signal pins are drawn from release 1.3's abstract and fixed there
export PIN_REFERENCE = $(STAB_ROOT)/flow/pins/stab_top_1.3.lef

# SCAN
# Flops are swapped at the floorplan and stitched by location after the first placement pass
export SCAN_INSERT = 1
export SCAN_CHAINS = 8

# SPARE CELLS
# One group holds two scan flops, a hold mux, two- and three-input gates, two inverters and a delay cell, each input
# tied. The radius and the mix are derived in the specification, section Spare cells.
export SPARE_FLOP = sg13g2_sdfrbpq_1
export SPARE_FLOPS = 2
export SPARE_GATES = mux:sg13g2_mux2_2 nand2:sg13g2_nand2_2 nor2:sg13g2_nor2_2 nand3:sg13g2_nand3_1 \
  xor2:sg13g2_xor2_1 inv0:sg13g2_inv_2 inv1:sg13g2_inv_2 delay:sg13g2_dlygate4sd3_1
export SPARE_TIE_FANOUT = 6
# Every register lies within SPARE_DISTANCE of a group of its clock. The pattern covers the open core to
# SPARE_RADIUS, and the metadata clock's groups reach its registers' estimated places to SPARE_META_RADIUS.
export SPARE_DISTANCE = clk_px:190 clk_meta:900
export SPARE_RADIUS = 185
export SPARE_META_RADIUS = 170
# Each group on the free clock costs about 15 uW of clock power (run r16: 96 groups, 1.42 mW), so extra groups go
# only where a group serves over three times the mean number of registers
export SPARE_DENSE = 3

# POWER GRID
export RAIL_WIDTH = 0.44
export STRAP_PITCH = 75.6
export METAL5_STRAP_WIDTH = 1.0
export TOPMETAL1_STRAP_WIDTH = 4.0
export MACRO_STRAP_WIDTH = 2.0
export MACRO_STRAP_PITCH = 20.0

# CLOCK TREE
# The library's fanout limit of 8 binds clock nets too. Leaves take seven sinks, as in every run since r02, and the
# root is buffered along its length. The SRAM clock pins join after the builder.
export CTS_CLUSTER_SIZE = 7
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 300
# Leaves of seven registers take sg13g2_buf_4, the tree levels and roots sg13g2_buf_8, and only the port wire
# sg13g2_buf_16. A tree net slower than CTS_SLEW_LIMIT at slow gets its driver one size up (see the flow guide,
# Clock power).
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export CTS_SINK_BUF = sg13g2_buf_4
export CTS_TREE_BUF = sg13g2_buf_8
export CTS_ROOT_BUF = sg13g2_buf_8
export CTS_SLEW_LIMIT = 0.2
# The builder's delay buffers are trimmed until the register arrivals at slow lie in a band this wide, the skew
# budget less 0.1 ns kept for routing (specification, Timing plan)
export CTS_ARRIVAL_BAND = 0.40
# A branch still late after the trim moves to an earlier free-tree net only within this reach (um)
export CTS_BRANCH_REACH = 150
# Early branches are padded up to the ceiling less CTS_ARRIVAL_BAND. The ceiling is the latest register or the
# insertion aim at slow without OCV, the budget of 2.84 ns less 0.1 ns for routing (specification, Timing plan),
# whichever is lower. A padding buffer's delay is taken as CTS_PAD_DELAY on the first pass (up to 0.295 ns seen in
# trial t28) and as the most measured on the pass before after that.
export CTS_INSERTION_AIM = 2.74
export CTS_PAD_DELAY = 0.3
export CTS_PAD_PASSES = 4
# The wire from a clock port to its tree roots is buffered at this pitch after the tree is built. At 400 um the
# root buffer's input reads 0.15 ns at slow on the placement estimate, under CTS_SLEW_LIMIT.
export CTS_MAX_WIRE_LENGTH = 400
export CTS_WIRE_BUF = sg13g2_buf_16
# A clock net that crosses a line bank gets its buffers this far into the spine from the bank column, 20 um beyond
# the macro halo
export CTS_MOUTH_OFFSET = 60
export CTS_MOUTH_BUF = sg13g2_buf_8
# SRAM clock pins join the free tree through a buffer of CTS_SRAM_BUF (the second size beyond CTS_SPARE_LONG) and
# lead the mean of their port registers by CTS_SRAM_LEAD_MIN to CTS_SRAM_LEAD_MAX ns at slow, allowing
# CTS_SRAM_BUF_DELAY for the buffer and its wire, or the measured delay when a pin is joined again (specification,
# Timing plan). The window is the specification's 0.25 to 0.90 ns with 0.10 ns kept back at the low end for routing.
export CTS_SRAM_LEAD_MIN = 0.35
export CTS_SRAM_LEAD_MAX = 0.90
export CTS_SRAM_BUF = sg13g2_buf_8 sg13g2_buf_16
export CTS_SRAM_BUF_DELAY = 0.2
# Spare flops join a free-tree net whose sinks arrive this far inside the registers' spread at slow
export CTS_SPARE_INSIDE = 0.1
# Groups farther than this from every such net (um, by clock) get buffers of their own from the nearest net whose
# arrival, with CTS_SPARE_BUF_DELAY (ns at slow) for each buffer and its wire, lands in the same window. The buffer
# at that net takes the first size up to CTS_SPARE_LONG um from the group and the second beyond (at the tree stage
# of r18's placement, a 1,091 um wire from sg13g2_buf_8 gave the slowest clock pin, 0.179 ns at slow).
export CTS_SPARE_REACH = clk_px:150
export CTS_SPARE_BUF = sg13g2_buf_8 sg13g2_buf_16
export CTS_SPARE_LONG = 500
export CTS_SPARE_BUF_DELAY = 0.2
# After the padding, a group that arrives within CTS_SPARE_GUARD ns (at most a quarter of the spread) of the edges
# of the registers' spread at slow joins again with those outside it; none at 2K, where run r27's groups all lay
# inside the spread after one rejoin
export CTS_SPARE_GUARD = 0.0
# After the tree, setup is repaired to the grade's setup reserve and routing share (0.15 + 0.10 ns, specification,
# section Speed grade), and at global route to the routing share that detailed routing may still take
export CTS_SETUP_MARGIN = 0.25
export HOLD_SLACK_MARGIN = 0.1
# Share of the slew and capacitance limits held back when nets are buffered after hold repair, since the routed
# wires come out longer than the placement estimate
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# ROUTING
# Metal5 is the highest signal layer, the platform copy enforces it as well
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# GLOBAL ROUTE
# Share of each layer held back from the global router, largest where pin access crowds. At 0.65, 0.5 and 0.15 the
# router was still clearing overflow after 80 extra iterations; 0.5, 0.35 and 0.1 cleared it after 14.
export METAL2_ADJUSTMENT = 0.5
export METAL3_ADJUSTMENT = 0.35
export UPPER_ADJUSTMENT = 0.1
# Hold at the SRAM inputs reads up to 0.33 ns worse on routed wires than after the tree, so it is repaired again
export GRT_SETUP_MARGIN = 0.1
export GRT_HOLD_MARGIN = 0.05
# Steiner length under which a net's global-route timing takes the Steiner estimate (flow/scripts/route_parasitics.tcl).
# On r07 the global routes read nets under 20 um 1.36 to 1.94 times their extracted capacitance, the Steiner
# estimate 0.89 to 0.97 times.
export SHORT_NET_LENGTH = 20

# DETAILED ROUTE AND FILL
export DETAIL_ROUTE_ITERATIONS = 64
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ECO
# On each net over its slew or capacitance limit on the extracted wires, a buffer at the driver and one at each SRAM
export ECO_PIN_BUFFER = sg13g2_buf_4
export ECO_DRIVER_BUFFER = sg13g2_buf_8
# Each pass's new routes left a few nets over (r05: 347 violator lines, then 7 pins, then 3 pins), and a pass that
# adds SRAM diodes or buffers reroutes nets that the next pass checks again
export ECO_PASSES = 4
# SRAM inputs slower than this (90% of the SRAMs' 0.5952 ns at slow) are buffered too
export ECO_SRAM_SLEW = 0.535
# Wire capacitance is judged this many percent above sign-off's extraction. r08's u_lbuf.write_address[1] carried
# 299.05 fF with its loads' rise pin capacitance and 300.29 fF with the fall one, passed the ECO's violator report
# and read 300.3 fF against 300 fF at sign-off.
export ECO_CAP_MARGIN = 2
# SRAM inputs whose cumulative antenna ratio with the pin's own metal lies within this many percent of the limit get
# a diode of ECO_DIODE_CELL beside the pin (OpenROAD's check leaves the SRAM's own metal out; eco.tcl)
export ECO_SRAM_ANTENNA_MARGIN = 10
# Setup and hold repaired on each pass's extracted wires up to these margins (ns at slow and fast)
export ECO_SETUP_MARGIN = 0.02
export ECO_HOLD_MARGIN = 0.02
export ECO_DIODE_CELL = sg13g2_antennanp

# STRICT ANTENNAS
# Passes of diodes at the gates that the kit's deck, read layer by layer, reports after the last ECO pass; the
# deck runs once more after the last (flow/flow.mk, antenna stage)
export ANTENNA_PASSES = 2

# GDS
# The SRAM layouts hold a few empty bit-cell frames, which are allowed to stay empty
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# PLACEMENT
export PLACE_DENSITY = 0.55
export SETUP_SLACK_MARGIN = 0.05
