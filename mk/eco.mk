# ECO ON THE ROUTED DATABASE
# make eco FLOW_NAME=NAME repairs build/NAME's final database into the flow
# folder build/NAME-eco (ECO_NAME), which holds everything that sign-off and
# the hand-off read from a flow folder. Sign-off judges it with
# -D flow=NAME-eco.

ECO_NAME         ?= $(FLOW_NAME)-eco
ECO_CORES        ?= 4
ECO_SETUP_MARGIN ?= 3
ECO_HOLD_MARGIN  ?= 3
ECO_HOLD_CLOCK_MARGIN ?= 10
ECO_SETUP_KEEP   ?= 0
ECO_HOLD_BUFFER  ?= BUFx2_ASAP7_75t_R
ECO_CLOCK_TARGET     ?= 34
ECO_CLOCK_BUFFER     ?= BUFx3_ASAP7_75t_SL
ECO_CLOCK_ROUNDS     ?= 3
ECO_CLOCK_SETUP_ROOM ?= 40
ECO_SLEW_LIMIT   ?= 320
ECO_SLEW_MARGIN  ?= 5
ECO_ROUTE_ITER   ?= 20
ECO_ROUTE_ROUNDS ?= 5
ECO_CLOCK_SLEW_LIMIT ?= 57

ECO_BUILD   = $(FLOW_ROOT)/build/$(ECO_NAME)
ECO_RESULTS = $(ECO_BUILD)/results/asap7/dpd/base
ECO_SIGNOFF = $(FLOW_ROOT)/build/$(ECO_NAME)-source
ECO_INPUTS  = $(addprefix $(FLOW_ROOT)/,mk/eco.mk flow/eco_common.tcl flow/eco_clock.tcl flow/eco_setup.tcl flow/eco_hold.tcl \
              flow/eco_shift.tcl flow/eco_route.tcl flow/eco_leaf.tcl flow/eco_rules.py flow/eco_patch.py flow/eco_spef.py constraints/dpd_func.sdc \
              constraints/dpd_shift.sdc signoff/dpd.toml)
ECO_SETTINGS = $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_HOLD_CLOCK_MARGIN) $(ECO_SETUP_KEEP) $(ECO_HOLD_BUFFER) $(ECO_SLEW_LIMIT) $(ECO_SLEW_MARGIN) \
               $(ECO_ROUTE_ITER) $(ECO_ROUTE_ROUNDS) $(ECO_CLOCK_TARGET) $(ECO_CLOCK_BUFFER) $(ECO_CLOCK_ROUNDS) \
               $(ECO_CLOCK_SETUP_ROOM) $(ECO_CLOCK_SLEW_LIMIT) $(FLOW_DONT_USE)

# Each session runs under /usr/bin/time -v, whose report goes beside the log.
eco_timed = /usr/bin/time -v -o $(FLOW_LOGS)/$(1).time

.PHONY: eco eco-run eco-stage eco-rules eco-rounds eco-leaf-parasitics

# Chained to the stamp of the finish stage, as the flow's own stages are,
# and stamped in the source folder.
eco:
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( { cat $(FLOW_STAMPS)/finish 2>/dev/null; cd $(FLOW_ROOT) && sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(ECO_INPUTS)); echo '$(ECO_SETTINGS)'; } | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(FLOW_STAMPS)/eco 2>/dev/null)" ]; then \
	  echo "eco: inputs unchanged"; \
	else \
	  rm -f $(FLOW_STAMPS)/eco && \
	  $(MAKE) --no-print-directory eco-run && \
	  echo $$hash > $(FLOW_STAMPS)/eco; \
	fi

