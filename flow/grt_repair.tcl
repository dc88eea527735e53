# DESIGN REPAIR ON THE GLOBAL ROUTES
# The tree step repairs slew on placement estimates. In run release_1 the
# placement buffer tree of the qtr core reset (one BUFx6f with 70 loads over
# 45 um) reached 343.6 ps at SS once routed, so slew and capacitance are
# repaired again with the global routes' parasitics. Timing repair stays
# with the tree step, because at this stage it ran for half an hour without
# moving the worst slack.
estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
write_guides $::env(RESULTS_DIR)/route.guide
