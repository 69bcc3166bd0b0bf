# RELEASE 1.3 METAL-ONLY ECO
# The frozen design of release 1.2.1 builds as before into build/stab. The ECO's RTL, model, testbench, cases and
# constraints are patches in eco/, applied to a copy in build/eco/src; its layout is a script on 1.2.1's final
# database and lands in build/eco/stab.
ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_BUILD := $(ECO_ROOT)/build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_DIR := $(ECO_BUILD)/stab
ECO_PATCHES := $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))
ECO_SDC := $(ECO_SRC)/flow/constraints/stab_func.sdc
ECO_CONSTRAINTS := $(ECO_SRC)/flow/constraints/stab_func.sdc $(ECO_SRC)/flow/constraints/stab_shift.sdc
ECO_CONFIG := signoff/stab_eco.toml

.PHONY: eco_src eco_bench eco_synth eco eco_gds eco_views

# PATCHED COPY
# Built in a scratch folder and synchronized by content, so that files whose content stays keep their dates. The
# cases are regenerated from the patched model, and the design description names the copy's files from the
# project's root, where sign-off runs.
eco_src:
	rm -rf $(ECO_BUILD)/src.new && mkdir -p $(ECO_BUILD)/src.new/tests
	cd $(ECO_ROOT) && cp -r design.json rtl tb model flow scripts $(ECO_BUILD)/src.new/
	cp -r $(ECO_ROOT)/tests/cases $(ECO_BUILD)/src.new/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_BUILD)/src.new < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	rm -f $(ECO_BUILD)/src.new/tests/cases/*.hex
	cd $(ECO_BUILD)/src.new && $(PYTHON_EXE) model/make_cases.py > $(ECO_BUILD)/cases.log
	$(PYTHON_EXE) $(ECO_ROOT)/eco/design_json.py $(ECO_BUILD)/src.new/design.json --prefix build/eco/src \
	  --out $(ECO_BUILD)/design.json.new
	mkdir -p $(ECO_SRC)
	rsync -rc --delete $(ECO_BUILD)/src.new/ $(ECO_SRC)/
	rsync -c $(ECO_BUILD)/design.json.new $(ECO_BUILD)/design.json
	rm -rf $(ECO_BUILD)/src.new $(ECO_BUILD)/design.json.new

# FUNCTION
eco_bench: eco_src
	cd $(ECO_ROOT) && signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

# RESYNTHESIS
# The patched RTL through the frozen synthesis settings, as the reference for equivalence
eco_synth: eco_src
	$(MAKE) -f $(ECO_SRC)/flow/flow.mk synth BUILD=$(ECO_BUILD)/synth

# ECO STAGE
# Reconnects spare cells on release 1.2.1's final database and routes the touched nets again (eco/metal_eco.tcl).
# The patched constraints come from the patches, so the patches stand in for them in the stamp.
ECO_DB := $(ECO_DIR)/6_final.odb
ECO_GDS := $(ECO_DIR)/6_final.gds
ECO_VIEWS := $(ECO_DIR)/views
ECO_STAGE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER DETAIL_ROUTE_ITERATIONS FILL_CELLS
ECO_STAGE_STAMP := $(call stamp,eco_metal,$(LOAD) $(ECO_PATCHES) $(ECO_ROOT)/eco/metal_eco.tcl $(CONSTRAINTS),\
  $(call settings,$(ECO_STAGE_SETTINGS)))

eco: $(ECO_DB)
eco_gds: $(ECO_GDS)

$(ECO_DB): $(ECO_STAGE_STAMP) $(FINAL_DB).sha
	$(MAKE) eco_src
	mkdir -p $(ECO_DIR)/logs
	STAB_DIR=$(ECO_DIR) ECO_BASE=$(FINAL_DB) ECO_SPARES=$(STAB_DIR)/2_4_spares.csv SDC_FILE=$(ECO_SDC) \
	  $(RUN_OPENROAD) $(ECO_ROOT)/eco/metal_eco.tcl 2>&1 | tee $(ECO_DIR)/logs/6_eco.log
	! grep -E '^\[ERROR' $(ECO_DIR)/logs/6_eco.log
	$(call publish,$@)

$(ECO_GDS): $(GDS_STAMP) $(ECO_DB).sha
	{ $(call klayout_stream,$(ECO_DIR),$(ECO_DIR)/6_final.def,$@); } 2>&1 | tee $(ECO_DIR)/logs/6_gds.log
	$(PYTHON_EXE) $(SCRIPTS)/gds_no_timestamps.py $@ 2>&1 | tee -a $(ECO_DIR)/logs/6_gds.log
	$(call publish,$@)

# ECO VIEWS
# The flow's view script on the ECO's database, with the patched constraints of the copy
RUN_ECO_VIEW = STAB_ROOT=$(ECO_SRC) STAB_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS) $(RUN_OPENROAD) $(SCRIPTS)/views.tcl
ECO_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/$(DESIGN_NAME)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(ECO_VIEWS)/$(DESIGN_NAME)_$(mode).sdc) $(ECO_VIEWS)/$(DESIGN_NAME).gds
eco_views: $(ECO_VIEW_FILES)

$(ECO_VIEWS)/$(DESIGN_NAME)_%.lib: $(ECO_DB).sha $(SCRIPTS)/views.tcl $(SCRIPTS)/lef_antenna.py
	mkdir -p $(ECO_VIEWS)
	VIEW_CORNER=$* $(RUN_ECO_VIEW) > $(ECO_DIR)/logs/views_$*.log 2>&1 || { tail -20 $(ECO_DIR)/logs/views_$*.log; exit 1; }
	! grep -E '^\[ERROR' $(ECO_DIR)/logs/views_$*.log
	if [ $* = slow ]; then \
	  STAB_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS) $(OPENROAD) -python -exit $(SCRIPTS)/lef_antenna.py \
	    > $(ECO_DIR)/logs/views_lef.log 2>&1 || { tail -20 $(ECO_DIR)/logs/views_lef.log; exit 1; }; \
	  ! grep -E '^\[ERROR' $(ECO_DIR)/logs/views_lef.log; \
	fi

$(ECO_VIEWS)/$(DESIGN_NAME)_%.sdc: $(ECO_VIEWS)/$(DESIGN_NAME)_slow.lib
	VIEW_CORNER=slow VIEW_MODE=$* $(RUN_ECO_VIEW) > $(ECO_DIR)/logs/views_$*_sdc.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/views_$*_sdc.log; exit 1; }
	! grep -E '^\[ERROR' $(ECO_DIR)/logs/views_$*_sdc.log

$(ECO_VIEWS)/$(DESIGN_NAME).gds: $(ECO_GDS).sha
	mkdir -p $(ECO_VIEWS)
	cp $(ECO_GDS) $@
