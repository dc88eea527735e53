# HOLD AT FF
source $::env(FLOW_SCRIPTS)/eco_common.tcl
eco_load $::env(RESULTS_DIR)/6_0_eco_setup.odb $::env(ECO_SIGNOFF_DIR)/parasitics/FF.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

slack_report "FF before"
set margin $::env(ECO_HOLD_MARGIN)
set short [endpoints_under min $margin]
puts "eco: [dict size $short] endpoints under $margin ps of hold at FF"

# Setup at SS of the same endpoints, from sign-off's tables of the source
# database. A BUFx2 in front of a feedback port register took 29 ps at SS on
# release_1, so an endpoint gets one buffer for every 29 ps of setup above
# ECO_SETUP_KEEP, and three at most.
set setup_room {}
set table [open $::env(ECO_SIGNOFF_DIR)/timing/func/SS/sta.tsv]
while {[gets $table line] >= 0} {
  lassign [split $line \t] kind side check port slack pin
  if {$kind eq "slack" && $check eq "setup" && [dict exists $short $pin]} {
    dict set setup_room $pin [expr {$slack * 1000.0}]
  }
}
close $table

set before [signatures]
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

# A delay buffer goes in beside each short endpoint's pin, one at a time,
# until the endpoint has the margin. repair_timing -hold is not used: with
# the fast corner alone it would weigh setup at FF only.
set buffers 0
dict for {pin slack} $short {
  set allowed 0
  if {[dict exists $setup_room $pin]} {
    set allowed [expr {min(3, int(([dict get $setup_room $pin] - $::env(ECO_SETUP_KEEP)) / 29.0))}]
  }
  if {$allowed < 1} {
    puts [format "eco: %s keeps %.1f ps of hold: setup at SS has no room" $pin $slack]
    continue
  }
  set load [get_pins $pin]
  set iterm [[sta::sta_to_db_inst [$load instance]] findITerm [lindex [split $pin /] end]]
  set box [$iterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set count 0
  set now $slack
  while {$now < $margin && $count < $allowed} {
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $load -location $location \
      -buffer_name eco_hold -net_name eco_hold_net
    incr count
    incr buffers
    set now [endpoint_slack $pin min]
  }
  puts [format "eco: %s: hold %.1f ps, %.1f ps after %d buffers (setup at SS %.1f ps before)" \
    $pin $slack $now $count [dict get $setup_room $pin]]
}
puts "eco: $buffers hold buffers"
slack_report "FF after the repair"

eco_release $before hold
log_cmd write_db $::env(RESULTS_DIR)/6_0_eco_hold.odb
