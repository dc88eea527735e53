# PHYSICAL FLOW
# Stages run OpenROAD-flow-scripts' do- targets, which ignore file dates. A
# stage is redone when the sha256 of its inputs, chained with the stamp of
# the stage before, differs from its stamp.

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_NAME    ?= flow
FLOW_BUILD   ?= $(FLOW_ROOT)/build/$(FLOW_NAME)
FLOW_RESULTS  = $(FLOW_BUILD)/results/asap7/dpd/base
FLOW_REPORTS  = $(FLOW_BUILD)/reports/asap7/dpd/base
FLOW_LOGS     = $(FLOW_BUILD)/logs/asap7/dpd/base
FLOW_STAMPS   = $(FLOW_BUILD)/stamps
FLOW_CORES   ?= 8

# The platform sets DONT_USE_CELLS after the design's configuration, so the
# list goes on the command line. DFFHQx4 has no scan twin. Synthesis maps no
# scan flop (the floorplan step swaps them in); from the floorplan on, timing
# repair may size the rising-edge scan flops.
FLOW_DONT_USE_SYNTH = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*
stage_dont_use = $(if $(filter synth,$(1)),$(FLOW_DONT_USE_SYNTH),$(FLOW_DONT_USE))

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/design.mk \
  WORK_HOME=$(FLOW_BUILD) \
  PROJECT_ROOT=$(FLOW_ROOT) \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  $(FLOW_OVERRIDES)

FLOW_RTL      = $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
FLOW_SETTINGS = $(FLOW_ROOT)/flow/config.mk
# The flow reads the functional constraints; the shift constraints enter
# for the shift-mode hold repair after the tree step.
FLOW_SDC      = $(FLOW_ROOT)/constraints/dpd_func.sdc

SYNTH_INPUTS     = $(FLOW_RTL) $(FLOW_SETTINGS)
FLOORPLAN_INPUTS = $(FLOW_SDC) $(FLOW_ROOT)/constraints/pin_order.txt $(addprefix $(FLOW_ROOT)/flow/,scan_swap.tcl floorplan_geometry.tcl pins.tcl macros.tcl halos.tcl pdn.tcl check_grid.tcl)
GPL_INPUTS       = $(FLOW_ROOT)/flow/scan_stitch.tcl
DPL_INPUTS       = $(FLOW_SETTINGS)
CTS_INPUTS       = $(addprefix $(FLOW_ROOT)/flow/,design.mk cts.mk pre_cts.tcl post_cts.tcl clock_balance.tcl shift_hold.tcl cts_setup.tcl) \
                   $(FLOW_ROOT)/constraints/dpd_shift.sdc
GRT_INPUTS       = $(addprefix $(FLOW_ROOT)/flow/,route.mk grt_layers.tcl grt_repair.tcl)
ROUTE_INPUTS     = $(FLOW_ROOT)/flow/route.mk
FINISH_INPUTS    = $(FLOW_ROOT)/flow/final_report_rc.tcl