# The source database's parasitics come from sign-off's own parasitics
# check (its SPEF a corner), and so do the setup slacks at SS that the hold
# session reads from the timing tables that check writes on the way. Only
# those files are used, not its verdict.
eco-run:
	cd $(FLOW_ROOT) && signoff run signoff/dpd.toml --only parasitics -D flow=$(FLOW_NAME) \
	  --out build/$(ECO_NAME)-source -j $(ECO_CORES) || true
	@for file in parasitics/SS.spef parasitics/FF.spef timing/func/SS/sta.tsv; do \
	  test -s $(ECO_SIGNOFF)/$$file || { echo "eco: sign-off wrote no $$file"; exit 1; }; \
	done
	rm -rf $(ECO_BUILD)
	$(MAKE) --no-print-directory eco-stage FLOW_NAME=$(ECO_NAME) FLOW_CORES=$(ECO_CORES) \
	  ECO_SOURCE=$(FLOW_RESULTS) ECO_SIGNOFF_DIR=$(ECO_SIGNOFF)

# SIGN-OFF'S ROUTING CHECK BETWEEN ROUNDS
# The router holds the nets it does not route again as fixed wiring and
# does not check corner spacing against it (eco_p3: 1 miss, eco_p4: 6).
# A round that the router leaves clean is judged by sign-off's routing
# check, on its filled database in a folder of its own; the nets of each
# miss it names, both sides, are routed again in the next round.
# flow/eco_rules.py reads its report: exit status 3 means misses that a
# round can address, anything but 0 or 3 stops the stage.
ECO_RULES_FLOW = $(FLOW_NAME)-rules
eco-rules:
	rm -rf $(FLOW_ROOT)/build/$(ECO_RULES_FLOW) && mkdir -p $(FLOW_ROOT)/build/$(ECO_RULES_FLOW)/results/asap7/dpd/base
	ln -s $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_ROOT)/build/$(ECO_RULES_FLOW)/results/asap7/dpd/base/6_final.odb
	ln -s $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_ROOT)/build/$(ECO_RULES_FLOW)/results/asap7/dpd/base/1_2_yosys.v
	cd $(FLOW_ROOT) && signoff run signoff/dpd.toml --only routing -D flow=$(ECO_RULES_FLOW) \
	  --out build/$(ECO_RULES_FLOW)-$(ECO_RULES_ROUND) -j $(FLOW_CORES) > $(FLOW_LOGS)/6_0_eco_rules_$(ECO_RULES_ROUND).log 2>&1 || true
	tail -n 2 $(FLOW_LOGS)/6_0_eco_rules_$(ECO_RULES_ROUND).log
	cp $(FLOW_ROOT)/build/$(ECO_RULES_FLOW)-$(ECO_RULES_ROUND)/routing/violations.txt \
	  $(FLOW_REPORTS)/6_0_eco_rules_$(ECO_RULES_ROUND)_violations.txt 2>/dev/null || true

# SIGN-OFF'S PARASITICS OF THE ROUTED DATABASE
# The clock slew session reads sign-off's own extraction of the last route
# round's filled database, written by its parasitics check in a folder of
# its own. Only that file is used, not the check's verdict.
ECO_LEAF_FLOW = $(FLOW_NAME)-leaf
eco-leaf-parasitics:
	rm -rf $(FLOW_ROOT)/build/$(ECO_LEAF_FLOW) && mkdir -p $(FLOW_ROOT)/build/$(ECO_LEAF_FLOW)/results/asap7/dpd/base
	ln -s $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_ROOT)/build/$(ECO_LEAF_FLOW)/results/asap7/dpd/base/6_final.odb
	ln -s $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_ROOT)/build/$(ECO_LEAF_FLOW)/results/asap7/dpd/base/1_2_yosys.v
	cd $(FLOW_ROOT) && signoff run signoff/dpd.toml --only parasitics -D flow=$(ECO_LEAF_FLOW) \
	  --out build/$(ECO_LEAF_FLOW)-source -j $(FLOW_CORES) > $(FLOW_LOGS)/6_0_eco_leaf_parasitics.log 2>&1 || true
	@test -s $(FLOW_ROOT)/build/$(ECO_LEAF_FLOW)-source/parasitics/TT.spef || \
	  { echo "eco: sign-off wrote no parasitics/TT.spef of the routed database"; tail -n 5 $(FLOW_LOGS)/6_0_eco_leaf_parasitics.log; exit 1; }

