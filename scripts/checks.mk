CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PYTHON_EXE ?= python3
NUM_CORES ?= 4
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks$(LEVEL_OUT)

# SCAN SHIFT
# The placed database by default; give the routed one as SCAN_SHIFT_INPUT once it exists
SCAN_SHIFT_INPUT ?= $(STAB_DIR)/3_3_place_dp.odb

.PHONY: scan_shift_sim xprop_sim

scan_shift_sim:
	$(PYTHON_EXE) $(CHECKS_ROOT)/scripts/scan_shift_sim.py $(SCAN_SHIFT_INPUT) --design $(DESIGN_JSON) --jobs $(NUM_CORES) \
	  --work $(CHECKS_BUILD)/scan_shift

# PINS
# The pins of the views' abstract against release 1.3's. PIN_CHECK_INPUT may also name a database, whose signal
# pins are then compared.
PIN_CHECK_INPUT ?= $(VIEWS_DIR)/$(DESIGN_NAME).lef

.PHONY: pin_check

pin_check:
	$(PYTHON_EXE) $(CHECKS_ROOT)/scripts/check_pins.py $(PIN_CHECK_INPUT) --reference $(PIN_REFERENCE)

# VIEW CONSTRAINTS
# Each mode's written SDC against the level's constraints for that mode, exception by exception. make views runs
# the same check on every SDC that it writes. VIEW_SDC_CHECK_DIR=release/views checks the committed 2K views.
VIEW_SDC_CHECK_DIR ?= $(VIEWS_DIR)

.PHONY: view_sdc_check

view_sdc_check:
	failed=""; \
	$(foreach mode,$(VIEW_MODES),$(PYTHON_EXE) $(CHECKS_ROOT)/scripts/check_view_sdc.py \
	  $(VIEW_SDC_CHECK_DIR)/$(DESIGN_NAME)_$(mode).sdc --constraints $(call mode_constraints,$(mode)) \
	  || failed="$$failed $(mode)";) \
	if [ -n "$$failed" ]; then echo "view_sdc_check: failed in$$failed"; exit 1; fi

# FOUR-STATE RESET CHECK
# XPROP_LINE (SAMPLES:PERIOD) gives another level's line to the bench, which drives 2K lines
xprop_sim:
	$(PYTHON_EXE) $(CHECKS_ROOT)/scripts/xprop_sim.py --design $(DESIGN_JSON) --work $(CHECKS_BUILD)/xprop \
	  $(if $(XPROP_LINE),--line $(XPROP_LINE))

# CLOCK TREE
# Insertion delay and skew of each clock at every corner and mode, on the views' SPEF where it exists. Budgets are
# given as CLOCK_TREE_BUDGETS, each CLOCK:MODE[:CORNER]:skew=NS,insertion=NS, and macro_lead_min=NS,macro_lead_max=NS
# for the SRAM clock pins against their port registers.
CLOCK_TREE_INPUT ?= $(STAB_DIR)/6_final.odb
CLOCK_TREE_BUDGETS ?=
CLOCK_TREE_BUDGET_FILE ?= $(CHECKS_ROOT)/flow/$(if $(filter stab,$(LEVEL)),clock_budgets.txt,clock_budgets_$(LEVEL).txt)
CLOCK_TREE_ARGS ?= --budgets $(CLOCK_TREE_BUDGET_FILE) --require-spef

.PHONY: clock_tree

clock_tree:
	$(PYTHON_EXE) $(CHECKS_ROOT)/scripts/clock_tree.py $(CLOCK_TREE_INPUT) --platform $(PLATFORM_DIR) \
	  --macros "$(MACRO_NAMES)" --design $(DESIGN_NAME) --level $(LEVEL) --views $(VIEWS_DIR) --out $(CHECKS_BUILD)/clock_tree \
	  $(foreach budget,$(CLOCK_TREE_BUDGETS),--budget $(budget)) $(CLOCK_TREE_ARGS)

