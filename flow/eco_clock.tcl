# CROSSING LATENCIES AT SS
source $::env(FLOW_SCRIPTS)/eco_common.tcl
eco_load $::env(ECO_INPUT_ODB) $::env(ECO_SIGNOFF_DIR)/parasitics/SS.spef
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target $::env(ECO_CLOCK_TARGET)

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

proc arrivals {} {
  sta::find_timing
  set found {}
  dict for {name pin} $::pins {
    dict set found $name [clock_arrival $pin]
  }
  return $found
}

# Pairs between clk_smp and a divided clock with their difference, worst
# first, and the summary line
proc crossing_rows {when} {
  global pairs arrival domain target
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
    incr over_target [expr {[lindex $row 0] > $target}]
    incr over_limit [expr {[lindex $row 0] > 40.0}]
  }
  puts [format "eco: %s: %d crossing pairs, worst %.1f ps, %d over %s ps, %d over 40 ps" $when [llength $rows] \
    [lindex $rows 0 0] $over_target $target $over_limit]
  foreach row [lrange $rows 0 4] {
    lassign $row difference launch capture
    puts [format "eco:   %.1f ps  %s %s %.1f  %s %s %.1f" $difference $launch [dict get $domain $launch] \
      [dict get $arrival $launch] $capture [dict get $domain $capture] [dict get $arrival $capture]]
  }
  return $rows
}

slack_report "SS before"
set pins {}
set pairs [crossing_pairs]
set routed [arrivals]
set arrival [dict map {name found} $routed {lindex $found 1}]
set domain [dict map {name found} $routed {lindex $found 0}]
set rows [crossing_rows "SS before"]

# Worst setup slack in ps of the paths out of a register, taken with the
# routed parasitics for the early side of every pair within 15 ps of the
# target (a register can come up to 9 ps earlier once its leaf is lighter)
proc setup_out {name} {
  set slack ""
  foreach path_end [find_timing_paths -from [[dict get $::pins $name] instance] -path_delay max \
      -group_path_count 1 -endpoint_path_count 1] {
    set value [expr {[$path_end slack] * 1e12}]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

set setup_before {}
foreach row $rows {
  lassign $row difference launch capture
  if {$difference <= $target - 15.0} {
    break
  }
  set name [expr {[dict get $arrival $launch] < [dict get $arrival $capture] ? $launch : $capture}]
  if {![dict exists $setup_before $name]} {
    dict set setup_before $name [setup_out $name]
  }
}

# DELAY BUFFERS
# The earlier register of each pair over the target moves behind a delay
# buffer placed among the early registers of its leaf net. Each round
# measures again, and moves the registers that are now over the target onto
# their leaf's buffer, or behind a further buffer in series if they are on
# one already. A register with less setup slack out of it than
# ECO_CLOCK_SETUP_ROOM stays where it is, since the buffer delays its
# launch by about 20 to 30 ps at SS.
log_cmd remove_fillers
set before [signatures]
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

# Changed nets have no routed parasitics in this session, and a leaf net
# that gives up registers keeps the routed parasitics of all its old wire.
# With those, the registers left on a leaf read 1 to 2 ps earlier, where
# placement parasitics of the changed nets read up to 9 ps (route_p,
# clknet_leaf_2_clk_smp_regs). Arrivals after an edit are therefore the
# routed ones plus the change that placement parasitics of every net give.
# The estimate is taken after the fillers are gone, and the buffers of a
# round go in ahead of the moves onto them: insert_buffer stops with
# EST-0104 on nets that changed since the last estimate.
estimate_parasitics -placement
set estimated_before [arrivals]

set arrival_before $arrival
set moved {}
set kept {}
set delayed {}
set buffers 0
for {set round 1} {$round <= $::env(ECO_CLOCK_ROUNDS)} {incr round} {
  set groups {}
  foreach row $rows {
    lassign $row difference launch capture
    if {$difference <= $target} {
      break
    }
    set name [expr {[dict get $arrival $launch] < [dict get $arrival $capture] ? $launch : $capture}]
    if {[dict exists $kept $name] || [dict exists $groups $name]} {
      continue
    }
    if {![dict exists $setup_before $name]} {
      error "eco: $name was not early by [expr {$target - 15.0}] ps before the buffers"
    }
    set room [dict get $setup_before $name]
    if {$room ne "" && $room < $::env(ECO_CLOCK_SETUP_ROOM)} {
      puts [format "eco: %s stays: setup out of it %.1f ps" $name $room]
      dict set kept $name 1
      continue
    }
    dict set groups $name [get_full_name [get_nets -of_objects [dict get $::pins $name]]]
  }
  if {![dict size $groups]} {
    break
  }
  set nets {}
  dict for {name net} $groups {
    dict lappend nets $net $name
  }
  puts "eco: round $round: [dict size $groups] early registers on [dict size $nets] nets"

  set onto {}
  dict for {net names} $nets {
    set loads [lmap name $names {dict get $::pins $name}]
    if {[dict exists $delayed $net] && [dict get $delayed $net] ne $net} {
      dict set onto $net $names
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
      dict set delayed $net $output
      dict set delayed $output $output
      puts "eco: $net: [llength $names] registers behind a buffer on $output"
    }
  }
  dict for {net names} $onto {
    set output [$block findNet [dict get $delayed $net]]
    foreach name $names {
      set load [dict get $::pins $name]
      set iterm [[sta::sta_to_db_inst [$load instance]] findITerm [get_property $load lib_pin_name]]
      $iterm disconnect
      $iterm connect $output
    }
    puts "eco: $net: [llength $names] registers onto [$output getName]"
  }
  foreach name [dict keys $groups] {
    dict set moved $name 1
  }

  estimate_parasitics -placement
  set estimated [arrivals]
  dict for {name found} $estimated {
    dict set arrival $name [expr {[dict get $arrival_before $name] + [lindex $found 1] \
      - [lindex [dict get $estimated_before $name] 1]}]
  }
  set rows [crossing_rows "SS after round $round"]
}
puts "eco: $buffers clock delay buffers, [dict size $moved] registers moved, [dict size $kept] kept for setup"

# RESULT
set listing [open $::env(REPORTS_DIR)/6_0_eco_clock_registers.txt w]
puts $listing "# clock pin, arrival at SS before and after, worst setup slack out of it before (ps)"
foreach name [dict keys $moved] {
  set room [dict get $setup_before $name]
  puts $listing [format "%s %.1f %.1f %s" $name [dict get $arrival_before $name] [dict get $arrival $name] \
    [expr {$room eq "" ? "-" : [format %.1f $room]}]]
}
close $listing

eco_release $before clock
log_cmd write_db $::env(RESULTS_DIR)/6_0_eco_clock.odb
