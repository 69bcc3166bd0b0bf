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
# Of the patched copy the stage reads only the constraints, so their patch and the frozen constraints stand in for
# them in the stamp.
ECO_DB := $(ECO_DIR)/6_final.odb
ECO_GDS := $(ECO_DIR)/6_final.gds
ECO_VIEWS := $(ECO_DIR)/views
ECO_STAGE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER DETAIL_ROUTE_ITERATIONS FILL_CELLS
ECO_STAGE_STAMP := $(call stamp,eco_metal,$(LOAD) $(ECO_ROOT)/eco/constraints.patch $(ECO_ROOT)/eco/metal_eco.tcl \
  $(CONSTRAINTS),\
  $(call settings,$(ECO_STAGE_SETTINGS)))

eco: $(ECO_DB)
eco_gds: $(ECO_GDS)

# The connect session routes the touched nets; each antenna session takes the nets whose routed wires break the
# antenna rule, with a jumper and no diode, until none is left or ECO_ANTENNA_PASSES have run; the final session
# writes the database, DEF, netlist and SPEF.
ECO_ANTENNA_PASSES := 3
RUN_ECO = STAB_DIR=$(ECO_DIR) ECO_BASE=$(FINAL_DB) ECO_SPARES=$(STAB_DIR)/2_4_spares.csv SDC_FILE=$(ECO_SDC) \
  $(RUN_OPENROAD) $(ECO_ROOT)/eco/metal_eco.tcl

$(ECO_DB): $(ECO_STAGE_STAMP) $(FINAL_DB).sha
	$(MAKE) eco_src
	mkdir -p $(ECO_DIR)/logs
	rm -f $(ECO_DIR)/6_*.odb
	ECO_PHASE=connect ECO_OUTPUT=6_1_route $(RUN_ECO) 2>&1 | tee $(ECO_DIR)/logs/6_1_route.log
	input=6_1_route; \
	for pass in $$(seq $(ECO_ANTENNA_PASSES)); do \
	  log=$(ECO_DIR)/logs/6_2_antenna_$$pass.log; \
	  ECO_PHASE=antenna ECO_INPUT=$$input ECO_OUTPUT=6_2_antenna_$$pass $(RUN_ECO) > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  grep '^ECO:' $$log; \
	  if grep -q '^ECO: no antenna item' $$log; then break; fi; \
	  input=6_2_antenna_$$pass; \
	done; \
	ECO_PHASE=final ECO_INPUT=$$input $(RUN_ECO) 2>&1 | tee $(ECO_DIR)/logs/6_final.log
	! grep -E '^\[ERROR' $(ECO_DIR)/logs/6_1_route.log $(ECO_DIR)/logs/6_final.log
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

# NETS ROUTED AGAIN
# Every net whose wires differ from release 1.2.1's, the planned ones apart, with the planned net nearest to each
eco_rerouted: $(ECO_DB).sha
	$(PYTHON_EXE) $(ECO_ROOT)/eco/rerouted.py $(STAB_DIR)/6_final.def $(ECO_DIR)/6_final.def \
	  --planned $(ECO_DIR)/eco_nets.txt --out $(ECO_DIR)/rerouted.csv

# OWN CHECKS ON THE ECO'S LAYOUT
# The base's checks on the ECO's database, GDS and views, each even when an earlier one failed, and the power report
# once the ECO's sign-off has run. The ECO has no
# placement, tree or global-route stage of its own, so the stage margins are not judged on it, and the correlation
# reads release 1.2.1's global-route estimate against the ECO's routed wires.
ECO_CHECKS := $(ECO_ROOT)/build/checks/eco

.PHONY: eco_rerouted eco_checks eco_spare_check eco_power_report

eco_spare_check:
	$(PYTHON_EXE) $(ECO_ROOT)/scripts/check_spares.py $(ECO_DB) --plan $(STAB_DIR)/2_4_spares.csv \
	  --config $(ECO_ROOT)/flow/config.mk --used $(ECO_DIR)/eco_plan.csv

