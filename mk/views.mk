# HAND-OFF VIEWS
# make views FLOW_NAME=NAME writes the views of build/NAME's final database
# to build/NAME/views. The SPEF of a corner is sign-off's (CORNER.spef in the
# folder VIEWS_PARASITICS) where that folder holds one, else the flow's
# 6_final.spef. make views-check reads every view with the tool that will
# consume it, and make views-boundary compares the port timing of each
# corner's and mode's model with the flat netlist's.

VIEWS_DIR        = $(FLOW_BUILD)/views
VIEWS_CORES     ?= 1
VIEWS_CORNERS    = SS TT FF
VIEWS_MODES      = func shift
VIEWS_FUNC_SDC  ?= $(FLOW_ROOT)/constraints/dpd_func.sdc
VIEWS_SHIFT_SDC ?= $(FLOW_ROOT)/constraints/dpd_shift.sdc
VIEWS_PARASITICS ?=
VIEWS_INPUTS     = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.spef \
                   $(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC) $(FLOW_ROOT)/constraints/pin_order.txt
VIEWS_RUN        = $(ORFS) NUM_CORES=$(VIEWS_CORES) run
# write_timing_model's own output, before the derates, for the self-test,
# and the input slews that the constraint sessions hand to the model sessions
VIEWS_NOMINAL    = $(FLOW_BUILD)/views-nominal

.PHONY: views views-check views-check-selftest views-boundary views-boundary-selftest

views:
	@for file in $(VIEWS_INPUTS); do \
	  test -s $$file || { echo "views: missing input $$file"; exit 1; }; \
	done
	@if [ -n "$(VIEWS_PARASITICS)" ] && [ ! -d "$(VIEWS_PARASITICS)" ]; then \
	  echo "views: no parasitics folder $(VIEWS_PARASITICS)"; exit 1; fi
	rm -rf $(VIEWS_DIR) $(VIEWS_NOMINAL) && mkdir -p $(VIEWS_DIR) $(VIEWS_NOMINAL)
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

	@# Stand-alone constraints and timing models of each corner and mode
	@# The corners run side by side, each as a chain of one-corner sessions.
	@pids=""; \
	for corner in $(VIEWS_CORNERS); do \
	  ( for mode in $(VIEWS_MODES); do \
	      sdc=$(VIEWS_FUNC_SDC); if [ $$mode = shift ]; then sdc=$(VIEWS_SHIFT_SDC); fi; \
	      echo "views: $$mode constraints at $$corner"; \
	      VIEWS_ODB=$(FLOW_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_DIR)/dpd_$$corner.spef VIEWS_CORNER=$$corner \
	        VIEWS_MODE=$$mode VIEWS_MODE_SDC=$$sdc VIEWS_SDC=$(VIEWS_DIR)/dpd_$${mode}_$$corner.sdc \
	        VIEWS_INPUT_SLEWS=$(VIEWS_NOMINAL)/input_slew_$${mode}_$$corner.tsv \
	        $(VIEWS_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/views_sdc.tcl \
	        RUN_LOG_NAME_STEM=7_2_views_sdc_$${mode}_$$corner > /dev/null || exit 1; \
	      echo "views: $$mode timing model at $$corner"; \
	      VIEWS_ODB=$(FLOW_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_DIR)/dpd_$$corner.spef VIEWS_CORNER=$$corner \
	        VIEWS_SDC=$(VIEWS_DIR)/dpd_$${mode}_$$corner.sdc VIEWS_LIB=$(VIEWS_DIR)/dpd_$${mode}_$$corner.lib \
	        VIEWS_INPUT_SLEWS=$(VIEWS_NOMINAL)/input_slew_$${mode}_$$corner.tsv \
	        VIEWS_NOMINAL_LIB=$(VIEWS_NOMINAL)/dpd_$${mode}_$$corner.lib \
	        $(VIEWS_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/views_timing.tcl \
	        RUN_LOG_NAME_STEM=7_3_views_timing_$${mode}_$$corner > /dev/null || exit 1; \
	    done \
	  ) & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then echo "views: a constraint or model session failed (logs $(FLOW_LOGS)/7_*)"; exit 1; fi
	@grep -h "^views_timing: .* at " $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(FLOW_LOGS)/7_3_views_timing_$(mode)_$(corner).log))
	@ls -l $(VIEWS_DIR)

# READING
# KLayout opens the abstract and the GDS. OpenSTA reads each corner's model,
# and the netlist with the corner's parasitics under each mode's constraints
# of that corner, in a session a corner and mode. A line of either tool that
# reports an error fails the step.
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)
VIEWS_CHECK_LOG  = $(FLOW_BUILD)/views-check
VIEWS_PYTHON    ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
views_libraries  = $$($(ORFS) print-$(1)_NLDM_LIB_FILES | sed 's/^[^:]*: //') $$($(ORFS) print-ADDITIONAL_LIBS | sed 's/^[^:]*: //')

