export DESIGN_NAME     = dpd
export DESIGN_NICKNAME = dpd
export PLATFORM        = asap7

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE       = $(PROJECT_ROOT)/constraints/dpd_func.sdc
export FLOW_SDC_FILE  = $(SDC_FILE)
export FLOW_SCRIPTS   = $(PROJECT_ROOT)/flow

# MACROS
MACRO_MASTERS = fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 fakeram7_128x64

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The register files ship no layout.
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 833
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT       = LVT RVT SLVT
# Booth multipliers: the correlator's basis stage met clk_half with them
# (run record *Booth multipliers and the split e8 sum*).
export SYNTH_ARGS         = -noabc -booth
export ABC_AREA           = 0

# The stock full-adder map gives slow carry chains at 1.2 GHz.
export ADDER_MAP_FILE =

# FLOORPLAN
# The outline is fixed at the frozen netlist: 54% starting utilization at a
# 1.2:1 aspect with a 2 um margin gave this die and core, so a later RTL
# change no longer moves the floorplan.
export DIE_AREA  = 0 0 196.569 164.468
export CORE_AREA = 2.052 2.160 194.562 162.270

export PRE_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/scan_swap.tcl

# The floorplan step repairs setup with no wires. On route_p's synthesis it
# stopped at +0.3 ps, and detailed placement then read -56.3 ps on clk_smp,
# a 20-stage MAJ carry chain of branch B's cross term whose first seven
# cells had stayed at RVT. The floorplan hook gives that repair a margin of
# about that loss.
export FLOORPLAN_SETUP_MARGIN = 60
export FOOTPRINT_TCL        = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/halos.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_SCRIPTS)/check_grid.tcl

export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Design repair leaves 10% of the 320 ps slew limit, because one 70-load
# buffer of the placement repair reached 343.6 ps at SS in the routed layout
# of the first clean-checkout run (release_1).
export SLEW_MARGIN = 10

# CLOCK TREE
# Port budgets follow the built tree, so the constraints are read again
# before timing repair instead of letting the tree step repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report_rc.tcl
