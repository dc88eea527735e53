# CROSSING LATENCIES AT SS
source $::env(FLOW_SCRIPTS)/eco_common.tcl
eco_load $::env(ECO_SOURCE_ODB) $::env(ECO_SIGNOFF_DIR)/parasitics/SS.spef
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Late arrival in ps of the active edge at a register clock pin, as the
# clock report measures it
proc clock_arrival {pin} {
  set edge rise
  foreach arc [get_timing_edges -from $pin] {
    if {[$arc role] eq "Reg Clk to Q" || [$arc role] in {setup recovery}} {
      set edge [expr {[[lindex [$arc timing_arcs] 0] from_edge_name] eq "fall" ? "fall" : "rise"}]
      break
    }
  }
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      set value [expr {([$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e12}]
      if {$found eq "" || $value > [lindex $found 1]} {
        set found [list $clock $value]
      }
    }
  }
  $paths finish
  return $found
}

# Register pairs with a timed path between clk_smp and a divided clock, as
# a dict of {launch capture} and 1. Pins are kept by name in ::pins.
proc crossing_pairs {} {
  set pairs {}
  foreach {from to} {clk_smp {clk_half clk_qtr} {clk_half clk_qtr} clk_smp} {
    set path_ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach path_end $path_ends {
      set end [$path_end pin]
      if {[$end is_top_level_port]} {
        continue
      }
      set capture ""
      foreach arc [get_timing_edges -to $end] {
        if {[$arc role] in {setup recovery}} {
          set capture [$arc from_pin]
        }
      }
      if {$capture eq ""} {
        error "eco: no clock pin checks [get_full_name $end]"
      }
      set capture_name [get_full_name $capture]
      dict set ::pins $capture_name $capture
      foreach start [get_fanin -to $end -flat -startpoints_only] {
        if {[get_property $start direction] ne "input" || ![sta::is_clock $start]} {
          continue
        }
        set start_name [get_full_name $start]
        dict set ::pins $start_name $start
        dict set pairs [list $start_name $capture_name] 1
      }
    }
  }
  return $pairs
}