# $(1) stage, $(2) stage before, $(3) inputs, $(4) targets of the stock flow,
# $(5) a command to run first, $(6) a command to run after the targets
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( { cat $(FLOW_STAMPS)/$(2) 2>/dev/null; cd $(FLOW_ROOT) && sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(3)); echo '$(call stage_dont_use,$(1)) $(FLOW_OVERRIDES)'; } | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1) && \
	  $(if $(5),$(5) && )$(ORFS) DONT_USE_CELLS='$(call stage_dont_use,$(1))' $(4) && \
	  $(if $(6),$(6) && )\
	  echo $$hash > $(FLOW_STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan place global-place cts global-route route finish slvt-share slvt-share-selftest ci-flow early check-floorplan check-floorplan-selftest

synth:
	$(call flow_stage,synth,,$(SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-synth-report)
	@grep -E " cells$$|Chip area" $(FLOW_REPORTS)/synth_stat.txt | head -2

# The constraints do not change the netlist, so they enter at the floorplan.
floorplan: synth
	$(call flow_stage,floorplan,synth,$(FLOORPLAN_INPUTS),do-1_synth do-floorplan,cp $(FLOW_ROOT)/constraints/dpd_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc)

global-place: floorplan
	$(call flow_stage,global-place,floorplan,$(GPL_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: global-place
	$(call flow_stage,place,global-place,$(DPL_INPUTS),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	@$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_6_report_place >/dev/null
	@grep -E "^(cells|clock|hold) " $(FLOW_LOGS)/3_6_report_place.log

# The tree step repairs functional setup; flow/shift_hold.tcl then repairs
# functional hold one corner a session and shift-mode hold, and
# flow/cts_setup.tcl the functional setup misses that those repairs made.
cts: place
	$(call flow_stage,cts,place,$(CTS_INPUTS),do-4_1_cts run RUN_SCRIPT=$(FLOW_ROOT)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold,,$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' run do-4_cts RUN_SCRIPT=$(FLOW_ROOT)/flow/cts_setup.tcl RUN_LOG_NAME_STEM=4_3_cts_setup)

global-route: cts
	$(call flow_stage,global-route,cts,$(GRT_INPUTS),do-5_1_grt)

route: global-route
	$(call flow_stage,route,global-route,$(ROUTE_INPUTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

finish: route
	$(call flow_stage,finish,route,$(FINISH_INPUTS),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# CI stops after global placement. An unconnected supply stops the grid
# step, and the checks below fail on an unconstrained endpoint, a
# constraint that matches nothing and an illegal macro.
ci-flow: global-place
	@$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/ci_check.tcl RUN_LOG_NAME_STEM=3_3_ci_check >/dev/null
	@if grep -E "(pin|port|cell|clock|net|instance|lib cell|library) '[^']*' not found|unconstrained endpoints|unclocked|no clock" $(FLOW_LOGS)/3_3_ci_check.log; then \
	  echo "ci-flow: constraint faults above"; exit 1; fi
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan FLOORPLAN_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb

early: global-place
	cd $(FLOW_ROOT) && signoff run signoff/dpd.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb

FLOORPLAN_ODB ?= $(FLOW_RESULTS)/3_place.odb

check-floorplan:
	cd $(FLOW_ROOT) && FLOORPLAN_ODB=$(FLOORPLAN_ODB) FLOW_RESULTS=$(FLOW_RESULTS) \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# A copy of the placed database with one own table mirrored must fail, and
# for that reason.
FAULTY_ODB = $(FLOW_BUILD)/faulty_floorplan.odb

check-floorplan-selftest:
	printf '%s\n' 'read_db $(FLOORPLAN_ODB)' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] getName] eq "fakeregfile_128x64"} { $$inst setPlacementStatus PLACED; $$inst setOrient MY; $$inst setPlacementStatus FIRM; break } }' \
	  'write_db $(FAULTY_ODB)' > $(FLOW_BUILD)/faulty_floorplan.tcl
	openroad -exit -no_init -no_splash $(FLOW_BUILD)/faulty_floorplan.tcl >/dev/null
	cd $(FLOW_ROOT) && FLOORPLAN_ODB=$(FAULTY_ODB) FLOW_RESULTS=$(FLOW_RESULTS) \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(FLOW_BUILD)/faulty_floorplan.log; \
	  status=$$?; grep MISS $(FLOW_BUILD)/faulty_floorplan.log; \
	  if [ $$status -eq 0 ] || ! grep -q "fakeregfile_128x64) is MY" $(FLOW_BUILD)/faulty_floorplan.log; then \
	    echo "check_floorplan did not fail the mirrored own table"; exit 1; fi
	@echo "check_floorplan failed the mirrored own table, as it must"

# SLVT SHARE
SLVT_ODB ?= $(FLOW_RESULTS)/6_final.odb

slvt-share:
	SLVT_ODB=$(SLVT_ODB) openroad -exit -no_init -no_splash $(FLOW_ROOT)/scripts/slvt_share.tcl

# A copy with every LVT and RVT cell on its SLVT twin must fail.
slvt-share-selftest:
	SLVT_ODB=$(SLVT_ODB) SLVT_FLOOD_ODB=$(FLOW_BUILD)/slvt_flood.odb \
	  openroad -exit -no_init -no_splash $(FLOW_ROOT)/scripts/slvt_flood.tcl >/dev/null
	@if SLVT_ODB=$(FLOW_BUILD)/slvt_flood.odb openroad -exit -no_init -no_splash $(FLOW_ROOT)/scripts/slvt_share.tcl; then \
	  echo "slvt_share passed a database with every cell on SLVT"; exit 1; fi
	@echo "slvt_share failed the flooded copy, as it must"
