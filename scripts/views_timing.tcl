foreach name {VIEWS_ODB VIEWS_SPEF VIEWS_CORNER VIEWS_SDC VIEWS_INPUT_SLEWS VIEWS_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views_timing: $name is not set"
  }
}
foreach file [list $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC) $::env(VIEWS_INPUT_SLEWS)] {
  if {![file exists $file]} {
    error "views_timing: no file $file"
  }
}

# ONE CORNER
# Each corner gets a session of its own. With several corners loaded, the
# fast model took the slow corner's clock-to-output.
set corner $::env(VIEWS_CORNER)
set library_key [dict get {SS WC TT TC FF BC} $corner]_NLDM_LIB_FILES
foreach lib [concat $::env($library_key) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The corner's stand-alone constraints of one mode without
# set_driving_cell, because the model would carry the driving cell's delay
# in every arc from an input.
set channel [open $::env(VIEWS_SDC) r]
set constraints [read $channel]
close $channel
set model_sdc [file rootname $::env(VIEWS_LIB)].model.sdc
set channel [open $model_sdc w]
foreach line [split $constraints \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $channel $line
  }
}
close $channel
read_sdc $model_sdc
file delete $model_sdc

# NOMINAL MODEL
# write_timing_model sets the derates of the constraints aside while it
# times the block, so its arcs hold nominal delays. It runs before any other
# timing report, since an earlier report changed its clock-to-output.
set keep_nominal [expr {[info exists ::env(VIEWS_NOMINAL_LIB)] && $::env(VIEWS_NOMINAL_LIB) ne ""}]
set nominal_lib [expr {$keep_nominal ? $::env(VIEWS_NOMINAL_LIB) : "[file rootname $::env(VIEWS_LIB)].nominal.lib"}]
write_timing_model -library_name [file rootname [file tail $::env(VIEWS_LIB)]] -cell_name dpd $nominal_lib

# PORT TIMING
# The margin of each input's setup and hold arcs, found as
# write_timing_model finds it: the data delay from the port against the
# capture clock's latency and the register's own check, worst over the
# registers. An output's arrival counts from the launching clock's rising
# edge at time 0. Keys are {port transition side clock}. Times in ps.
proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# {transition side clock} -> latest (max) or earliest (min) arrival at an
# output
proc output_arrivals {port} {
  set arrivals {}
  foreach transition {rise fall} {
    foreach side {max min} {
      foreach end [find_timing_paths -${transition}_to $port -path_delay $side \
                     -group_path_count 100 -endpoint_path_count 100] {
        set clock [get_property $end startpoint_clock]
        if {$clock eq ""} {
          continue
        }
        set arrival [ps [$end data_arrival_time]]
        set key [list $transition $side [get_name $clock]]
        if {![dict exists $arrivals $key]} {
          dict set arrivals $key $arrival
        } elseif {$side eq "max"} {
          dict set arrivals $key [expr {max($arrival, [dict get $arrivals $key])}]
        } else {
          dict set arrivals $key [expr {min($arrival, [dict get $arrivals $key])}]
        }
      }
    }
  }
  return $arrivals
}

proc port_margins {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set margins {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input" && $name ni $clock_ports} {
      foreach transition {rise fall} {
        foreach side {max min} {
          foreach end [find_timing_paths -${transition}_from $port -path_delay $side \
                         -group_path_count 100000 -endpoint_path_count 1] {
            if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} {
              continue
            }
            set points [get_property $end points]
            set data [expr {[ps [$end data_arrival_time]] - [get_property [lindex $points 0] arrival]}]
            set latency [ps [$end target_clk_delay]]
            set check [ps [$end margin]]
            set margin [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
            set key [list $name $transition $side [get_name [$end target_clk]]]
            if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
              dict set margins $key $margin
            }
          }
        }
      }
    }
  }
  return $margins
}

