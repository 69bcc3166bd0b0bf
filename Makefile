SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

NUM_CORES ?= 4
export NUM_CORES

include flow/flow.mk
include scripts/checks.mk

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/stab.toml

.PHONY: help cases bench mutants coverage ci tm2_check

help:
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make bench      signoff design and bench checks on the RTL"
	@echo "make place      flow through detailed placement"
	@echo "make scan_shift_sim xprop_sim   the project's scan and four-state checks"
	@echo "make ci         the checks that run on every landing"

# MODEL AND CASES
cases:
	$(PYTHON) model/make_cases.py tests/cases

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

# CI
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) flow_ci
	$(MAKE) scan_shift_sim xprop_sim

# TOPMETAL2
# The block draws no TopMetal2, and TM2.bR spacing is measured should a shape ever appear
tm2_check:
	$${PYTHON_EXE:-python3} scripts/check_topmetal2.py build/stab/6_final.gds
