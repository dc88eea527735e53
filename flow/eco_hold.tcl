# HOLD AT FF
source $::env(FLOW_SCRIPTS)/eco_common.tcl
eco_load $::env(ECO_INPUT_ODB) $::env(ECO_SIGNOFF_DIR)/parasitics/FF.spef

slack_report "FF before"

set before [signatures]
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

set margin $::env(ECO_HOLD_MARGIN)
lassign [hold_endpoints $margin [expr {$margin + $::env(ECO_HOLD_CLOCK_MARGIN)}] "at FF"] short wide
set buffers [hold_buffers $short [setup_room $short] $margin $wide]
puts "eco: $buffers hold buffers"
slack_report "FF after the repair"

eco_release $before hold
log_cmd write_db $::env(RESULTS_DIR)/6_0_eco_hold.odb
