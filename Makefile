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

ci: cases-check test ci-flow early check-floorplan-selftest phase phase-selftest xcheck xcheck-selftest

# FULL SIGN-OFF
signoff:
	signoff run signoff/dpd.toml
