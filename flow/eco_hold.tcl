# HOLD AT FF
source $::env(FLOW_SCRIPTS)/eco_common.tcl
eco_load $::env(ECO_INPUT_ODB) $::env(ECO_SIGNOFF_DIR)/parasitics/FF.spef

slack_report "FF before"

set before [signatures]
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

set margin $::env(ECO_HOLD_MARGIN)
set wide_margin [expr {$margin + $::env(ECO_HOLD_CLOCK_MARGIN)}]
set short [endpoints_under min $wide_margin]
set wide [moved_clock_endpoints $short $wide_margin]
dict for {pin slack} $short {
  if {$slack >= $margin && ![dict exists $wide $pin]} {
    dict unset short $pin
  }
}
puts "eco: [dict size $short] endpoints under $margin ps of hold at FF, [dict size $wide] of them on moved clocks under $wide_margin ps"
set buffers [hold_buffers $short [setup_room $short] $margin $wide]
puts "eco: $buffers hold buffers"
slack_report "FF after the repair"

eco_release $before hold
log_cmd write_db $::env(RESULTS_DIR)/6_0_eco_hold.odb