# REGISTER SLACK
# S, the worst register-to-register setup slack at slow with ideal clocks on a placed database, which sets the
# tree's skew budget at slow (specification, section Clock budgets of the derivative)
REGISTER_SLACK_DB ?= $(STAB_DIR)/3_3_place_dp.odb

.PHONY: register_slack

register_slack:
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACRO_NAMES)" STAB_DIR=$(dir $(REGISTER_SLACK_DB)) \
	  STAB_ROOT=$(CHECKS_ROOT) SDC_FILE=$(SDC_FILE) DESIGN_NAME=$(DESIGN_NAME) REGISTER_SLACK_DB=$(REGISTER_SLACK_DB) \
	  openroad -no_init -threads 1 -exit $(CHECKS_ROOT)/scripts/register_slack.tcl

# OUTPUT BUDGET
# t_out of px_out_data from the views' models at 10 fF, less the register arrivals of a clock_tree run, and the
# insertion budget that it leaves at each corner
OUTPUT_BUDGET_VIEWS ?= $(VIEWS_DIR)
OUTPUT_BUDGET_CLOCK_TREE ?= $(CHECKS_BUILD)/clock_tree

.PHONY: output_budget

output_budget:
	$(PYTHON_EXE) $(CHECKS_ROOT)/scripts/output_budget.py $(OUTPUT_BUDGET_VIEWS) $(OUTPUT_BUDGET_CLOCK_TREE) \
	  --design $(DESIGN_NAME)

# CLOCK ESTIMATE AGAINST ROUTE
# The latest and earliest clk_px sinks' paths, net by net, on the global-route estimates against the routed SPEF of
# each corner, with each net's difference split into route length and capacitance per micron
CLOCK_GAP_GRT ?= $(STAB_DIR)/5_1_grt.odb
CLOCK_GAP_ROUTED ?= $(STAB_DIR)/6_final.odb

.PHONY: clock_gap

clock_gap:
	$(PYTHON_EXE) $(CHECKS_ROOT)/scripts/clock_gap.py $(CLOCK_GAP_GRT) $(CLOCK_GAP_ROUTED) --sdc $(SDC_FILE) \
	  --stage-spef slow=$(STAB_DIR)/5_1_parasitics/stage_slow.spef \
	  --stage-spef fast=$(STAB_DIR)/5_1_parasitics/stage_fast.spef \
	  $(foreach corner,slow typ fast,--routed-spef $(corner)=$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef) \
	  --platform $(PLATFORM_DIR) --jobs $(NUM_CORES) --out $(CHECKS_BUILD)/clock_gap

# TIMING MODEL CHECK
# The views' Liberty models against the routed database with the same corner's SPEF, at each corner in
# MODEL_CHECK_CORNERS
MODEL_CHECK_CORNERS ?= slow fast
MODEL_CHECK_DB ?= $(STAB_DIR)/6_final.odb
MODEL_CHECK_VIEWS ?= $(VIEWS_DIR)

.PHONY: model_check

model_check:
	failed=""; \
	for corner in $(MODEL_CHECK_CORNERS); do \
	  MODEL_CHECK_CORNER=$$corner MODEL_CHECK_DB=$(MODEL_CHECK_DB) \
	    MODEL_CHECK_LIB=$(MODEL_CHECK_VIEWS)/$(DESIGN_NAME)_$$corner.lib \
	    MODEL_CHECK_SPEF=$(MODEL_CHECK_VIEWS)/$(DESIGN_NAME)_$$corner.spef MODEL_CHECK_WORK=$(CHECKS_BUILD)/model_check \
	    openroad -no_init -threads $(NUM_CORES) -exit $(CHECKS_ROOT)/scripts/model_check.tcl || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "model_check: failed at$$failed"; exit 1; fi

# STRICT ANTENNA CHECK
# The kit's antenna deck with protection judged layer by layer, on the views' GDS. Takes about 20 minutes.
ANTENNA_STRICT_GDS ?= $(VIEWS_DIR)/$(DESIGN_NAME).gds

