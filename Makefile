SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

NUM_CORES ?= 4
export NUM_CORES

include flow/flow.mk
include scripts/checks.mk
include flow/power.mk

PYTHON ?= python3

.PHONY: help cases bench mutants coverage ci ci_level long_frame_sim lanes_sim tm2_check signoff power_sources rc_correlation rc_split stage_margins view_checksums

help:
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make bench      signoff design and bench checks on the RTL"
	@echo "make place      flow through detailed placement"
	@echo "make scan_shift_sim xprop_sim   the project's scan and four-state checks"
	@echo "make long_frame_sim  one 3,800-line frame through stab4k_top against the model"
	@echo "make lanes_sim  back-to-back frames through stab_top at 5 and 6 lanes (LANES_SIM_LANES) against the model"
	@echo "make clock_tree the clock trees' skew and insertion delay against their budgets"
	@echo "make clock_gap  the clock paths of the latest and earliest sinks, global-route estimate against routed SPEF"
	@echo "make pin_check  the abstract's pins (or PIN_CHECK_INPUT's) against release 1.3's abstract"
	@echo "make spare_check the spare groups against their plan: mix, ties, chains, free clock tree, distance"
	@echo "make rc_split   the occupancy model fitted on each half of the layout and judged on the other"
	@echo "make model_check the hand-off timing models against the routed block"
	@echo "make view_sdc_check the views' SDC against the level's constraints, exception by exception"
	@echo "make power_report sign-off's instance power summed by class (build/checks/power_report)"
	@echo "make antenna_strict the kit's antenna deck, protection judged layer by layer, on the views' GDS"
	@echo "make workload_saif   the workload's activity on the RTL (build/activity/workload.saif)"
	@echo "make power_estimate POWER_STAGE=4_1_cts   typical-corner power of a stage database with that activity"
	@echo "make ci         the checks that run on every landing"
	@echo "make gds views  the flow to GDS and the hand-off views (build/stab/views)"
	@echo "LEVEL=stab4k     any of these for the 4K derivative (build/stab4k); the 2K block stab by default"
	@echo "make signoff    the flow from a clean build to GDS and views, then sign-off and the project's own checks"