# NOMINAL MARGINS
# The constraints' derates are back in place once the model is written.
# Each derate line is given again with a factor of 1, and the margins found
# here must then equal write_timing_model's.
foreach line [split $constraints \n] {
  if {[regsub {^(set_timing_derate .*-(early|late)) [0-9.]+} $line {\1 1.0} nominal_line]} {
    eval $nominal_line
  }
}
set nominal [port_margins]

# DERATED MARGINS AT THE SPECIFIED DRIVE
# write_timing_model takes every input with an ideal edge. The margins are
# found again with the derates and with the slew that the constraints'
# driving cell gives at each port (the clock ports too), without the
# cell's delay, which the top level adds by itself.
set derate_lines 0
foreach line [split $constraints \n] {
  if {[string match "set_timing_derate *" $line]} {
    eval $line
    incr derate_lines
  }
}
if {!$derate_lines} {
  error "views_timing: $::env(VIEWS_SDC) sets no derate"
}
set channel [open $::env(VIEWS_INPUT_SLEWS) r]
set slew_ports 0
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] name max_rise max_fall min_rise min_fall
  set port [get_ports $name]
  set_input_transition -rise -max $max_rise $port
  set_input_transition -fall -max $max_fall $port
  set_input_transition -rise -min $min_rise $port
  set_input_transition -fall -min $min_fall $port
  incr slew_ports
}
close $channel
if {$slew_ports != [llength [all_inputs]]} {
  error "views_timing: $::env(VIEWS_INPUT_SLEWS) gives $slew_ports slews for [llength [all_inputs]] inputs"
}
set derated [port_margins]
puts "views_timing: [dict size $derated] input margins with the derates at the specified slews, [dict size $nominal] without"

# OUTPUT TABLES
# write_timing_model builds each clock-to-output table from the driver's
# delay at the table's load alone, so the block's own wire on the output
# net drops out and the arc comes out fast. Each table is measured instead, with the table's load set on the port,
# the latest arrival and slew for one library and the earliest for the
# other.
set channel [open $nominal_lib r]
set lines [split [read $channel] \n]
close $channel
set outputs {}
set pin ""
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    set related_pin $related
  }
  if {[regexp {^\s*timing_type : rising_edge;} $line]} {
    dict set outputs $pin clock $related_pin
  }
  set open_output [expr {[dict exists $outputs $pin] && ![dict exists $outputs $pin loads]}]
  if {$open_output && [regexp {^\s*index_1\("([^"]+)"\);} $line -> loads]} {
    dict set outputs $pin loads [lmap load [split $loads ,] {string trim $load}]
  }
}

set measured {}
dict for {pin fields} $outputs {
  set port [get_ports $pin]
  set clock [dict get $fields clock]
  foreach load [dict get $fields loads] {
    set_load -pin_load $load $port
    set arrivals [output_arrivals $port]
    foreach transition {rise fall} {
      foreach side {max min} {
        if {![dict exists $arrivals [list $transition $side $clock]]} {
          error "views_timing: no $side $transition arrival at $pin from $clock"
        }
        dict lappend measured [list $pin cell_$transition $side] [dict get $arrivals [list $transition $side $clock]]
        dict lappend measured [list $pin ${transition}_transition $side] [get_property $port slew_${side}_$transition]
      }
    }
  }
}
foreach line [split $constraints \n] {
  if {[string match "set_load *" $line]} {
    eval $line
  }
}
puts "views_timing: [dict size $outputs] clock-to-output tables measured"

