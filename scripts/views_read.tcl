foreach name {VIEWS_DIR VIEWS_MODE VIEWS_CORNER VIEWS_CELL_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views_read: $name is not set"
  }
}
set dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
foreach file [list dpd.v dpd_$corner.spef dpd_${mode}_$corner.sdc dpd_${mode}_$corner.lib dpd_${mode}_${corner}_early.lib] {
  if {![file exists $dir/$file]} {
    error "views_read: no view $dir/$file"
  }
}

# CELL LIBRARIES OF THE CORNER
foreach lib $::env(VIEWS_CELL_LIBS) {
  read_liberty $lib
}

# TIMING MODELS
# The early model serves the min side of every check (read_liberty -min).
foreach model [list dpd_${mode}_$corner dpd_${mode}_${corner}_early] {
  if {[string match *_early $model]} {
    read_liberty -min $dir/$model.lib
  } else {
    read_liberty $dir/$model.lib
  }
  set cell [get_lib_cells -quiet $model/dpd]
  if {$cell eq ""} {
    error "views_read: $model.lib holds no cell dpd"
  }
  set pins [llength [get_lib_pins $model/dpd/*]]
  set arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    incr arcs [llength [$arc_set timing_arcs]]
  }
  puts "views_read: $model.lib, cell dpd with $pins pins and $arcs timing arcs"
}

# NETLIST, PARASITICS AND CONSTRAINTS
read_verilog $dir/dpd.v
link_design dpd
read_spef $dir/dpd_$corner.spef
read_sdc $dir/dpd_${mode}_$corner.sdc
puts "views_read: dpd.v linked, [llength [get_cells *]] instances, dpd_$corner.spef and dpd_${mode}_$corner.sdc read"

check_setup -verbose
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
puts "views_read: $mode at $corner, worst setup slack [format %.1f [worst_slack -max]] ps, worst hold slack [format %.1f [worst_slack -min]] ps, setup TNS [format %.1f [total_negative_slack -max]] ps"

# PORT SLACK BY INTERFACE
source [file join [file dirname [info script]] views_interfaces.tcl]
set table {}
dict for {interface fields} [read_interfaces $dir/dpd_${mode}_$corner.sdc] {
  set setup [interface_slack [dict get $fields direction] [dict get $fields ports] max]
  set hold [interface_slack [dict get $fields direction] [dict get $fields ports] min]
  puts [format "views_read: %-17s %-3s setup %8s  hold %8s" $interface [dict get $fields direction] $setup $hold]
  lappend table [join [list $interface $setup $hold] \t]
}
if {[info exists ::env(VIEWS_PORT_SLACK)]} {
  set channel [open $::env(VIEWS_PORT_SLACK) w]
  puts $channel [join $table \n]
  close $channel
}