views-check:
	@mkdir -p $(VIEWS_CHECK_LOG)
	@VIEWS_DIR=$(VIEWS_CHECK_DIR) $(VIEWS_PYTHON) $(FLOW_ROOT)/scripts/views_read.py > $(VIEWS_CHECK_LOG)/klayout.log 2>&1; \
	  status=$$?; cat $(VIEWS_CHECK_LOG)/klayout.log; \
	  if [ $$status -ne 0 ]; then echo "views-check: KLayout reported an error"; exit 1; fi
	@for corner in $(VIEWS_CORNERS); do \
	  case $$corner in SS) libraries="$(call views_libraries,WC)";; TT) libraries="$(call views_libraries,TC)";; \
	    FF) libraries="$(call views_libraries,BC)";; esac; \
	  for mode in $(VIEWS_MODES); do \
	    log=$(VIEWS_CHECK_LOG)/sta_$${mode}_$$corner.log; \
	    VIEWS_DIR=$(VIEWS_CHECK_DIR) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_CELL_LIBS="$$libraries" \
	      VIEWS_PORT_SLACK=$(VIEWS_CHECK_LOG)/port_slack_$${mode}_$$corner.tsv \
	      sta -no_init -no_splash -exit $(FLOW_ROOT)/scripts/views_read.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -E "^views_read:" $$log; \
	    if [ $$status -ne 0 ] || grep -E "^Error|not found" $$log; then \
	      echo "views-check: OpenSTA reported an error in $$mode mode at $$corner (log $$log)"; exit 1; fi; \
	  done; \
	done
	@echo "views-check: every view was read without an error"

# Each model alone in a wrapper, under the port constraints of its corner
# and mode, must give each interface the flat netlist's worst slack (from
# views-check) within 5 ps. Every corner and mode is compared before the
# step fails.
VIEWS_BOUNDARY_MODELS ?= $(VIEWS_CHECK_DIR)
VIEWS_BOUNDARY_LOG    ?= $(VIEWS_CHECK_LOG)

define views_boundary_run
	@mkdir -p $(VIEWS_BOUNDARY_LOG)
	@failed=""; \
	for corner in $(VIEWS_CORNERS); do \
	  case $$corner in SS) libraries="$(call views_libraries,WC)";; TT) libraries="$(call views_libraries,TC)";; \
	    FF) libraries="$(call views_libraries,BC)";; esac; \
	  for mode in $(VIEWS_MODES); do \
	    log=$(VIEWS_BOUNDARY_LOG)/sta_boundary_$${mode}_$$corner.log; \
	    VIEWS_DIR=$(VIEWS_CHECK_DIR) VIEWS_MODEL_DIR=$(VIEWS_BOUNDARY_MODELS) VIEWS_CORNER=$$corner VIEWS_MODE=$$mode \
	      VIEWS_CELL_LIBS="$$libraries" VIEWS_PORT_SLACK=$(VIEWS_CHECK_LOG)/port_slack_$${mode}_$$corner.tsv \
	      VIEWS_BOUNDARY_DIR=$(VIEWS_BOUNDARY_LOG) \
	      sta -no_init -no_splash -exit $(FLOW_ROOT)/scripts/views_boundary.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -E "^views_boundary:" $$log; \
	    if [ $$status -ne 0 ] || grep -E "^Error|not found" $$log; then failed="$$failed $$mode/$$corner"; fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "views-boundary: the model does not time the ports as the flat netlist does in$$failed (logs $(VIEWS_BOUNDARY_LOG)/sta_boundary_*.log)"; exit 1; fi
endef

views-boundary: views-check
	$(views_boundary_run)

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

# The models as write_timing_model writes them, without the derates, must
# fail the comparison against the flat timing that views-check left.
views-boundary-selftest:
	@for file in $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),dpd_$(mode)_$(corner).lib)); do \
	  test -s $(VIEWS_NOMINAL)/$$file || { echo "views-boundary-selftest: no model $(VIEWS_NOMINAL)/$$file"; exit 1; }; \
	done
	@for file in $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),port_slack_$(mode)_$(corner).tsv)); do \
	  test -s $(VIEWS_CHECK_LOG)/$$file || { echo "views-boundary-selftest: no $(VIEWS_CHECK_LOG)/$$file, run views-check first"; exit 1; }; \
	done
	@# write_timing_model gives one library, which serves both sides here.
	@for file in $(VIEWS_NOMINAL)/dpd_*.lib; do \
	  case $$file in *_early.lib) continue;; esac; \
	  sed 's/^library (\(.*\)) {/library (\1_early) {/' $$file > $${file%.lib}_early.lib; \
	done
	@if $(MAKE) --no-print-directory views-boundary-compare VIEWS_BOUNDARY_MODELS=$(VIEWS_NOMINAL) \
	    VIEWS_BOUNDARY_LOG=$(VIEWS_NOMINAL)-check > $(VIEWS_NOMINAL).log 2>&1; then \
	  echo "views-boundary passed the models without derates"; exit 1; fi
	@grep -E "MISS" $(VIEWS_NOMINAL).log
	@grep -q "MISS transmit" $(VIEWS_NOMINAL).log || { echo "views-boundary failed, but not on the transmit inputs"; exit 1; }
	@echo "views-boundary failed the models without derates, as it must"

.PHONY: views-boundary-compare
views-boundary-compare:
	$(views_boundary_run)
