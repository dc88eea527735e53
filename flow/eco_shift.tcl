# SHIFT-MODE HOLD, ONE CORNER
source $::env(FLOW_SCRIPTS)/eco_common.tcl
set corner $::env(ECO_SHIFT_CORNER)
eco_load $::env(ECO_INPUT_ODB) $::env(ECO_SIGNOFF_DIR)/parasitics/$corner.spef dpd_shift.sdc

slack_report "shift $corner before"
set margin $::env(ECO_HOLD_MARGIN)
lassign [hold_endpoints $margin [expr {$margin + $::env(ECO_HOLD_CLOCK_MARGIN)}] "in shift at $corner"] short wide

set before [signatures]
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

set buffers [hold_buffers $short [setup_room $short] $margin $wide]
puts "eco: $buffers hold buffers"
slack_report "shift $corner after the repair"

eco_release $before shift_$corner
log_cmd write_db $::env(RESULTS_DIR)/6_0_eco_shift_$corner.odb
