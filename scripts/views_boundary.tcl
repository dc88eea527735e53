foreach name {VIEWS_DIR VIEWS_MODEL_DIR VIEWS_CORNER VIEWS_MODE VIEWS_CELL_LIBS VIEWS_PORT_SLACK VIEWS_BOUNDARY_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views_boundary: $name is not set"
  }
}
set dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set model $::env(VIEWS_MODEL_DIR)/dpd_${mode}_$corner.lib
set early_model $::env(VIEWS_MODEL_DIR)/dpd_${mode}_${corner}_early.lib
set constraints $dir/dpd_${mode}_$corner.sdc
foreach file [list $dir/dpd.v $model $early_model $constraints $::env(VIEWS_PORT_SLACK)] {
  if {![file exists $file]} {
    error "views_boundary: no file $file"
  }
}
source [file join [file dirname [info script]] views_interfaces.tcl]

# The model of a corner and mode is placed alone in a wrapper and timed at
# its ports under the port part of the same constraints. Each interface's
# worst slack must match the flat netlist's within the tolerance.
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
set wrapper $::env(VIEWS_BOUNDARY_DIR)/dpd_boundary_${mode}_$corner.v
set channel [open $wrapper w]
puts $channel "module dpd_boundary ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  dpd u_dpd (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel

# PORT CONSTRAINTS
# Clocks on ports, case analysis, port delays, drives, loads and derates.
# Clocks and exceptions on inner pins have nothing to attach to. The model
# already carries the block's derates, so the derates stand here as the top
# level's own, and the model's instance is held at 1 as the top must hold it.
set channel [open $constraints r]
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
  if {[regexp {^(create_clock|set_driving_cell|set_load|set_timing_derate) } $line]} {
    set keep 1
  } elseif {[regexp {^set_case_analysis .*\[get_ports } $line]} {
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
lappend kept \
  "set_timing_derate -cell_delay -early 1.0 \[get_cells u_dpd\]" \
  "set_timing_derate -cell_delay -late 1.0 \[get_cells u_dpd\]"
set boundary_sdc $::env(VIEWS_BOUNDARY_DIR)/dpd_boundary_${mode}_$corner.sdc
set channel [open $boundary_sdc w]
puts $channel [join $kept \n]
close $channel

# TIMING
foreach lib $::env(VIEWS_CELL_LIBS) {
  read_liberty $lib
}
read_liberty $model
read_liberty -min $early_model
read_verilog $wrapper
link_design dpd_boundary
read_sdc $boundary_sdc
puts "views_boundary: [file tail $model] and [file tail $early_model] in a wrapper, [llength $kept] constraint lines, $dropped port delays on inner clocks left out"

set flat {}
set channel [open $::env(VIEWS_PORT_SLACK) r]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] interface setup hold
  dict set flat $interface [list $setup $hold]
}
close $channel

set misses 0
puts [format "views_boundary: %-17s %-3s %18s %18s" interface dir "setup flat/model" "hold flat/model"]
dict for {interface fields} [read_interfaces $constraints] {
  lassign [dict get $flat $interface] flat_setup flat_hold
  set inner [lmap clock [dict get $fields clocks] {expr {$clock in $port_clocks ? [continue] : $clock}}]
  # write_timing_model writes arcs to the model's clock ports only, so a
  # port on a clock made inside the block (a divider's output) has none.
  # In this project those are scan ports, which carry data in shift mode,
  # where every port is on clk_smp and the shift model is compared.
  if {[llength $inner]} {
    puts [format "views_boundary: %-17s %-3s %8s %9s %8s %9s  not compared, %s is made inside the block and the model has no arc for it" \
      $interface [dict get $fields direction] $flat_setup - $flat_hold - [join $inner {, }]]
    continue
  }
  set model_setup [interface_slack [dict get $fields direction] [dict get $fields ports] max]
  set model_hold [interface_slack [dict get $fields direction] [dict get $fields ports] min]
  puts [format "views_boundary: %-17s %-3s %8s %9s %8s %9s" $interface [dict get $fields direction] \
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
