foreach name {VIEWS_DIR VIEWS_MODE VIEWS_CELL_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views_read: $name is not set"
  }
}
set dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
foreach file [list dpd.v dpd_SS.spef dpd_$mode.sdc dpd_SS.lib dpd_TT.lib dpd_FF.lib] {
  if {![file exists $dir/$file]} {
    error "views_read: no view $dir/$file"
  }
}

# CELL LIBRARIES (SS)
foreach lib $::env(VIEWS_CELL_LIBS) {
  read_liberty $lib
}

# TIMING MODELS
foreach corner {SS TT FF} {
  read_liberty $dir/dpd_$corner.lib
  set cell [get_lib_cells -quiet dpd_$corner/dpd]
  if {$cell eq ""} {
    error "views_read: dpd_$corner.lib holds no cell dpd"
  }
  set pins [llength [get_lib_pins dpd_$corner/dpd/*]]
  set arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    incr arcs [llength [$arc_set timing_arcs]]
  }
  puts "views_read: dpd_$corner.lib, cell dpd with $pins pins and $arcs timing arcs"
}

# NETLIST, PARASITICS AND CONSTRAINTS
read_verilog $dir/dpd.v
link_design dpd
read_spef $dir/dpd_SS.spef
read_sdc $dir/dpd_$mode.sdc
puts "views_read: dpd.v linked, [llength [get_cells *]] instances, dpd_SS.spef and dpd_$mode.sdc read"

check_setup -verbose
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
puts "views_read: $mode at SS, worst setup slack [format %.1f [worst_slack -max]] ps, worst hold slack [format %.1f [worst_slack -min]] ps, setup TNS [format %.1f [total_negative_slack -max]] ps"

# PORT SLACK BY INTERFACE
source [file join [file dirname [info script]] views_interfaces.tcl]
set table {}
dict for {interface fields} [read_interfaces $dir/dpd_$mode.sdc] {
  set setup [interface_slack [dict get $fields direction] [dict get $fields ports] max]
  set hold [interface_slack [dict get $fields direction] [dict get $fields ports] min]
  puts [format "views_read: %-12s %-3s setup %8s  hold %8s" $interface [dict get $fields direction] $setup $hold]
  lappend table [join [list $interface $setup $hold] \t]
}
if {[info exists ::env(VIEWS_PORT_SLACK)]} {
  set channel [open $::env(VIEWS_PORT_SLACK) w]
  puts $channel [join $table \n]
  close $channel
}