# Arrivals of every pin in the pairs, the pairs with their difference, and
# the summary line
proc measure {when} {
  global pairs arrival domain
  sta::find_timing
  set arrival {}
  set domain {}
  dict for {name pin} $::pins {
    lassign [clock_arrival $pin] clock value
    dict set arrival $name $value
    dict set domain $name $clock
  }
  set rows {}
  foreach pair [dict keys $pairs] {
    lassign $pair launch capture
    if {[dict get $domain $launch] eq [dict get $domain $capture] \
        || "clk_smp" ni [list [dict get $domain $launch] [dict get $domain $capture]]} {
      continue
    }
    lappend rows [list [expr {abs([dict get $arrival $launch] - [dict get $arrival $capture])}] $launch $capture]
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set over_target 0
  set over_limit 0
  foreach row $rows {
    if {[lindex $row 0] > $::env(ECO_CLOCK_TARGET)} {
      incr over_target
    }
    if {[lindex $row 0] > 40.0} {
      incr over_limit
    }
  }
  puts [format "eco: %s: %d crossing pairs, worst %.1f ps, %d over %s ps, %d over 40 ps" $when [llength $rows] \
    [lindex $rows 0 0] $over_target $::env(ECO_CLOCK_TARGET) $over_limit]
  return $rows
}

slack_report "SS before"
set pins {}
set pairs [crossing_pairs]
set rows [measure "SS before"]
foreach row [lrange $rows 0 9] {
  lassign $row difference launch capture
  puts [format "eco:   %.1f ps  %s %s %.1f  %s %s %.1f" $difference $launch [dict get $domain $launch] \
    [dict get $arrival $launch] $capture [dict get $domain $capture] [dict get $arrival $capture]]
}

# Worst setup and hold slack in ps of the paths into and out of a register
proc register_slacks {name} {
  set inst [[dict get $::pins $name] instance]
  set found {}
  foreach side {max min} {
    foreach way {-to -from} {
      set path_ends [find_timing_paths $way $inst -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      set slack ""
      foreach path_end $path_ends {
        set value [expr {[$path_end slack] * 1e12}]
        if {$slack eq "" || $value < $slack} {
          set slack $value
        }
      }
      lappend found $slack
    }
  }
  return $found
}

proc slack_text {values} {
  return [join [lmap value $values {expr {$value eq "" ? "-" : [format %.1f $value]}}] " "]
}

# A new net has no parasitics in this session, so it gets the wire
# capacitance of its pins' half perimeter on the clock layer.
set clock_capacitance [expr {[est::wire_clk_capacitance [sta::cmd_scene]] * 1e9}]
proc estimate_net {name} {
  global block dbu clock_capacitance
  set box [[$block findNet $name] getTermBBox]
  set length [expr {double([$box dx] + [$box dy]) / $dbu}]
  set_load [expr {$length * $clock_capacitance}] [get_nets $name]
}

# DELAY BUFFERS
# The earlier register of each pair over the target moves behind a delay
# buffer that serves the early registers of its leaf net. The leaf net keeps
# its routed parasitics and gets lighter, so its other registers come a few
# ps earlier: each round therefore measures again and moves the registers
# that are now over the target onto their leaf's buffer. A register still
# early behind a buffer gets a further buffer in series.
log_cmd remove_fillers
set before [signatures]
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

set arrival_before $arrival
set slacks_before {}
set moved {}
set delayed {}
set buffers 0
for {set round 1} {$round <= $::env(ECO_CLOCK_ROUNDS)} {incr round} {
  set early {}
  foreach row $rows {
    lassign $row difference launch capture
    if {$difference <= $::env(ECO_CLOCK_TARGET)} {
      break
    }
    dict set early [expr {[dict get $arrival $launch] < [dict get $arrival $capture] ? $launch : $capture}] 1
  }
  if {![dict size $early]} {
    break
  }
  set groups {}
  foreach name [dict keys $early] {
    if {![dict exists $moved $name]} {
      dict set slacks_before $name [register_slacks $name]
    }
    dict lappend groups [get_full_name [get_nets -of_objects [dict get $::pins $name]]] $name
  }
  puts "eco: round $round: [dict size $early] early registers on [dict size $groups] nets"

  dict for {net names} $groups {
    set loads [lmap name $names {dict get $::pins $name}]
    if {[dict exists $delayed $net] && [dict get $delayed $net] ne $net} {
      set target [$block findNet [dict get $delayed $net]]
      foreach load $loads {
        set iterm [[sta::sta_to_db_inst [$load instance]] findITerm [get_property $load lib_pin_name]]
        $iterm disconnect
        $iterm connect $target
      }
      estimate_net [$target getName]
      puts "eco: $net: [llength $names] registers onto [$target getName]"
    } else {
      set xs {}
      set ys {}
      foreach load $loads {
        set box [[sta::sta_to_db_inst [$load instance]] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
      set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins $loads -location $location \
        -buffer_name eco_clock -net_name eco_clock_net
      incr buffers
      set output [get_full_name [get_nets -of_objects [lindex $loads 0]]]
      estimate_net $output
      dict set delayed $net $output
      dict set delayed $output $output
      puts "eco: $net: [llength $names] registers behind a buffer on $output"
    }
    foreach name $names {
      dict set moved $name 1
    }
  }
  set rows [measure "SS after round $round"]
}
puts "eco: $buffers clock delay buffers, [dict size $moved] registers moved"

# RESULT AT SS
foreach row [lrange $rows 0 4] {
  lassign $row difference launch capture
  puts [format "eco:   %.1f ps  %s %s %.1f  %s %s %.1f" $difference $launch [dict get $domain $launch] \
    [dict get $arrival $launch] $capture [dict get $domain $capture] [dict get $arrival $capture]]
}
set listing [open $::env(REPORTS_DIR)/6_0_eco_clock_registers.txt w]
puts $listing "# clock pin, arrival before and after (ps), worst slack into and out of it before (SS setup, SS hold), then after"
foreach name [dict keys $moved] {
  puts $listing [format "%s %.1f %.1f %s %s" $name [dict get $arrival_before $name] [dict get $arrival $name] \
    [slack_text [dict get $slacks_before $name]] [slack_text [register_slacks $name]]]
}
close $listing
slack_report "SS after the clock buffers"

eco_release $before clock
log_cmd write_db $::env(RESULTS_DIR)/6_0_eco_clock.odb
