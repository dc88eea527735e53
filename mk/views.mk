# HAND-OFF VIEWS
# make views FLOW_NAME=NAME writes the views of build/NAME's final database
# to build/NAME/views. The SPEF of a corner is sign-off's (CORNER.spef in the
# folder VIEWS_PARASITICS) where that folder holds one, else the flow's
# 6_final.spef. make views-check reads every view with the tool that will
# consume it, and make views-boundary compares the SS model's port timing
# with the flat netlist's.

VIEWS_DIR        = $(FLOW_BUILD)/views
VIEWS_CORES     ?= 2
VIEWS_CORNERS    = SS TT FF
VIEWS_MODES      = func shift
VIEWS_FUNC_SDC  ?= $(FLOW_ROOT)/constraints/dpd_func.sdc
VIEWS_SHIFT_SDC ?= $(FLOW_ROOT)/constraints/dpd_shift.sdc
VIEWS_PARASITICS ?=
VIEWS_INPUTS     = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.spef \
                   $(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC) $(FLOW_ROOT)/constraints/pin_order.txt
VIEWS_RUN        = $(ORFS) NUM_CORES=$(VIEWS_CORES) run

.PHONY: views views-check views-check-selftest views-boundary

views:
	@for file in $(VIEWS_INPUTS); do \
	  test -s $$file || { echo "views: missing input $$file"; exit 1; }; \
	done
	@if [ -n "$(VIEWS_PARASITICS)" ] && [ ! -d "$(VIEWS_PARASITICS)" ]; then \
	  echo "views: no parasitics folder $(VIEWS_PARASITICS)"; exit 1; fi
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/dpd.gds
	cp $(FLOW_ROOT)/constraints/pin_order.txt $(VIEWS_DIR)/pin_order.txt

	@# Parasitics
	@for corner in $(VIEWS_CORNERS); do \
	  spef=$(VIEWS_PARASITICS)/$$corner.spef; \
	  if [ -z "$(VIEWS_PARASITICS)" ] || [ ! -s $$spef ]; then spef=$(FLOW_RESULTS)/6_final.spef; fi; \
	  echo "views: $$corner parasitics from $$spef"; \
	  cp $$spef $(VIEWS_DIR)/dpd_$$corner.spef || exit 1; \
	done

	@# Abstract and netlist
	VIEWS_ODB=$(FLOW_RESULTS)/6_final.odb VIEWS_LEF=$(VIEWS_DIR)/dpd.lef VIEWS_NETLIST=$(VIEWS_DIR)/dpd.v \
	  $(VIEWS_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/views_layout.tcl RUN_LOG_NAME_STEM=7_1_views_layout > /dev/null

	@# Stand-alone constraints, measured at SS
	VIEWS_ODB=$(FLOW_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_DIR)/dpd_SS.spef VIEWS_MODE=func \
	  VIEWS_MODE_SDC=$(VIEWS_FUNC_SDC) VIEWS_SDC=$(VIEWS_DIR)/dpd_func.sdc \
	  $(VIEWS_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/views_sdc.tcl RUN_LOG_NAME_STEM=7_2_views_sdc_func > /dev/null
	VIEWS_ODB=$(FLOW_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_DIR)/dpd_SS.spef VIEWS_MODE=shift \
	  VIEWS_MODE_SDC=$(VIEWS_SHIFT_SDC) VIEWS_SDC=$(VIEWS_DIR)/dpd_shift.sdc \
	  $(VIEWS_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/views_sdc.tcl RUN_LOG_NAME_STEM=7_2_views_sdc_shift > /dev/null

	@# Timing models, one session a corner
	@for corner in $(VIEWS_CORNERS); do \
	  echo "views: timing model at $$corner"; \
	  VIEWS_ODB=$(FLOW_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_DIR)/dpd_$$corner.spef VIEWS_CORNER=$$corner \
	    VIEWS_SDC=$(VIEWS_DIR)/dpd_func.sdc VIEWS_LIB=$(VIEWS_DIR)/dpd_$$corner.lib \
	    $(VIEWS_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/views_timing.tcl RUN_LOG_NAME_STEM=7_3_views_timing_$$corner > /dev/null || exit 1; \
	done
	@ls -l $(VIEWS_DIR)

# READING
# KLayout opens the abstract and the GDS. OpenSTA reads the models, and the
# netlist with the SS parasitics under each mode's constraints, in a session
# a mode. A line of either tool that reports an error fails the step.
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)
VIEWS_CHECK_LOG  = $(FLOW_BUILD)/views-check
VIEWS_PYTHON    ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

views-check:
	@mkdir -p $(VIEWS_CHECK_LOG)
	@VIEWS_DIR=$(VIEWS_CHECK_DIR) $(VIEWS_PYTHON) $(FLOW_ROOT)/scripts/views_read.py > $(VIEWS_CHECK_LOG)/klayout.log 2>&1; \
	  status=$$?; cat $(VIEWS_CHECK_LOG)/klayout.log; \
	  if [ $$status -ne 0 ]; then echo "views-check: KLayout reported an error"; exit 1; fi
	@libraries="$$($(ORFS) print-WC_NLDM_LIB_FILES | sed 's/^[^:]*: //') $$($(ORFS) print-ADDITIONAL_LIBS | sed 's/^[^:]*: //')"; \
	for mode in $(VIEWS_MODES); do \
	  VIEWS_DIR=$(VIEWS_CHECK_DIR) VIEWS_MODE=$$mode VIEWS_CELL_LIBS="$$libraries" \
	    VIEWS_PORT_SLACK=$(VIEWS_CHECK_LOG)/port_slack_$$mode.tsv \
	    sta -no_init -no_splash -exit $(FLOW_ROOT)/scripts/views_read.tcl > $(VIEWS_CHECK_LOG)/sta_$$mode.log 2>&1; \
	  status=$$?; \
	  grep -E "^views_read:" $(VIEWS_CHECK_LOG)/sta_$$mode.log; \
	  if [ $$status -ne 0 ] || grep -E "^Error|not found" $(VIEWS_CHECK_LOG)/sta_$$mode.log; then \
	    echo "views-check: OpenSTA reported an error in $$mode mode (log $(VIEWS_CHECK_LOG)/sta_$$mode.log)"; exit 1; fi; \
	done
	@echo "views-check: every view was read without an error"

# The SS model alone in a wrapper, under the functional port constraints
# and derates, must give each interface the flat netlist's worst slack
# (from views-check) within 5 ps.
views-boundary: views-check
	@libraries="$$($(ORFS) print-WC_NLDM_LIB_FILES | sed 's/^[^:]*: //') $$($(ORFS) print-ADDITIONAL_LIBS | sed 's/^[^:]*: //')"; \
	VIEWS_DIR=$(VIEWS_CHECK_DIR) VIEWS_CELL_LIBS="$$libraries" VIEWS_PORT_SLACK=$(VIEWS_CHECK_LOG)/port_slack_func.tsv \
	  VIEWS_BOUNDARY_DIR=$(VIEWS_CHECK_LOG) \
	  sta -no_init -no_splash -exit $(FLOW_ROOT)/scripts/views_boundary.tcl > $(VIEWS_CHECK_LOG)/sta_boundary.log 2>&1; \
	status=$$?; \
	grep -E "^views_boundary:" $(VIEWS_CHECK_LOG)/sta_boundary.log; \
	if [ $$status -ne 0 ] || grep -E "^Error|not found" $(VIEWS_CHECK_LOG)/sta_boundary.log; then \
	  echo "views-boundary: the SS model does not time the ports as the flat netlist does (log $(VIEWS_CHECK_LOG)/sta_boundary.log)"; exit 1; fi

# A copy of the views with the abstract cut short must fail, and for that
# reason. The other views of the copy are links to the originals.
VIEWS_TRUNCATED = $(FLOW_BUILD)/views-truncated

views-check-selftest:
	rm -rf $(VIEWS_TRUNCATED) && mkdir -p $(VIEWS_TRUNCATED)
	for view in $(VIEWS_DIR)/*; do ln -s $$view $(VIEWS_TRUNCATED)/; done
	rm $(VIEWS_TRUNCATED)/dpd.lef && head -c 30000 $(VIEWS_DIR)/dpd.lef > $(VIEWS_TRUNCATED)/dpd.lef
	@if $(MAKE) --no-print-directory views-check VIEWS_CHECK_DIR=$(VIEWS_TRUNCATED) \
	    VIEWS_CHECK_LOG=$(VIEWS_TRUNCATED)-check > $(VIEWS_TRUNCATED).log 2>&1; then \
	  echo "views-check passed a truncated abstract"; exit 1; fi
	@grep -E "Error|error" $(VIEWS_TRUNCATED).log
	@grep -q "Unexpected end of file" $(VIEWS_TRUNCATED).log || { echo "views-check failed, but not on the truncated abstract"; exit 1; }
	@echo "views-check failed the truncated abstract, as it must"
