# HOLD AT FF
source $::env(FLOW_SCRIPTS)/eco_common.tcl
eco_load $::env(ECO_INPUT_ODB) $::env(ECO_SIGNOFF_DIR)/parasitics/FF.spef

slack_report "FF before"

set before [signatures]
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

set margin $::env(ECO_HOLD_MARGIN)
set short [endpoints_under min $margin]
puts "eco: [dict size $short] endpoints under $margin ps of hold at FF"
set buffers [hold_buffers $short [setup_room $short] $margin]
puts "eco: $buffers hold buffers"
slack_report "FF after the repair"

eco_release $before hold
log_cmd write_db $::env(RESULTS_DIR)/6_0_eco_hold.odb
