# Predistorter block: simulation, flow and sign-off entry points.

SHELL := /bin/bash
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(wildcard $(ROOT)/mk/*.mk)

.PHONY: test ci cases cases-check signoff-quick mutants signoff

# CASE SCRIPTS
cases:
	python3 model/cases.py --out tests/cases

cases-check:
	rm -rf build/cases-check && mkdir -p build/cases-check
	python3 model/cases.py --out build/cases-check
	diff -r -q tests/cases build/cases-check

# LANDING CHECKS
test:
	signoff run signoff/dpd.toml --only lock,design,bench,mutants

# The flow stops after global placement in CI, so the floorplan checks read that database.
ci: cases-check test phase phase-selftest xcheck xcheck-selftest
	$(MAKE) ci-flow
	$(MAKE) early
	$(MAKE) check-floorplan-selftest FLOORPLAN_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb

# FULL SIGN-OFF
signoff:
	signoff run signoff/dpd.toml