# DERATED MODELS
# Every setup and hold value of the nominal model is replaced by its derated
# margin, and every clock-to-output table by the measured one. The nominal
# model holds the latest clock-to-output alone, which would give a hold
# check at the top too much slack, so a second library holds the earliest
# (read_liberty -min). OpenSTA keeps only the first of two arcs between the
# same pins, so the two cannot share one cell.
set late_lib $::env(VIEWS_LIB)
set early_lib [file rootname $late_lib]_early.lib
set late_name [file rootname [file tail $late_lib]]
set early_name [file rootname [file tail $early_lib]]
set late_lines {}
set early_lines {}
set pin ""
set related ""
set type ""
set table ""
set group {}
set in_group 0
set moved 0
set worst_check_difference 0.0
set worst_table_change 0.0
foreach line $lines {
  if {[regexp {^library \(} $line]} {
    lappend late_lines "library ($late_name) \{"
    lappend early_lines "library ($early_name) \{"
    continue
  }
  if {[regexp {^(\s*)comment\s*:} $line -> indent]} {
    lappend late_lines "${indent}comment : \"latest clock-to-output, with the block's derates; $early_name holds the earliest\";"
    lappend early_lines "${indent}comment : \"earliest clock-to-output, with the block's derates; read with read_liberty -min beside $late_name\";"
    continue
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*timing\(\) \{} $line]} {
    set in_group 1
    set group {}
    set related ""
    set type ""
  }
  if {!$in_group} {
    lappend late_lines $line
    lappend early_lines $line
    continue
  }
  regexp {related_pin : "([^"]+)"} $line -> related
  regexp {timing_type : (\w+);} $line -> type
  lappend group $line
  if {![regexp {^      \}$} $line]} {
    continue
  }

  # one timing group read
  set in_group 0
  if {$type in {setup_rising hold_rising}} {
    set side [expr {$type eq "setup_rising" ? "max" : "min"}]
    set kept {}
    foreach group_line $group {
      regexp {^\s*(rise_constraint|fall_constraint)\(} $group_line -> table
      if {[regexp {^(\s*values\(")([^"]+)("\);)$} $group_line -> head value tail]} {
        set transition [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
        set key [list $pin $transition $side $related]
        if {![dict exists $nominal $key]} {
          error "views_timing: no timing for $key"
        }
        set worst_check_difference [expr {max($worst_check_difference, abs($value - [dict get $nominal $key]))}]
        if {![dict exists $derated $key]} {
          error "views_timing: no timing for $key"
        }
        set group_line [format {%s%.5f%s} $head [dict get $derated $key] $tail]
        incr moved
      }
      lappend kept $group_line
    }
    lappend late_lines {*}$kept
    lappend early_lines {*}$kept
  } elseif {$type eq "rising_edge"} {
    foreach twin {max min} {
      set kept {}
      foreach group_line $group {
        regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $group_line -> table
        if {[regexp {^(\s*values\(")([^"]+)("\);)$} $group_line -> head values tail]} {
          set old_values [split $values ,]
          set new_values [dict get $measured [list $pin $table $twin]]
          if {[llength $new_values] != [llength $old_values]} {
            error "views_timing: $pin $table has [llength $old_values] values, [llength $new_values] measured"
          }
          if {$twin eq "max" && $table in {cell_rise cell_fall}} {
            foreach old_value $old_values new_value $new_values {
              set worst_table_change [expr {max($worst_table_change, $new_value - $old_value)}]
            }
          }
          set group_line "$head[join [lmap value $new_values {format %.5f $value}] ,]$tail"
          incr moved
        }
        lappend kept $group_line
      }
      if {$twin eq "max"} {
        lappend late_lines {*}$kept
      } else {
        lappend early_lines {*}$kept
      }
    }
  } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
    lappend late_lines {*}$group
    lappend early_lines {*}$group
  } else {
    error "views_timing: $pin has a timing group of type '$type' that the derating does not handle"
  }
}
if {$in_group} {
  error "views_timing: $nominal_lib ends inside a timing group"
}
if {$worst_check_difference > 0.5} {
  error "views_timing: the margins found here differ from write_timing_model's by up to [format %.2f $worst_check_difference] ps"
}

foreach file [list $late_lib $early_lib] text [list $late_lines $early_lines] {
  set channel [open $file w]
  puts -nonewline $channel [join $text \n]
  close $channel
}
if {!$keep_nominal} {
  file delete $nominal_lib
}
puts "views_timing: $late_lib and [file tail $early_lib] at $corner, $moved tables rewritten, check margins within [format %.2f $worst_check_difference] ps of write_timing_model's before the derates, latest clock-to-output up to [format %.1f $worst_table_change] ps over write_timing_model's"