# Sessions: crossing latencies at SS, slow nets and setup at SS, hold at FF, shift-mode hold at
# SS and then FF, the route of the changed nets in rounds, then clock pin
# slew at TT on the routed database, whose split leaves get route rounds of
# their own, then the stock final report (6_final.odb, .def, .v, .spef) and
# GDS.
eco-stage:
	@mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_SOURCE)/6_final.sdc $(FLOW_RESULTS)/
	cp $(ECO_SOURCE)/6_final.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	ECO_INPUT_ODB=$(ECO_SOURCE)/6_final.odb ECO_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) ECO_CLOCK_TARGET=$(ECO_CLOCK_TARGET) \
	  ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER) ECO_CLOCK_ROUNDS=$(ECO_CLOCK_ROUNDS) ECO_CLOCK_SETUP_ROOM=$(ECO_CLOCK_SETUP_ROOM) \
	  $(call eco_timed,6_0_eco_clock) \
	  $(ORFS) CORNERS=slow run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=6_0_eco_clock
	ECO_INPUT_ODB=$(FLOW_RESULTS)/6_0_eco_clock.odb ECO_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) $(call eco_timed,6_0_eco_setup) \
	  $(ORFS) CORNERS=slow run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_setup.tcl RUN_LOG_NAME_STEM=6_0_eco_setup
	ECO_INPUT_ODB=$(FLOW_RESULTS)/6_0_eco_setup.odb ECO_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_CLOCK_MARGIN=$(ECO_HOLD_CLOCK_MARGIN) ECO_SETUP_KEEP=$(ECO_SETUP_KEEP) ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) \
	  $(call eco_timed,6_0_eco_hold) \
	  $(ORFS) CORNERS=fast run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold
	ECO_INPUT_ODB=$(FLOW_RESULTS)/6_0_eco_hold.odb ECO_SHIFT_CORNER=SS ECO_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_CLOCK_MARGIN=$(ECO_HOLD_CLOCK_MARGIN) ECO_SETUP_KEEP=$(ECO_SETUP_KEEP) ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) \
	  $(call eco_timed,6_0_eco_shift_SS) \
	  $(ORFS) CORNERS=slow run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=6_0_eco_shift_SS
	ECO_INPUT_ODB=$(FLOW_RESULTS)/6_0_eco_shift_SS.odb ECO_SHIFT_CORNER=FF ECO_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_CLOCK_MARGIN=$(ECO_HOLD_CLOCK_MARGIN) ECO_SETUP_KEEP=$(ECO_SETUP_KEEP) ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) \
	  $(call eco_timed,6_0_eco_shift_FF) \
	  $(ORFS) CORNERS=fast run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=6_0_eco_shift_FF
	$(MAKE) --no-print-directory eco-rounds ECO_ROUNDS_INPUT=$(FLOW_RESULTS)/6_0_eco_shift_FF.odb ECO_ROUNDS_FIRST=1
	$(MAKE) --no-print-directory eco-leaf-parasitics
	ECO_INPUT_ODB=$(FLOW_RESULTS)/6_1_fill.odb ECO_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) ECO_CLOCK_SLEW_LIMIT=$(ECO_CLOCK_SLEW_LIMIT) \
	  ECO_LEAF_SPEF=$(FLOW_ROOT)/build/$(ECO_LEAF_FLOW)-source/parasitics/TT.spef \
	  ECO_CLOCK_SETUP_ROOM=$(ECO_CLOCK_SETUP_ROOM) $(call eco_timed,6_0_eco_leaf) \
	  $(ORFS) CORNERS=typical TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_leaf.tcl RUN_LOG_NAME_STEM=6_0_eco_leaf
	@if [ -s $(FLOW_REPORTS)/6_0_eco_leaf_nets.txt ]; then \
	  next=$$(($$(ls $(FLOW_LOGS)/6_0_eco_route_*.log | wc -l) + 1)); \
	  $(MAKE) --no-print-directory eco-rounds ECO_ROUNDS_INPUT=$(FLOW_RESULTS)/6_0_eco_leaf.odb ECO_ROUNDS_FIRST=$$next || exit 1; \
	fi
	$(call eco_timed,6_0_eco_finish) $(ORFS) do-6_report do-gds
	python3 $(FLOW_ROOT)/flow/eco_patch.py $(ECO_SOURCE)/6_final.def $(FLOW_RESULTS)/6_final.def \
	  $(FLOW_REPORTS)/6_0_eco_route_nets.txt $(FLOW_REPORTS)/6_0_eco_patch.txt
	@grep -hE "^eco: |DRT-0199|Number of violations" $(FLOW_LOGS)/6_0_eco_*.log
	@for time in $(FLOW_LOGS)/6_0_eco_*.time; do \
	  printf "eco: %-9s %s, peak %s kB\n" "$$(basename $$time .time | sed 's/^6_0_eco_//')" \
	    "$$(sed -n 's/.*Elapsed (wall clock) time (h:mm:ss or m:ss): //p' $$time)" \
	    "$$(sed -n 's/.*Maximum resident set size (kbytes): //p' $$time)"; \
	done

