foreach name {VIEWS_DIR VIEWS_CELL_LIBS VIEWS_PORT_SLACK VIEWS_BOUNDARY_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views_boundary: $name is not set"
  }
}
set dir $::env(VIEWS_DIR)
foreach file [list $dir/dpd.v $dir/dpd_SS.lib $dir/dpd_func.sdc $::env(VIEWS_PORT_SLACK)] {
  if {![file exists $file]} {
    error "views_boundary: no file $file"
  }
}
source [file join [file dirname [info script]] views_interfaces.tcl]

# The model at SS is placed alone in a wrapper and timed at its ports under
# the port part of the functional constraints. Each interface's worst slack
# must match the flat netlist's within the tolerance.
set tolerance 5.0

# WRAPPER
set channel [open $dir/dpd.v r]
set declarations {}
set connections {}
set names {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range $name;"
    lappend connections "    .${name}(${name})"
    lappend names $name
  } elseif {[regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line] && [llength $names]} {
    break
  }
}
close $channel
if {![llength $names]} {
  error "views_boundary: no port declarations in $dir/dpd.v"
}
set wrapper $::env(VIEWS_BOUNDARY_DIR)/dpd_boundary.v
set channel [open $wrapper w]
puts $channel "module dpd_boundary ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  dpd u_dpd (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel

# PORT CONSTRAINTS
# Clocks on ports, case analysis, port delays, drives, loads and derates.
# Clocks and exceptions on inner pins have nothing to attach to. The model
# carries no derate of its own, so the block's derates are applied to its
# arcs here, as the top level applies its own.
set channel [open $dir/dpd_func.sdc r]
set lines [split [read $channel] \n]
close $channel
set port_clocks {}
foreach line $lines {
  if {[regexp {^create_clock -name (\S+) .*\[get_ports} $line -> clock]} {
    lappend port_clocks $clock
  }
}
set kept {}
set dropped 0
foreach line $lines {
  set keep 0
  if {[regexp {^(create_clock|set_case_analysis|set_driving_cell|set_load|set_timing_derate) } $line]} {
    set keep 1
  } elseif {[regexp {^set_clock_uncertainty .* (\S+)$} $line -> clock] && $clock in $port_clocks} {
    set keep 1
  } elseif {[regexp {^set_propagated_clock \[get_clocks \{(\S+)\}\]} $line -> clock] && $clock in $port_clocks} {
    set keep 1
  } elseif {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\]} $line -> direction clock]} {
    if {$clock in $port_clocks} {
      set keep 1
    } else {
      incr dropped
    }
  }
  if {$keep} {
    lappend kept $line
  }
}
set boundary_sdc $::env(VIEWS_BOUNDARY_DIR)/dpd_boundary.sdc
set channel [open $boundary_sdc w]
puts $channel [join $kept \n]
close $channel

# TIMING
foreach lib $::env(VIEWS_CELL_LIBS) {
  read_liberty $lib
}
read_liberty $dir/dpd_SS.lib
read_verilog $wrapper
link_design dpd_boundary
read_sdc $boundary_sdc
puts "views_boundary: dpd_SS.lib in a wrapper, [llength $kept] constraint lines, $dropped port delays on inner clocks left out"

set flat {}
set channel [open $::env(VIEWS_PORT_SLACK) r]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] interface setup hold
  dict set flat $interface [list $setup $hold]
}
close $channel

set misses 0
puts [format "views_boundary: %-12s %-3s %18s %18s" interface dir "setup flat/model" "hold flat/model"]
dict for {interface fields} [read_interfaces $dir/dpd_func.sdc] {
  set inner [lmap clock [dict get $fields clocks] {expr {$clock in $port_clocks ? [continue] : $clock}}]
  if {[llength $inner]} {
    puts "views_boundary: $interface not compared, its delays count from [join $inner {, }]"
    continue
  }
  lassign [dict get $flat $interface] flat_setup flat_hold
  set model_setup [interface_slack [dict get $fields direction] [dict get $fields ports] max]
  set model_hold [interface_slack [dict get $fields direction] [dict get $fields ports] min]
  puts [format "views_boundary: %-12s %-3s %8s %9s %8s %9s" $interface [dict get $fields direction] \
    $flat_setup $model_setup $flat_hold $model_hold]
  foreach flat_value [list $flat_setup $flat_hold] model_value [list $model_setup $model_hold] {
    if {($flat_value eq "") != ($model_value eq "")} {
      puts "views_boundary: MISS $interface is timed in one view only"
      incr misses
    } elseif {$flat_value ne "" && abs($flat_value - $model_value) > $tolerance} {
      puts "views_boundary: MISS $interface differs by more than $tolerance ps"
      incr misses
    }
  }
}
if {$misses} {
  error "views_boundary: $misses differences between the model and the flat netlist"
}
puts "views_boundary: every interface's slack in the model is within $tolerance ps of the flat netlist's"
