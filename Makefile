# Predistorter block: simulation, flow and sign-off entry points.

SHELL := /bin/bash
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(wildcard $(ROOT)/mk/*.mk)

.PHONY: test ci ci-tests ci-layout cases cases-check model-test signoff-quick mutants signoff signoff-run signoff-release \
        signoff-checks handoff

# CASE SCRIPTS
cases:
	python3 model/cases.py --out tests/cases

cases-check:
	rm -rf build/cases-check && mkdir -p build/cases-check
	python3 model/cases.py --out build/cases-check
	diff -r -q tests/cases build/cases-check

model-test:
	python3 model/test_model.py

# LANDING CHECKS
TEST_JOBS ?=

test:
	signoff run signoff/dpd.toml $(TEST_JOBS) --only lock,design,bench,coverage,mutants

# The flow stops after global placement in CI, so the floorplan checks read
# that database. CI places in a folder of its own without the placer's
# timing-driven and routability-driven passes: with them, global_placement
# took 34 of the 35 minutes of that stage (run route_g); without them the
# stage took 2 min 54 s and the layout part below 22 min, synthesis
# included (trial on the RTL of commit 64931db). The checks below judge the
# floorplan, pins, macros, chains and constraints, not placed timing, which
# the full flow (make place, make signoff) reports with both passes on.
# For the same reason CI reads the slow corner alone, so that each step
# reads half the Liberty files, and gives the floorplan's setup repair a
# margin of -10 ns, so that it stops at once: it took 76 s to resize 501
# cells. The starting utilization is then taken before repair, as the
# floorplan check defines it (54.3%, against 54.4% after repair, on the RTL
# of commit 336f319). Synthesis reads neither setting, so CI places the
# flow's own netlist.
CI_FLOW = FLOW_NAME=ci FLOW_OVERRIDES='GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 CORNERS= FLOORPLAN_SETUP_MARGIN=-10000'

# With make -j2 (as .ci/run calls it) the layout part and the simulations
# run side by side. The layout part is the longer, so it starts first. The
# technology mapping in its synthesis runs on one core for about ten
# minutes, and it had 82% of a core while the sign-off command ran with
# its default core count, so the simulations run at a lower priority and
# give that command six cores. The checks on the placed database run side
# by side, and the early sign-off run is the longest of them.
ci: ci-layout ci-tests

ci-tests:
	nice -n 10 $(MAKE) -j1 cases-check model-test solver-proof test phase phase-selftest xcheck xcheck-selftest TEST_JOBS='-j 6'

ci-layout:
	$(MAKE) -j1 global-place $(CI_FLOW)
	$(MAKE) -j3 early ci-flow check-floorplan-selftest $(CI_FLOW) FLOORPLAN_ODB=$(ROOT)/build/ci/results/asap7/dpd/base/3_3_place_gp.odb

# FULL SIGN-OFF
# Rebuilds the layout from the sources and runs the ECO stage on the routed
# database (mk/eco.mk), then runs the sign-off command and the project's
# own checks on the ECO's database. Every check runs, whatever the others
# give, and the verdicts end the log.
SIGNOFF_CHECKS = signoff-run clock-report slvt-share check-floorplan phase scan-shift xcheck
SIGNOFF_LOGS   = $(FLOW_BUILD)/signoff-checks
SIGNOFF_ODB    = $(ECO_RESULTS)/6_final.odb

signoff:
	$(MAKE) finish
	$(MAKE) eco
	$(MAKE) signoff-checks

# The checks alone, on the ECO output of a flow folder
signoff-checks:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/verdicts.txt $(SIGNOFF_LOGS)/*.verdict
	@$(MAKE) --no-print-directory -j 3 $(addprefix signoff-check-,handoff $(SIGNOFF_CHECKS))
	@cat $(foreach check,handoff $(SIGNOFF_CHECKS),$(SIGNOFF_LOGS)/$(check).verdict) > $(SIGNOFF_LOGS)/verdicts.txt
	@tail -n 3 $(SIGNOFF_LOGS)/signoff-run.log
	@cat $(SIGNOFF_LOGS)/verdicts.txt
	@! grep -q FAIL $(SIGNOFF_LOGS)/verdicts.txt

# The views and the checks run side by side, the sign-off command on
# SIGNOFF_CORES threads and the rest on one or two each. A check that fails
# leaves FAIL in its verdict and the others go on.
signoff-check-%:
	@if $(MAKE) --no-print-directory $* FLOW_NAME=$(if $(filter handoff,$*),$(ECO_NAME),$(FLOW_NAME)) \
	    SIGNOFF_FLOW=$(ECO_NAME) FLOORPLAN_ODB=$(SIGNOFF_ODB) \
	    SCAN_ODB=$(SIGNOFF_ODB) SLVT_ODB=$(SIGNOFF_ODB) CLOCK_ODB=$(SIGNOFF_ODB) \
	    CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef > $(SIGNOFF_LOGS)/$*.log 2>&1; then \
	  echo "$* PASS" > $(SIGNOFF_LOGS)/$*.verdict; \
	else \
	  echo "$* FAIL (log $(SIGNOFF_LOGS)/$*.log)" > $(SIGNOFF_LOGS)/$*.verdict; \
	fi

SIGNOFF_CORES ?= 10

# The hand-off views of the ECO database, each read by its consumer tool,
# and the models compared with flat timing
handoff:
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory views-boundary

# Only SIGNOFF PASS passes here. OPEN, with every miss on the pending list,
# still leaves the design unsigned. The run writes its figures to
# runs/signoff.csv (--record). The release bars (--release, nothing may be
# open) compare the run's figures with the committed record, and the
# command refuses --release beside --record (run release_3). A release
# therefore either commits the record of its make signoff first and then
# runs make signoff-release on the same ECO database, or, where a committed
# record already stands, runs make signoff SIGNOFF_RUN_FLAGS=--release, so
# that its one sign-off call applies the release bars.
SIGNOFF_FLOW      ?= $(FLOW_NAME)
SIGNOFF_RUN_FLAGS ?= --record

signoff-run:
	signoff run signoff/dpd.toml -D flow=$(SIGNOFF_FLOW) -j $(SIGNOFF_CORES) $(SIGNOFF_RUN_FLAGS) | tee $(FLOW_BUILD)/signoff-run.txt
	@tail -n 1 $(FLOW_BUILD)/signoff-run.txt | grep -q "^SIGNOFF PASS"

signoff-release:
	@mkdir -p $(FLOW_BUILD)
	signoff run signoff/dpd.toml -D flow=$(ECO_NAME) -j $(SIGNOFF_CORES) --release --out build/$(ECO_NAME)-release \
	  | tee $(FLOW_BUILD)/signoff-release.txt
	@tail -n 1 $(FLOW_BUILD)/signoff-release.txt | grep -q "^SIGNOFF PASS"