# ROUTE ROUNDS
# From ECO_ROUNDS_INPUT, numbered from ECO_ROUNDS_FIRST. A round that
# leaves violations hands its database and its violations to the next; a
# round left clean hands its filled database and the nets of sign-off's
# routing misses to the next.
eco-rounds:
	@input=$(ECO_ROUNDS_INPUT); round=$(ECO_ROUNDS_FIRST); last=$$(($(ECO_ROUNDS_FIRST) + $(ECO_ROUTE_ROUNDS) - 1)); release=; \
	while :; do \
	  [ $$round -le $$last ] || { echo "eco: no clean route in $(ECO_ROUTE_ROUNDS) rounds"; exit 1; }; \
	  rm -f $(FLOW_RESULTS)/6_1_fill.odb; \
	  echo "eco: route round $$round from $$input"; \
	  ECO_ROUTE_INPUT=$$input ECO_ROUTE_ROUND=$$round ECO_ROUTE_FIRST=$(ECO_ROUNDS_FIRST) ECO_ROUTE_ROUNDS=$$last ECO_ROUTE_ITER=$(ECO_ROUTE_ITER) \
	    ECO_ROUTE_RELEASE=$$release $(call eco_timed,6_0_eco_route_$$round) \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route_$$round || exit 1; \
	  if [ ! -s $(FLOW_RESULTS)/6_1_fill.odb ]; then \
	    input=$(FLOW_RESULTS)/6_0_eco_route.odb; release=; round=$$((round + 1)); continue; \
	  fi; \
	  $(MAKE) --no-print-directory eco-rules ECO_RULES_ROUND=$$round || exit 1; \
	  python3 $(FLOW_ROOT)/flow/eco_rules.py $(FLOW_ROOT)/build/$(ECO_RULES_FLOW)-$$round \
	    $(FLOW_REPORTS)/6_0_eco_rules_$$round.txt; status=$$?; \
	  [ $$status -eq 0 ] && break; \
	  [ $$status -eq 3 ] || exit 1; \
	  if [ $$round -ge $$last ]; then \
	    echo "eco: sign-off's routing check still names rule misses after round $$round; sign-off judges them"; break; \
	  fi; \
	  input=$(FLOW_RESULTS)/6_0_eco_rules_$$round.odb; release=$(FLOW_REPORTS)/6_0_eco_rules_$$round.txt; \
	  cp $(FLOW_RESULTS)/6_1_fill.odb $$input; round=$$((round + 1)); \
	done
