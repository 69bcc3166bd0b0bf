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
	cd $(ECO_ROOT) && cp -r design.json rtl tb model flow $(ECO_BUILD)/src.new/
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