.PHONY: antenna_strict

antenna_strict:
	$(PYTHON_EXE) $(CHECKS_ROOT)/scripts/antenna_strict.py $(ANTENNA_STRICT_GDS) --top $(DESIGN_NAME) \
	  --work $(CHECKS_BUILD)/antenna_strict --threads $(NUM_CORES)

# LAYOUT PICTURES
# The layout picture and the placement density map of PICTURES_INPUT, and its global-route congestion map. The
# congestion map comes from PICTURES_GRT_INPUT instead when PICTURES_INPUT holds no global-route results, which
# layout_picture.tcl reports by exiting with 3. PICTURES_TITLE names the run on the pictures. The layout picture
# stops with an error when a clock gate drives no tree cell or the tree does not lead back to a clock port.
PICTURES_INPUT ?= $(STAB_DIR)/6_final.odb
PICTURES_GRT_INPUT ?= $(STAB_DIR)/5_1_grt.odb
PICTURES_TITLE ?=
PICTURES_DIR = $(CHECKS_BUILD)/pictures
RUN_PICTURE = LAYOUT_TITLE="$(PICTURES_TITLE)" openroad -no_init -threads $(NUM_CORES) -exit \
  $(CHECKS_ROOT)/scripts/layout_picture.tcl

.PHONY: pictures

pictures:
	mkdir -p $(PICTURES_DIR)
	rm -f $(PICTURES_DIR)/layout.png $(PICTURES_DIR)/density.png $(PICTURES_DIR)/congestion.png
	LAYOUT_VIEW=layout LAYOUT_ODB=$(PICTURES_INPUT) LAYOUT_PNG=$(PICTURES_DIR)/layout.png $(RUN_PICTURE)
	LAYOUT_VIEW=density LAYOUT_ODB=$(PICTURES_INPUT) LAYOUT_PNG=$(PICTURES_DIR)/density.png $(RUN_PICTURE)
	LAYOUT_VIEW=congestion LAYOUT_ODB=$(PICTURES_INPUT) LAYOUT_PNG=$(PICTURES_DIR)/congestion.png $(RUN_PICTURE) \
	  || { [ $$? -eq 3 ] && LAYOUT_VIEW=congestion LAYOUT_ODB=$(PICTURES_GRT_INPUT) \
	  LAYOUT_PNG=$(PICTURES_DIR)/congestion.png $(RUN_PICTURE); }

# POWER REPORT
# Sign-off's per-instance power table summed by class, with clock-tree cells, clock gates and gated registers found
# from the DEF's connectivity. The typical-corner models give the pin directions, clock pins and cell functions.
POWER_REPORT_SIGNOFF ?= $(CHECKS_ROOT)/$(SIGNOFF_OUT)/full
POWER_REPORT_NETLIST ?= $(STAB_DIR)/6_final.def
POWER_REPORT_LIBERTY ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
POWER_REPORT_RUN ?=

.PHONY: power_report

power_report:
	$(PYTHON_EXE) $(CHECKS_ROOT)/scripts/power_report.py --signoff $(POWER_REPORT_SIGNOFF) \
	  --def $(POWER_REPORT_NETLIST) --liberty $(POWER_REPORT_LIBERTY) --run "$(POWER_REPORT_RUN)" \
	  --out $(CHECKS_BUILD)/power_report

# SPARE CELLS
# The spare groups against the spare stage's plan: the mix of each group, ties, chains and free clock tree, placement
# status, dont_touch and the farthest register from a group of its clock
SPARE_CHECK_INPUT ?= $(STAB_DIR)/3_3_place_dp.odb
SPARE_CHECK_PLAN ?= $(STAB_DIR)/2_4_spares.csv

.PHONY: spare_check

spare_check:
	$(PYTHON_EXE) $(CHECKS_ROOT)/scripts/check_spares.py $(SPARE_CHECK_INPUT) --plan $(SPARE_CHECK_PLAN) \
	  --config $(STAB_CONFIG)
