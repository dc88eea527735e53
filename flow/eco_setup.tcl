# SETUP AT SS
source $::env(FLOW_SCRIPTS)/eco_common.tcl
eco_load $::env(ECO_INPUT_ODB) $::env(ECO_SIGNOFF_DIR)/parasitics/SS.spef

slack_report "SS before"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0 -format end

log_cmd remove_fillers
set before [signatures]
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

# SLOW NETS
# Sign-off's FF slew ran about 3% over its SS slew on route_p's long nets
# (328.1 ps against 319.0 ps behind one placement buffer with 85 loads), so
# the nets are split here at SS with a margin under the limit.
set split [split_slow_nets [expr {$::env(ECO_SLEW_LIMIT) * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}] \
  BUFx4f_ASAP7_75t_R]
puts "eco: $split nets split"

# Buffer removal and cloning stay off, so that the hold buffers of the tree
# step stay in and the patch stays small. Rebuffering stays off too: it
# rebuilds a net's tree from the global routes read back from the guides,
# which on release_1 did not reach every pin (RSZ-0074 on _074680_).
# Pin swaps stay off because a swapped pin loses its sign-off parasitics in
# this session (STA-1651), which makes the swap look better than it is. On
# release_1, 14 swaps read +3.9 ps here and -31.6 ps at sign-off after the
# route, against -27.1 ps before.
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_buffer_removal -skip_gate_cloning -skip_buffering -skip_pin_swap -verbose
slack_report "SS after the repair"

set table [open $::env(RESULTS_DIR)/6_0_eco_setup_slack.txt w]
dict for {pin slack} [endpoints_under max 100] {
  puts $table [list $pin $slack]
}
close $table

eco_release $before setup
log_cmd write_db $::env(RESULTS_DIR)/6_0_eco_setup.odb
