STAB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SHELL := bash
.SHELLFLAGS := -eo pipefail -c

# LEVELS
# The 2K block stab takes flow/config.mk, and a derivative such as stab4k its own settings file, which includes
# config.mk and sets what differs. Each level builds in a folder of its own.
LEVEL ?= stab
export LEVEL
LEVEL_OUT := $(if $(filter stab,$(LEVEL)),,/$(LEVEL))
export STAB_CONFIG := $(STAB_ROOT)/flow/$(if $(filter stab,$(LEVEL)),config.mk,$(LEVEL).mk)
include $(STAB_CONFIG)

BUILD ?= $(STAB_ROOT)/build
DESIGN_JSON ?= $(STAB_ROOT)/$(if $(filter stab,$(LEVEL)),design.json,designs/$(LEVEL).json)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_OUT := build/signoff$(LEVEL_OUT)
PYTHON_EXE ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff
export STAB_ROOT
export STAB_PLATFORM := $(BUILD)/platform
export STAB_DIR := $(BUILD)/$(LEVEL)
STAMPS := $(STAB_DIR)/stamps
LOGS := $(STAB_DIR)/logs
SCRIPTS := $(STAB_ROOT)/flow/scripts
# Every stage loads its database through load.tcl, which reads the layer RC
LOAD := $(SCRIPTS)/load.tcl $(STAB_ROOT)/flow/rc/layer_rc.tcl
CONSTRAINTS ?= $(wildcard $(STAB_ROOT)/flow/constraints/$(LEVEL)_*.sdc)
# A mode's constraints at this level: SDC_FILE for func, LEVEL_MODE.sdc for the others. A level's settings that
# leave SDC_FILE at another level's file would time every stage and view with that level's exceptions.
mode_constraints = $(if $(filter func,$(1)),$(SDC_FILE),$(STAB_ROOT)/flow/constraints/$(LEVEL)_$(1).sdc)
# Files that a level's constraints source from beside them (the derivative's the 2K block's), so that a change to one
# reruns the stages and views that read it
SDC_SOURCED := $(sort $(foreach file,$(CONSTRAINTS),$(addprefix $(dir $(file)),\
  $(shell sed -n 's/^source \[file join \[file dirname \[info script\]\] \([^]]*\)\]$$/\1/p' $(file)))))
