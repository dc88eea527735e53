# SHIFT-MODE HOLD
# The tree step repairs timing in functional mode, where scan enable is held
# low and the APB and table clocks are apart. In shift mode every register
# hangs on the clk_smp pin through the bypass muxes, so the chain hops, the
# scan ports and the APB-to-table transfers get hold checks that the
# functional view does not have (run route_d missed them by 42.4, 50.6 and
# 59.6 ps at SS, TT and FF). This step reads the tree step's database with
# the shift constraints, repairs their hold misses at both corners and writes
# the database back. No divided clock is active in shift mode, so loading
# both corners does not mix a divider's latencies.
source $::env(SCRIPTS_DIR)/load.tcl

set ::clock_tree_built 1
file copy -force $::env(PROJECT_ROOT)/constraints/dpd_shift.sdc $::env(RESULTS_DIR)/4_2_shift.sdc
load_design 4_1_cts.odb 4_2_shift.sdc
estimate_parasitics -placement

proc shift_hold_report {when} {
  foreach corner {slow fast} {
    puts [format "shift_hold: %s, %s corner: worst hold slack %.1f ps, %d hold misses" $when $corner \
      [sta::worst_slack_corner min [sta::find_corner $corner]] \
      [llength [sta::endpoint_violations min $corner]]]
  }
}

proc shift_hold_report {when} {
  puts [format "shift_hold: %s: worst hold slack %s ps over both corners, %d hold misses" $when \
    [sta::format_time [sta::worst_slack_cmd min] 1] [sta::endpoint_violation_count min]]
}

shift_hold_report "before repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement
estimate_parasitics -placement
shift_hold_report "after repair"
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
