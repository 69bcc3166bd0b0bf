CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PYTHON_EXE ?= python3
NUM_CORES ?= 4
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks

# SCAN SHIFT
# The placed database by default; give the routed one as SCAN_SHIFT_INPUT once it exists
SCAN_SHIFT_INPUT ?= $(CHECKS_ROOT)/build/stab/3_3_place_dp.odb

.PHONY: scan_shift_sim xprop_sim

scan_shift_sim:
	$(PYTHON_EXE) $(CHECKS_ROOT)/scripts/scan_shift_sim.py $(SCAN_SHIFT_INPUT) --jobs $(NUM_CORES) \
	  --work $(CHECKS_BUILD)/scan_shift

# FOUR-STATE RESET CHECK
xprop_sim:
	$(PYTHON_EXE) $(CHECKS_ROOT)/scripts/xprop_sim.py --work $(CHECKS_BUILD)/xprop
