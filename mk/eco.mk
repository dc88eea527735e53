# ECO ON THE ROUTED DATABASE
# make eco FLOW_NAME=NAME reads build/NAME's final database and writes the
# repaired one as the flow folder build/NAME-eco (ECO_NAME), with the three
# files that sign-off's [files] table reads from a flow folder. Sign-off
# then judges it with -D flow=NAME-eco.

ECO_NAME         ?= $(FLOW_NAME)-eco
ECO_CORES        ?= 4
ECO_SETUP_MARGIN ?= 3
ECO_HOLD_MARGIN  ?= 3
ECO_HOLD_BUFFER  ?= BUFx2_ASAP7_75t_R
ECO_PATCH_MARGIN ?= 5
ECO_PATCH_CORES  ?= 2

.PHONY: eco eco-stage

# The source database's parasitics come from sign-off's own parasitics
# check (its SPEF a corner), and so do the setup slacks at SS that the hold
# step reads from the timing tables that check writes on the way. Only
# those files are used, not its verdict.
eco:
	cd $(FLOW_ROOT) && signoff run signoff/dpd.toml --only parasitics -D flow=$(FLOW_NAME) \
	  --out build/$(ECO_NAME)-source -j $(ECO_CORES) || true
	@for file in parasitics/SS.spef parasitics/FF.spef timing/func/SS/sta.tsv; do \
	  test -s $(FLOW_ROOT)/build/$(ECO_NAME)-source/$$file || { echo "eco: sign-off wrote no $$file"; exit 1; }; \
	done
	$(MAKE) --no-print-directory eco-stage FLOW_NAME=$(ECO_NAME) FLOW_CORES=$(ECO_CORES) \
	  ECO_SOURCE=$(FLOW_RESULTS) ECO_SIGNOFF_DIR=$(FLOW_ROOT)/build/$(ECO_NAME)-source

eco-stage:
	@mkdir -p $(FLOW_RESULTS)
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_SOURCE)/6_final.sdc $(FLOW_RESULTS)/
	cp $(ECO_SOURCE)/6_final.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	@rm -f $(FLOW_REPORTS)/6_0_eco_changes.txt
	ECO_SOURCE_ODB=$(ECO_SOURCE)/6_final.odb ECO_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  $(ORFS) CORNERS=slow run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_setup.tcl RUN_LOG_NAME_STEM=6_0_eco_setup
	ECO_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) \
	  $(ORFS) CORNERS=fast run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold
	ECO_PATCH_MARGIN=$(ECO_PATCH_MARGIN) $(ORFS) NUM_CORES=$(ECO_PATCH_CORES) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_patch.py RUN_LOG_NAME_STEM=6_0_eco_patch
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route
	@grep -hE "^eco(_patch)?: |DRT-0199|ANT-000" $(addprefix $(FLOW_LOGS)/6_0_eco_,setup.log hold.log patch.log route.log)
	$(ORFS) do-6_report do-gds