# MODEL AND CASES
# Every case is written again from an empty folder, so that a case the model no longer makes cannot linger
cases:
	rm -f tests/cases/*.hex tests/cases/stab4k/*.hex
	$(PYTHON) model/make_cases.py

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

# LONG FRAME
# One frame of 3,800 picture lines through stab4k_top, every output sample and record against the model. Too long for
# the bench, which also runs in CI, in every mutant and at gate level.
long_frame_sim:
	$(PYTHON) scripts/long_frame_sim.py --jobs $(NUM_CORES) --work build/checks/long_frame

# LANE COUNTS
# The back-to-back cases through stab_top at the lane counts that the bench does not build. The bench may not override
# a parameter, so the check sets LANES on its own copy of the bench.
LANES_SIM_LANES ?= 5 6

lanes_sim:
	$(PYTHON) scripts/lanes_sim.py --lanes $(LANES_SIM_LANES) --jobs $(NUM_CORES) --work build/checks/lanes

# CI
# Both levels side by side at seven threads each; each level's output is printed once both have ended
CI_LEVELS := stab stab4k
CI_CORES := 7

ci:
	mkdir -p build/ci
	for level in $(CI_LEVELS); do \
	  { $(MAKE) --no-print-directory ci_level LEVEL=$$level NUM_CORES=$(CI_CORES) > build/ci/$$level.log 2>&1; \
	    echo $$? > build/ci/$$level.status; } & \
	done; \
	wait
	failed=""; \
	for level in $(CI_LEVELS); do \
	  echo "==== CI $$level"; cat build/ci/$$level.log; \
	  [ "$$(cat build/ci/$$level.status 2>/dev/null)" = 0 ] || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "make ci: failed:$$failed"; exit 1; fi; \
	echo "make ci: every level passed"

ci_level:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci
	$(MAKE) flow_ci
	$(MAKE) scan_shift_sim xprop_sim

# TOPMETAL2
# The block draws no TopMetal2, and TM2.bR spacing is measured should a shape ever appear
tm2_check:
	$${PYTHON_EXE:-python3} scripts/check_topmetal2.py $(STAB_DIR)/6_final.gds

# POWER FEED
# The IR analysis is fed where the chip's TopMetal2 straps cross the block's TopMetal1 straps. The committed file is
# generated from the final DEF and must equal a fresh one.
power_sources: $(STAB_DIR)/6_final.def
	mkdir -p $(SIGNOFF_OUT)
	$${PYTHON_EXE:-python3} scripts/power_sources.py $(STAB_DIR)/6_final.def --out $(SIGNOFF_OUT)/$(LEVEL).power.toml
	cmp $(SIGNOFF_OUT)/$(LEVEL).power.toml signoff/$(LEVEL).power.toml || \
	  { echo "signoff/$(LEVEL).power.toml differs from the layout's: copy $(SIGNOFF_OUT)/$(LEVEL).power.toml over it"; exit 1; }

# EXTRACTION CORRELATION
# Estimates with the committed layer RC against OpenRCX on the routed database; the refitted values go to the build
# folder and replace flow/rc/layer_rc.tcl only by hand
rc_correlation:
	$${PYTHON_EXE:-python3} scripts/rc_correlation.py $(STAB_DIR)/5_1_grt.odb $(STAB_DIR)/6_final.odb \
	  --platform $(STAB_PLATFORM)/ihp-sg13g2 --sdc $(SDC_FILE) --out build/rc$(LEVEL_OUT) \
	  --rc-out build/rc$(LEVEL_OUT)/layer_rc.tcl --threads $(NUM_CORES)

# Occupancy model fitted on each half of the layout in build/rc and judged on the other
rc_split:
	$${PYTHON_EXE:-python3} scripts/rc_occupancy_fit.py build/rc$(LEVEL_OUT) --platform $(STAB_PLATFORM)/ihp-sg13g2 \
	  --split-test $(CHECKS_BUILD)/rc_split.md

# STAGE MARGINS
stage_margins:
	$${PYTHON_EXE:-python3} scripts/stage_margins.py --logs $(STAB_DIR)/logs --signoff $(SIGNOFF_OUT)/full \
	  --cts-endpoints $(STAB_DIR)/4_1_cts_endpoints.csv --platform $(STAB_PLATFORM)/ihp-sg13g2 --sdc $(SDC_FILE)

# VIEW CHECKSUMS
# Sizes and checksums of the views for the release notes, each SPEF's without its *DATE line
view_checksums:
	$(PYTHON) scripts/view_checksums.py $(STAB_DIR)/views --design $(DESIGN_NAME) --out $(CHECKS_BUILD)/view_checksums.md

# SIGN-OFF
# Rebuilds from whatever build/ holds (empty on a clean checkout) to GDS and the views, then runs the whole sign-off
# with the own checks beside it, and the two that read sign-off's timing and power after it, each even when an earlier
# one failed, and fails if any did. Takes hours. SIGNOFF_ARGS=--record
# renews runs/signoff.csv after a change that moves the main figures.
signoff:
	$(MAKE) gds views
	set +e; failed=""; \
	$(MAKE) power_sources || failed="$$failed power_sources"; \
	mkdir -p $(SIGNOFF_OUT); \
	{ signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full $(SIGNOFF_ARGS) > $(SIGNOFF_OUT)/full.log 2>&1; } & \
	signoff_run=$$!; \
	$(MAKE) scan_shift_sim SCAN_SHIFT_INPUT=$(STAB_DIR)/6_final.odb || failed="$$failed scan_shift_sim"; \
	$(MAKE) spare_check SPARE_CHECK_INPUT=$(STAB_DIR)/6_final.odb || failed="$$failed spare_check"; \
	$(MAKE) xprop_sim || failed="$$failed xprop_sim"; \
	if [ $(LEVEL) = stab4k ]; then $(MAKE) long_frame_sim || failed="$$failed long_frame_sim"; fi; \
	if [ $(LEVEL) = stab ]; then $(MAKE) lanes_sim || failed="$$failed lanes_sim"; fi; \
	$(MAKE) tm2_check || failed="$$failed tm2_check"; \
	$(MAKE) pin_check || failed="$$failed pin_check"; \
	$(MAKE) antenna_strict || failed="$$failed antenna_strict"; \
	$(MAKE) rc_correlation || failed="$$failed rc_correlation"; \
	$(MAKE) clock_tree || failed="$$failed clock_tree"; \
	$(MAKE) model_check || failed="$$failed model_check"; \
	$(MAKE) view_checksums || failed="$$failed view_checksums"; \
	wait $$signoff_run; \
	cat $(SIGNOFF_OUT)/full.log; \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/full.log || failed="$$failed signoff"; \
	$(MAKE) stage_margins || failed="$$failed stage_margins"; \
	$(MAKE) power_report || failed="$$failed power_report"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: sign-off and every own check passed"
