# HOLD REPAIR
# The tree step repairs setup only. Functional hold is repaired here in two
# sessions of one corner each, fast then slow, which this script starts as
# runs of itself. With both corners loaded, a divided clock takes the slow
# corner's delays up to its mux output at the fast corner too, which sign-off,
# one corner at a time, does not see. On the database of run release_1
# before its repair, that view took 88 ps off the fast corner's hold slack
# of every path from clk_smp or clk_half into a divided clock, and put 347
# endpoints under the margin that the fast corner alone leaves met.
#
# Shift mode follows in this session. There every register hangs on the
# clk_smp pin through the bypass muxes, so the chain hops, the scan ports and
# the APB-to-table transfers get hold checks that the functional view does
# not have (run route_d missed them by 42.4, 50.6 and 59.6 ps at SS, TT and
# FF). No divided clock is active in shift mode, so loading both corners
# does not mix a divider's latencies.
source $::env(SCRIPTS_DIR)/load.tcl

set ::clock_tree_built 1

proc shift_hold_report {when} {
  puts [format "shift_hold: %s: worst hold slack %s ps over %s, %d hold misses" $when \
    [sta::format_time [sta::worst_slack_cmd min] 1] $::env(CORNERS) [sta::endpoint_violation_count min]]
}

# FUNCTIONAL HOLD, ONE CORNER
if {[info exists ::env(HOLD_CORNER)]} {
  load_design 4_1_cts.odb 3_place.sdc
  set_dont_use $::env(DONT_USE_CELLS)
  set_wire_rc -clock -layer M5
  source $::env(PROJECT_ROOT)/constraints/dpd_func.sdc
  estimate_parasitics -placement

  shift_hold_report "functional, before repair"
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  detailed_placement
  check_placement
  estimate_parasitics -placement
  shift_hold_report "functional, after repair"
  orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
  exit
}

set corners $::env(CORNERS)
foreach corner {fast slow} {
  set ::env(CORNERS) $corner
  set ::env(HOLD_CORNER) $corner
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
}
unset ::env(HOLD_CORNER)
set ::env(CORNERS) $corners

# SHIFT-MODE HOLD
file copy -force $::env(PROJECT_ROOT)/constraints/dpd_shift.sdc $::env(RESULTS_DIR)/4_2_shift.sdc
load_design 4_1_cts.odb 4_2_shift.sdc
# Without the flow's cell list, run release_1's shift repair put in 933
# HB4xp67 delay cells that the list bars.
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

shift_hold_report "shift mode, before repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement
estimate_parasitics -placement
shift_hold_report "shift mode, after repair"
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