ifeq ($(filter $(SDC_FILE),$(CONSTRAINTS)),)
$(error SDC_FILE $(SDC_FILE) is none of level $(LEVEL)'s constraints $(CONSTRAINTS))
endif
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
RUN_OPENROAD = $(OPENROAD) -no_init -threads $(NUM_CORES) -exit
RUN_STAGE = STAB_SCAN_FREE=1 $(RUN_OPENROAD)

# RTL FROM design.json
export STAB_RTL := $(shell $(PYTHON_EXE) -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(f if os.path.isabs(f) else os.path.join(sys.argv[2], f) for f in d["files"]))' $(DESIGN_JSON) $(STAB_ROOT))

# CONTENT STAMPS
# A stamp file is rewritten only when the hash of its inputs' content and settings changes, so a stage reruns on
# a real change and never on a touched file. Outputs get a .sha beside them, rewritten the same way.
stamp = $(or $(shell mkdir -p $(STAMPS) && f=$(STAMPS)/$(1) && \
  new=$$( (cat $(2) && echo '$(3)') | sha256sum | cut -c1-64) && \
  { [ -f $$f ] && [ "$$(cat $$f)" = "$$new" ] || echo $$new > $$f; } && echo $$f),$(error $(1): an input is missing))
publish = sha256sum < $(1) | cut -c1-64 > $(1).new && { cmp -s $(1).new $(1).sha && rm $(1).new || mv $(1).new $(1).sha; }
settings = $(foreach name,$(1),$(name)=$($(name)))

# Synthesis reruns on its own settings only, so that a change to a later stage's settings leaves the netlist alone
SYNTH_SETTINGS := DESIGN_NAME MACRO_NAMES SDC_FILE SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL ABC_AREA ABC_CLOCK_PERIOD_IN_PS \
  SYNTH_MEMORY_MAX_BITS VERILOG_DEFINES
FLOORPLAN_SETTINGS := DESIGN_NAME MACRO_NAMES LINE_BANK PROFILE_MEMORY CORE_UTILIZATION CORE_ASPECT_RATIO CORE_WIDTH \
  CORE_HEIGHT CORE_MARGIN \
  MACRO_HALO CHANNEL_WIDTH PIN_SIDE_KEEPOUT MACRO_GAP TIE_SEPARATION REMOVE_ABC_BUFFERS SCAN_INSERT BANK_COLUMN_INSET \
  PROFILE_ALIGN PIN_PLACEMENT PIN_CLOCK_CENTRE
PDN_SETTINGS := RAIL_WIDTH STRAP_PITCH METAL5_STRAP_WIDTH TOPMETAL1_STRAP_WIDTH MACRO_STRAP_WIDTH MACRO_STRAP_PITCH
SPARE_SETTINGS := PLACE_DENSITY SCAN_INSERT SCAN_CHAINS SPARE_FLOP SPARE_FLOPS SPARE_GATES SPARE_TIE_FANOUT SPARE_RADIUS SPARE_DENSE \
  SPARE_META_RADIUS
PLACE_SETTINGS := PLACE_DENSITY SETUP_SLACK_MARGIN MAX_ROUTING_LAYER SCAN_INSERT SCAN_CHAINS

PLATFORM_STAMP := $(call stamp,platform,$(STAB_ROOT)/flow/tech/setup_platform.py $(STAB_ROOT)/flow/cells/*.txt \
  $(KIT_PLATFORM)/config.mk $(KIT_PLATFORM)/pdn.tcl,$(STAB_PLATFORM))
SYNTH_STAMP := $(call stamp,synth,$(STAB_RTL) $(wildcard $(STAB_ROOT)/rtl/*.svh) $(DESIGN_JSON),$(STAB_RTL) $(call settings,$(SYNTH_SETTINGS)))
FLOORPLAN_STAMP := $(call stamp,floorplan,$(LOAD) $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/pins.tcl $(PIN_REFERENCE) \
  $(SDC_FILE) $(SDC_SOURCED),$(call settings,$(FLOORPLAN_SETTINGS)))
PDN_STAMP := $(call stamp,pdn,$(LOAD) $(SCRIPTS)/pdn.tcl,$(call settings,$(PDN_SETTINGS)))
SPARE_STAMP := $(call stamp,spares,$(LOAD) $(SCRIPTS)/spares.tcl $(SCRIPTS)/scan.tcl $(SDC_FILE) $(SDC_SOURCED),\
  $(call settings,$(SPARE_SETTINGS)))
GLOBAL_PLACE_STAMP := $(call stamp,global_place,$(LOAD) $(SCRIPTS)/global_place.tcl $(SCRIPTS)/scan.tcl $(SDC_FILE) $(SDC_SOURCED),$(call settings,$(PLACE_SETTINGS)))
DETAIL_PLACE_STAMP := $(call stamp,detail_place,$(LOAD) $(SCRIPTS)/detail_place.tcl $(SDC_FILE) $(SDC_SOURCED),$(call settings,$(PLACE_SETTINGS)))
CTS_SETTINGS := CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_BUF_LIST CTS_SINK_BUF CTS_TREE_BUF CTS_ROOT_BUF CTS_SLEW_LIMIT \
  CTS_MAX_WIRE_LENGTH CTS_WIRE_BUF CTS_MOUTH_OFFSET CTS_MOUTH_BUF CTS_SRAM_LEAD_MIN CTS_SRAM_LEAD_MAX CTS_SRAM_BUF CTS_SRAM_BUF_DELAY CTS_SPARE_INSIDE \
  CTS_SPARE_REACH CTS_SPARE_BUF CTS_SPARE_LONG CTS_SPARE_BUF_DELAY CTS_SPARE_GUARD CTS_ARRIVAL_BAND CTS_BRANCH_REACH \
  CTS_INSERTION_AIM CTS_PAD_DELAY CTS_PAD_PASSES \
  CTS_SETUP_MARGIN HOLD_SLACK_MARGIN SLEW_MARGIN CAP_MARGIN
ROUTE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER METAL2_ADJUSTMENT METAL3_ADJUSTMENT UPPER_ADJUSTMENT \
  GRT_SETUP_MARGIN GRT_HOLD_MARGIN SHORT_NET_LENGTH SLEW_MARGIN CAP_MARGIN
DETAIL_ROUTE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER DETAIL_ROUTE_ITERATIONS FILL_CELLS
GDS_SETTINGS := DESIGN_NAME MACRO_NAMES GDS_ALLOW_EMPTY
CTS_STAMP := $(call stamp,cts,$(LOAD) $(SCRIPTS)/cts.tcl $(STAB_ROOT)/scripts/endpoint_slacks.tcl $(SDC_FILE) $(SDC_SOURCED),$(call settings,$(CTS_SETTINGS)))
GLOBAL_ROUTE_STAMP := $(call stamp,global_route,$(LOAD) $(SCRIPTS)/global_route.tcl $(SCRIPTS)/route_parasitics.tcl \
  $(SCRIPTS)/merge_parasitics.py $(STAB_ROOT)/flow/rc/guide_occupancy.txt $(SDC_FILE) $(SDC_SOURCED),\
  $(call settings,$(ROUTE_SETTINGS)))
DETAIL_ROUTE_STAMP := $(call stamp,detail_route,$(LOAD) $(SCRIPTS)/detail_route.tcl,\
  $(call settings,$(DETAIL_ROUTE_SETTINGS)))
ECO_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER DETAIL_ROUTE_ITERATIONS FILL_CELLS ECO_PIN_BUFFER ECO_DRIVER_BUFFER \
  ECO_PASSES ECO_SRAM_SLEW ECO_CAP_MARGIN ECO_SRAM_ANTENNA_MARGIN ECO_DIODE_CELL ECO_SETUP_MARGIN ECO_HOLD_MARGIN \
  ADDITIONAL_LEFS
ECO_STAMP := $(call stamp,eco,$(LOAD) $(SCRIPTS)/eco.tcl $(SDC_FILE) $(SDC_SOURCED),$(call settings,$(ECO_SETTINGS)))
ANTENNA_SETTINGS := DESIGN_NAME MACRO_NAMES MIN_ROUTING_LAYER MAX_ROUTING_LAYER DETAIL_ROUTE_ITERATIONS FILL_CELLS \
  ECO_DIODE_CELL ANTENNA_PASSES ADDITIONAL_LEFS ADDITIONAL_GDS
ANTENNA_STAMP := $(call stamp,antenna,$(LOAD) $(SCRIPTS)/antenna.tcl $(SCRIPTS)/eco.tcl $(STAB_ROOT)/scripts/antenna_strict.py \
  $(KIT_PLATFORM)/sg13g2.lyt $(KIT_PLATFORM)/sg13g2.map $(SDC_FILE) $(SDC_SOURCED),$(call settings,$(ANTENNA_SETTINGS) $(ECO_SETTINGS)))
FINAL_STAMP := $(call stamp,final,$(LOAD) $(SCRIPTS)/final.tcl $(SDC_FILE) $(SDC_SOURCED),$(call settings,FILL_CELLS))
GDS_STAMP := $(call stamp,gds,$(KIT_PLATFORM)/sg13g2.lyt $(KIT_PLATFORM)/sg13g2.map $(SCRIPTS)/gds_no_timestamps.py,$(call settings,$(GDS_SETTINGS)))
CHECK_STAMP := $(call stamp,check,$(LOAD) $(SCRIPTS)/check.tcl $(STAB_ROOT)/scripts/check_floorplan.py \
  $(STAB_ROOT)/scripts/check_spares.py $(STAB_ROOT)/scripts/check_pins.py $(STAB_ROOT)/scripts/flow_settings.py \
  $(STAB_ROOT)/flow/config.mk $(STAB_CONFIG) $(PIN_REFERENCE) \
  $(CONSTRAINTS) $(SDC_SOURCED),$(CONSTRAINTS))

PLATFORM_CONFIG := $(STAB_PLATFORM)/ihp-sg13g2/config.mk
SYNTH_NETLIST := $(STAB_DIR)/1_synth.v
FLOORPLAN_DB := $(STAB_DIR)/2_1_floorplan.odb
PDN_DB := $(STAB_DIR)/2_3_pdn.odb
SPARE_DB := $(STAB_DIR)/2_4_spares.odb
GLOBAL_PLACE_DB := $(STAB_DIR)/3_1_place_gp.odb
DETAIL_PLACE_DB := $(STAB_DIR)/3_3_place_dp.odb
CTS_DB := $(STAB_DIR)/4_1_cts.odb
GLOBAL_ROUTE_DB := $(STAB_DIR)/5_1_grt.odb
DETAIL_ROUTE_DB := $(STAB_DIR)/5_3_fill.odb
ECO_DB := $(STAB_DIR)/5_4_eco.odb
ANTENNA_DB := $(STAB_DIR)/5_5_antenna.odb
FINAL_DB := $(STAB_DIR)/6_final.odb
FINAL_GDS := $(STAB_DIR)/6_final.gds

.PHONY: platform synth floorplan pdn spares global_place detail_place place flow_checks flow_early flow_ci cell_lists \
  cts global_route detail_route route eco antenna final gds views
platform: $(PLATFORM_CONFIG)
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
spares: $(SPARE_DB)
global_place: $(GLOBAL_PLACE_DB)
detail_place place: $(DETAIL_PLACE_DB)
cts: $(CTS_DB)
global_route: $(GLOBAL_ROUTE_DB)
detail_route route: $(DETAIL_ROUTE_DB)
eco: $(ECO_DB)
antenna: $(ANTENNA_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)
flow_checks: $(STAB_DIR)/checks.pass
flow_early: $(STAB_DIR)/early.pass
flow_ci: flow_checks flow_early

# PLATFORM
$(PLATFORM_CONFIG): $(PLATFORM_STAMP)
	$(PYTHON_EXE) $(STAB_ROOT)/flow/tech/setup_platform.py --out $(STAB_PLATFORM)
	$(call publish,$@)

cell_lists:
	$(PYTHON_EXE) $(STAB_ROOT)/flow/tech/setup_platform.py --out $(STAB_PLATFORM) --write-lists

# SYNTHESIS
# ORFS runs yosys with this configuration; only its netlist leaves the ORFS work folder
ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(STAB_CONFIG) \
  WORK_HOME=$(STAB_DIR)/orfs YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad)
$(SYNTH_NETLIST): $(SYNTH_STAMP) $(PLATFORM_CONFIG).sha
	mkdir -p $(LOGS)
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) do-yosys-canonicalize do-yosys > $(LOGS)/1_synth.log 2>&1
	cp $(STAB_DIR)/orfs/results/ihp-sg13g2/$(DESIGN_NICKNAME)/base/1_2_yosys.v $@
	cp $(STAB_DIR)/orfs/reports/ihp-sg13g2/$(DESIGN_NICKNAME)/base/synth_stat.txt $(STAB_DIR)/1_synth_stat.txt
	$(call publish,$@)

# OWN STAGES
$(FLOORPLAN_DB): $(FLOORPLAN_STAMP) $(SYNTH_NETLIST).sha
	mkdir -p $(LOGS)
	$(RUN_STAGE) $(SCRIPTS)/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log
	$(call publish,$@)

$(PDN_DB): $(PDN_STAMP) $(FLOORPLAN_DB).sha
	$(RUN_STAGE) $(SCRIPTS)/pdn.tcl 2>&1 | tee $(LOGS)/2_3_pdn.log
	$(call publish,$@)

# Spare cells: the next stage's global placement, run here without them, shows where the registers gather, and
# the groups go on their pattern
$(SPARE_DB): $(SPARE_STAMP) $(PDN_DB).sha
	SPARE_PHASE=estimate $(RUN_STAGE) $(SCRIPTS)/spares.tcl 2>&1 | tee $(LOGS)/2_4_spares_estimate.log
	SPARE_PHASE=insert $(RUN_STAGE) $(SCRIPTS)/spares.tcl 2>&1 | tee $(LOGS)/2_4_spares.log
	$(call publish,$@)

$(GLOBAL_PLACE_DB): $(GLOBAL_PLACE_STAMP) $(SPARE_DB).sha
	$(RUN_STAGE) $(SCRIPTS)/global_place.tcl 2>&1 | tee $(LOGS)/3_1_place_gp.log
	$(call publish,$@)

$(DETAIL_PLACE_DB): $(DETAIL_PLACE_STAMP) $(GLOBAL_PLACE_DB).sha
	$(RUN_STAGE) $(SCRIPTS)/detail_place.tcl 2>&1 | tee $(LOGS)/3_3_place_dp.log
	$(call publish,$@)

$(CTS_DB): $(CTS_STAMP) $(DETAIL_PLACE_DB).sha
	$(RUN_STAGE) $(SCRIPTS)/cts.tcl 2>&1 | tee $(LOGS)/4_1_cts.log
	$(call publish,$@)

$(GLOBAL_ROUTE_DB): $(GLOBAL_ROUTE_STAMP) $(CTS_DB).sha
	$(RUN_STAGE) $(SCRIPTS)/global_route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log
	$(call publish,$@)

$(DETAIL_ROUTE_DB): $(DETAIL_ROUTE_STAMP) $(GLOBAL_ROUTE_DB).sha
	$(RUN_STAGE) $(SCRIPTS)/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_route.log
	$(call publish,$@)

# ECO on the routed database: the nets that the extracted wires show over their slew or capacitance limits, in
# ECO_PASSES passes, each taking what the previous one's new routes left over
$(ECO_DB): $(ECO_STAMP) $(DETAIL_ROUTE_DB).sha
	input=5_3_fill; \
	for pass in $$(seq $(ECO_PASSES)); do \
	  output=5_4_eco_$$pass; \
	  ECO_INPUT=$$input ECO_OUTPUT=$$output ECO_PHASE=extract $(RUN_STAGE) $(SCRIPTS)/eco.tcl 2>&1 \
	    | tee $(LOGS)/$${output}_extract.log; \
	  ECO_INPUT=$$input ECO_OUTPUT=$$output ECO_PHASE=repair $(RUN_STAGE) $(SCRIPTS)/eco.tcl 2>&1 | tee $(LOGS)/$$output.log; \
	  input=$$output; \
	done; \
	cp $(STAB_DIR)/$$input.odb $@
	$(call publish,$@)

# STRICT ANTENNAS
# The kit's antenna deck, read layer by layer (scripts/antenna_strict.py), on the layout after the last ECO pass,
# since every ECO pass routes nets again by OpenROAD's reading. Each pass adds diodes at the gates it reports and
# routes them; after ANTENNA_PASSES the deck runs once more. What it still reports is left in the log and in
# $(ANTENNA_WORK)/left.csv, the stage goes on, and 'make antenna_strict' on the final GDS fails on it.
# The router's repair of the new routes can move other nets too (run r24: u_lbuf.write_address[5] went from under
# its 300 fF limit to 349.5 fF at slow), so each repair pass is followed by one ECO pass on its database, and the
# deck reads the ECO pass's result.
ANTENNA_WORK := $(STAB_DIR)/antenna
klayout_stream = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_PLATFORM)/sg13g2.lyt \
  --output $(1)/klayout.lyt --reference-dir $(1) --map-files $(KIT_PLATFORM)/sg13g2.map \
  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) && \
  klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(2) \
  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)" -rd seal_file= \
  -rd out_file=$(3) -rd tech_file=$(1)/klayout.lyt -rd layer_map=$(KIT_PLATFORM)/sg13g2.map \
  -r $(FLOW_HOME)/util/def2stream.py

$(ANTENNA_DB): $(ANTENNA_STAMP) $(ECO_DB).sha
	rm -rf $(ANTENNA_WORK) && mkdir -p $(ANTENNA_WORK)
	input=5_4_eco; \
	for pass in $$(seq 0 $(ANTENNA_PASSES)); do \
	  ANTENNA_INPUT=$$input ANTENNA_PHASE=def ANTENNA_WORK=$(ANTENNA_WORK) $(RUN_STAGE) $(SCRIPTS)/antenna.tcl \
	    > $(LOGS)/5_5_antenna_$${pass}_def.log 2>&1 || { tail -20 $(LOGS)/5_5_antenna_$${pass}_def.log; exit 1; }; \
	  { $(call klayout_stream,$(ANTENNA_WORK),$(ANTENNA_WORK)/$$input.def,$(ANTENNA_WORK)/$$input.gds); } \
	    > $(LOGS)/5_5_antenna_$${pass}_gds.log 2>&1 || { tail -20 $(LOGS)/5_5_antenna_$${pass}_gds.log; exit 1; }; \
	  status=0; \
	  $(PYTHON_EXE) $(STAB_ROOT)/scripts/antenna_strict.py $(ANTENNA_WORK)/$$input.gds --top $(DESIGN_NAME) \
	    --work $(ANTENNA_WORK)/$$input --threads $(NUM_CORES) --items $(ANTENNA_WORK)/$$input.csv \
	    2>&1 | tee $(LOGS)/5_5_antenna_$${pass}_deck.log || status=$$?; \
	  rm -f $(ANTENNA_WORK)/$$input.gds $(ANTENNA_WORK)/$$input.def; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 1 ]; then exit 1; fi; \
	  if [ $$pass -eq $(ANTENNA_PASSES) ]; then \
	    cp $(ANTENNA_WORK)/$$input.csv $(ANTENNA_WORK)/left.csv; \
	    echo "ANTENNA: $$(( $$(wc -l < $(ANTENNA_WORK)/left.csv) - 1 )) items left after $(ANTENNA_PASSES) passes"; \
	    break; \
	  fi; \
	  output=5_5_antenna_$$((pass + 1)); \
	  ANTENNA_INPUT=$$input ANTENNA_OUTPUT=$$output ANTENNA_PHASE=repair ANTENNA_WORK=$(ANTENNA_WORK) \
	    ANTENNA_ITEMS=$(ANTENNA_WORK)/$$input.csv $(RUN_STAGE) $(SCRIPTS)/antenna.tcl 2>&1 | tee $(LOGS)/$$output.log; \
	  ECO_INPUT=$$output ECO_OUTPUT=$${output}_eco ECO_PHASE=extract $(RUN_STAGE) $(SCRIPTS)/eco.tcl 2>&1 \
	    | tee $(LOGS)/$${output}_eco_extract.log; \
	  ECO_INPUT=$$output ECO_OUTPUT=$${output}_eco ECO_PHASE=repair $(RUN_STAGE) $(SCRIPTS)/eco.tcl 2>&1 \
	    | tee $(LOGS)/$${output}_eco.log; \
	  input=$${output}_eco; \
	done; \
	cp $(STAB_DIR)/$$input.odb $@
	$(call publish,$@)

$(FINAL_DB): $(FINAL_STAMP) $(ANTENNA_DB).sha
	$(RUN_STAGE) $(SCRIPTS)/final.tcl 2>&1 | tee $(LOGS)/6_final.log
	$(call publish,$@)

# GDS
# KLayout reads the DEF with the LEFs named in the technology file relative to the DEF's folder, so the file is
# generated beside it. A LEF found elsewhere loses the signal vias with no more than a warning.
$(FINAL_GDS): $(GDS_STAMP) $(FINAL_DB).sha
	{ $(call klayout_stream,$(STAB_DIR),$(STAB_DIR)/6_final.def,$@); } 2>&1 | tee $(LOGS)/6_gds.log
	$(PYTHON_EXE) $(SCRIPTS)/gds_no_timestamps.py $@ 2>&1 | tee -a $(LOGS)/6_gds.log
	$(call publish,$@)

# HAND-OFF VIEWS
# GDS, abstract LEF, netlist, and for each corner a timing model and the extracted SPEF, each corner in a session of
# its own; each mode's constraints as the timer holds them. Written into $(STAB_DIR)/views.
VIEWS_DIR := $(STAB_DIR)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_INPUTS := $(FINAL_DB).sha $(SCRIPTS)/views.tcl $(SCRIPTS)/lef_antenna.py $(CONSTRAINTS) $(SDC_SOURCED)
RUN_VIEW = VIEWS_DIR=$(VIEWS_DIR) $(RUN_OPENROAD) $(SCRIPTS)/views.tcl
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc) $(VIEWS_DIR)/$(DESIGN_NAME).gds
views: $(VIEW_FILES)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEW_INPUTS)
	mkdir -p $(VIEWS_DIR) $(LOGS)
	VIEW_CORNER=$* $(RUN_VIEW) > $(LOGS)/views_$*.log 2>&1 || { tail -20 $(LOGS)/views_$*.log; exit 1; }
	! grep -E '^\[ERROR' $(LOGS)/views_$*.log
	if [ $* = slow ]; then \
	  VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) -python -exit $(SCRIPTS)/lef_antenna.py > $(LOGS)/views_lef.log 2>&1 \
	    || { tail -20 $(LOGS)/views_lef.log; exit 1; }; \
	  ! grep -E '^\[ERROR' $(LOGS)/views_lef.log; \
	fi

# A written SDC that lacks an exception of the level's constraints, or has one they do not set, is deleted, so that
# the next make writes it again
$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib $(STAB_ROOT)/scripts/check_view_sdc.py
	VIEW_CORNER=slow VIEW_MODE=$* VIEW_SDC=$(call mode_constraints,$*) $(RUN_VIEW) > $(LOGS)/views_$*_sdc.log 2>&1 \
	  || { tail -20 $(LOGS)/views_$*_sdc.log; exit 1; }
	! grep -E '^\[ERROR' $(LOGS)/views_$*_sdc.log
	$(PYTHON_EXE) $(STAB_ROOT)/scripts/check_view_sdc.py $@ --constraints $(call mode_constraints,$*) \
	  > $(LOGS)/views_$*_sdc_check.log || { cat $(LOGS)/views_$*_sdc_check.log; rm -f $@; exit 1; }
	tail -1 $(LOGS)/views_$*_sdc_check.log

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(FINAL_GDS).sha
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_GDS) $@

%.sha: %
	@$(call publish,$<)

# CHECKS
# Constraint warnings from the timer count as errors, as does anything left unconstrained or an unconnected supply
$(STAB_DIR)/checks.pass: $(CHECK_STAMP) $(DETAIL_PLACE_DB).sha
	rm -f $@
	for sdc in $(CONSTRAINTS); do \
	  SDC_FILE=$$sdc $(RUN_OPENROAD) $(SCRIPTS)/check.tcl 2>&1 | tee $(LOGS)/checks_$$(basename $$sdc .sdc).log; \
	  if grep -E '^\[(WARNING|ERROR) (STA|ODB|ORD|PSM|DPL)-' $(LOGS)/checks_$$(basename $$sdc .sdc).log; then exit 1; fi; \
	done
	$(PYTHON_EXE) $(STAB_ROOT)/scripts/check_floorplan.py --floorplan $(FLOORPLAN_DB) --placed $(DETAIL_PLACE_DB) \
	  --config $(STAB_CONFIG) --platform $(PLATFORM_CONFIG) --reference $(PIN_REFERENCE)
	$(PYTHON_EXE) $(STAB_ROOT)/scripts/check_spares.py $(DETAIL_PLACE_DB) --plan $(STAB_DIR)/2_4_spares.csv \
	  --config $(STAB_CONFIG)
	touch $@

$(STAB_DIR)/early.pass: $(DETAIL_PLACE_DB).sha $(STAB_ROOT)/$(SIGNOFF_CONFIG) $(CONSTRAINTS) $(SDC_SOURCED)
	rm -f $@
	cd $(STAB_ROOT) && $(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(DETAIL_PLACE_DB) --out $(STAB_DIR)/early \
	  2>&1 | tee $(LOGS)/early.log
	touch $@