eco_checks:
	set +e; failed=""; \
	$(MAKE) scan_shift_sim SCAN_SHIFT_INPUT=$(ECO_DB) CHECKS_BUILD=$(ECO_CHECKS) || failed="$$failed eco_scan_shift_sim"; \
	$(MAKE) eco_spare_check || failed="$$failed eco_spare_check"; \
	$(PYTHON_EXE) $(ECO_ROOT)/scripts/xprop_sim.py --design $(ECO_SRC)/design.json --sources $(ECO_SRC) \
	  --work $(ECO_CHECKS)/xprop || failed="$$failed eco_xprop_sim"; \
	$${PYTHON_EXE:-python3} $(ECO_ROOT)/scripts/check_topmetal2.py $(ECO_GDS) || failed="$$failed eco_tm2_check"; \
	$(MAKE) antenna_strict ANTENNA_STRICT_GDS=$(ECO_VIEWS)/$(DESIGN_NAME).gds CHECKS_BUILD=$(ECO_CHECKS) \
	  || failed="$$failed eco_antenna_strict"; \
	$(PYTHON_EXE) $(ECO_ROOT)/scripts/rc_correlation.py $(STAB_DIR)/5_1_grt.odb $(ECO_DB) --sdc $(ECO_SDC) \
	  --platform $(STAB_PLATFORM)/ihp-sg13g2 --out $(ECO_CHECKS)/rc --rc-out $(ECO_CHECKS)/rc/layer_rc.tcl \
	  --threads $(NUM_CORES) || failed="$$failed eco_rc_correlation"; \
	echo "stage_margins: not judged on the ECO, which has no placement, tree or global-route stage of its own"; \
	$(MAKE) clock_tree CLOCK_TREE_INPUT=$(ECO_DB) VIEWS_DIR=$(ECO_VIEWS) CHECKS_BUILD=$(ECO_CHECKS) \
	  || failed="$$failed eco_clock_tree"; \
	$(MAKE) model_check MODEL_CHECK_DB=$(ECO_DB) MODEL_CHECK_VIEWS=$(ECO_VIEWS) CHECKS_BUILD=$(ECO_CHECKS) \
	  || failed="$$failed eco_model_check"; \
	$(PYTHON) $(ECO_ROOT)/scripts/view_checksums.py $(ECO_VIEWS) --out $(ECO_CHECKS)/view_checksums.md \
	  || failed="$$failed eco_view_checksums"; \
	$(MAKE) eco_rerouted || failed="$$failed eco_rerouted"; \
	$(MAKE) eco_paths || failed="$$failed eco_paths"; \
	if [ -n "$$failed" ]; then echo "eco_checks: failed:$$failed"; exit 1; fi; \
	echo "eco_checks: every own check on the ECO's layout passed"

eco_power_report:
	$(MAKE) power_report POWER_REPORT_SIGNOFF=$(ECO_ROOT)/build/signoff/eco POWER_REPORT_NETLIST=$(ECO_DIR)/6_final.def \
	  CHECKS_BUILD=$(ECO_CHECKS)

# NEW PATHS
# The worst setup and hold path through each cell the ECO used, at slow and fast on the views' SPEF, each corner in
# a session of its own
.PHONY: eco_paths

eco_paths: $(ECO_VIEW_FILES)
	for corner in slow fast; do \
	  PATHS_CORNER=$$corner PATHS_OUT=$(ECO_DIR)/paths_$$corner.csv STAB_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS) \
	    SDC_FILE=$(ECO_SDC) $(RUN_OPENROAD) $(ECO_ROOT)/eco/paths.tcl > $(ECO_DIR)/logs/paths_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/paths_$$corner.log; exit 1; }; \
	done
	cat $(ECO_DIR)/paths_slow.csv $(ECO_DIR)/paths_fast.csv
