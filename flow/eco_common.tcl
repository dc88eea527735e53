source $::env(SCRIPTS_DIR)/util.tcl

# DESIGN, PARASITICS AND CONSTRAINTS
# Each session loads one corner alone. With both loaded, a divided clock
# takes the slow corner's latency up to its divider at the fast corner and
# the fast one's at the slow corner, which put crossing paths tens of ps
# off sign-off's figures (u_solver.u_lane.acc_re_other[2] SI: -29.6 ps of
# setup at SS with both corners, +43.1 ps in sign-off).
# The constraints ask for the mean clock arrival, so the parasitics go in
# ahead of them, and again afterwards because the timer keeps the nets'
# reduced models from that first search when set_load changes.
# Nets that an earlier session changed (the lists that eco_release writes)
# are left out of the routed parasitics and estimated from placement, in one
# file with the rest (flow/eco_spef.py), since read_spef drops the
# parasitics that were there before it. Read from the source database's
# SPEF, such a net kept its old network without the moved pins (STA-1651),
# and a new net had none, so the registers behind
# a clock delay buffer read their clock early and their hold hopeful:
# release_3's FF session saw u_clocks.u_core_sync.sync_reset_n above the
# moved-clock margin of 13 ps, and sign-off read -9.2 ps there.
proc eco_changed_nets {} {
  set names {}
  foreach file [lsort [glob -nocomplain $::env(REPORTS_DIR)/6_0_eco_*_nets.txt]] {
    if {[string match *_route_nets.txt $file]} {
      continue
    }
    set listing [open $file]
    foreach name [split [read $listing] \n] {
      if {$name ne ""} {
        dict set names $name 1
      }
    }
    close $listing
  }
  return [dict keys $names]
}

proc eco_load {odb spef {sdc dpd_func.sdc}} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set changed [eco_changed_nets]
  set copy ""
  if {[llength $changed]} {
    set listing $::env(OBJECTS_DIR)/6_0_eco_changed_nets.txt
    set handle [open $listing w]
    puts $handle [join $changed \n]
    close $handle
    set estimate $::env(OBJECTS_DIR)/6_0_eco_estimate.spef
    set copy $::env(OBJECTS_DIR)/6_0_eco_session.spef
    log_cmd estimate_parasitics -placement -spef_file $estimate
    exec python3 $::env(FLOW_SCRIPTS)/eco_spef.py $spef $listing $estimate $copy >@ stdout
    file delete $estimate
    set spef $copy
    puts "eco: [llength $changed] nets changed by earlier sessions take placement parasitics"
  }
  log_cmd read_spef $spef
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(PROJECT_ROOT)/constraints/$sdc]
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  log_cmd read_spef $spef
  if {$copy ne ""} {
    file delete $copy
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

# Slack in ps of one endpoint, or nothing where it has no such check
proc endpoint_slack {name side} {
  sta::redirect_string_begin
  report_checks -path_delay $side -to [get_pins $name] -format end
  set text [sta::redirect_string_end]
  if {[regexp -line {\s(-?[0-9.]+)\s+\((?:VIOLATED|MET)\)$} $text -> slack]} {
    return $slack
  }
  return ""
}

# Endpoints under a slack, as a dict of pin and slack in ps
proc endpoints_under {side limit} {
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit -format end
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $line -> pin slack]} {
      dict set found $pin $slack
    }
  }
  return $found
}

# Setup slack in ps at SS of the given endpoints. The setup session writes
# the endpoints under 100 ps of its own result, which covers the clock
# session's moves, so a later session reads that table and gives 100 ps to
# an endpoint that it does not list. Without it, sign-off's table of the
# source database serves.
proc setup_room {endpoints} {
  set room {}
  set session $::env(RESULTS_DIR)/6_0_eco_setup_slack.txt
  if {[file exists $session]} {
    set table [open $session]
    while {[gets $table line] >= 0} {
      lassign $line pin slack
      if {[dict exists $endpoints $pin]} {
        dict set room $pin $slack
      }
    }
    close $table
    foreach pin [dict keys $endpoints] {
      if {![dict exists $room $pin]} {
        dict set room $pin 100.0
      }
    }
    return $room
  }
  set table [open $::env(ECO_SIGNOFF_DIR)/timing/func/SS/sta.tsv]
  while {[gets $table line] >= 0} {
    lassign [split $line \t] kind side check port slack pin
    if {$kind eq "slack" && $check eq "setup" && [dict exists $endpoints $pin]} {
      dict set room $pin [expr {$slack * 1000.0}]
    }
  }
  close $table
  return $room
}

# A delay buffer goes in beside each short endpoint's pin, one at a time,
# until the endpoint has the margin. repair_timing -hold is not used: with
# one corner loaded it would weigh setup at that corner only. A BUFx2 in
# front of a feedback port register took 29 ps at SS on release_1, so an
# endpoint gets one buffer for every 29 ps of setup at SS above
# ECO_SETUP_KEEP, and three at most. An endpoint without a functional setup
# check at SS (a scan input in shift mode) may take three.
proc hold_buffers {short room margin {wide {}}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffers 0
  dict for {pin slack} $short {
    if {[dict exists $room $pin]} {
      set setup [format %.1f [dict get $room $pin]]
      set allowed [expr {min(3, int(([dict get $room $pin] - $::env(ECO_SETUP_KEEP)) / 29.0))}]
    } else {
      set setup none
      set allowed 3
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
    set target [expr {[dict exists $wide $pin] ? [dict get $wide $pin] : $margin}]
    while {$now < $target && $count < $allowed} {
      insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $load -location $location \
        -buffer_name eco_hold -net_name eco_hold_net
      incr count
      incr buffers
      set now [endpoint_slack $pin min]
    }
    puts [format "eco: %s: hold %.1f ps, %.1f ps after %d buffers (setup at SS %s ps before)" \
      $pin $slack $now $count $setup]
  }
  return $buffers
}

# HOLD ON MOVED CLOCKS
# A clock net that the clock session changed has no parasitics in a later
# session, so the registers on it read their clock early and their hold
# hopeful. On eco_p3 seven such endpoints passed the FF session with 3 ps
# and missed by up to 2.95 ps at sign-off. The endpoints under the wider
# margin whose instance has a pin on such a net are returned with that
# margin, to be held to it.
proc moved_clock_endpoints {short wide_margin} {
  set file $::env(REPORTS_DIR)/6_0_eco_clock_nets.txt
  if {![file exists $file]} {
    return {}
  }
  set listing [open $file]
  set clock_nets {}
  foreach name [split [read $listing] \n] {
    if {$name ne ""} {
      dict set clock_nets $name 1
    }
  }
  close $listing
  set wide {}
  dict for {pin slack} $short {
    set inst [sta::sta_to_db_inst [[get_pins $pin] instance]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
        dict set wide $pin $wide_margin
        break
      }
    }
  }
  return $wide
}

# Endpoints to repair: those under the margin, and those on moved clocks
# under the wider margin, with the wider margin of each of the latter
proc hold_endpoints {margin wide_margin where} {
  set short [endpoints_under min $wide_margin]
  set wide [moved_clock_endpoints $short $wide_margin]
  dict for {pin slack} $short {
    if {$slack >= $margin && ![dict exists $wide $pin]} {
      dict unset short $pin
    }
  }
  puts "eco: [dict size $short] endpoints to repair $where: [expr {[dict size $short] - [dict size $wide]}] under $margin ps, [dict size $wide] on moved clocks under $wide_margin ps"
  return [list $short $wide]
}

# SLOW NETS
# Design repair sees no slew miss in these sessions: it takes its own wire
# estimate, not the loaded parasitics (EST-0027), and that estimate fell
# short of sign-off's extraction on route_p's long enable nets. Each net
# whose loads come within the margin of the limit therefore gets its loads
# split in two halves along the longer side of their spread, each half
# behind a new buffer of the driver's kind placed at the half's centre.
proc split_slow_nets {limit buffer} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      set net [get_nets -of_objects [get_pins $pin]]
      dict set nets [get_full_name $net] 1
    }
  }
  set split 0
  foreach name [dict keys $nets] {
    set net [get_nets $name]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] < 4 || [llength [get_ports -quiet -of_objects $net]] > 0} {
      puts "eco: $name left as it is ([llength $loads] loads)"
      continue
    }
    set points {}
    foreach load $loads {
      set iterm [[sta::sta_to_db_inst [$load instance]] findITerm [lindex [split [get_full_name $load] /] end]]
      set box [$iterm getBBox]
      lappend points [list $load [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set xs [lsort -real [lmap point $points {lindex $point 1}]]
    set ys [lsort -real [lmap point $points {lindex $point 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set points [lsort -real -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set cell $buffer
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1 && [string match BUF* [get_property [$driver instance] ref_name]]} {
      set cell [get_property [$driver instance] ref_name]
    }
    foreach group [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
      set x 0.0
      set y 0.0
      foreach point $group {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
      }
      set count [llength $group]
      insert_buffer -buffer_cell $cell -load_pins [lmap point $group {lindex $point 0}] \
        -location [list [expr {$x / $count}] [expr {$y / $count}]] -buffer_name eco_split -net_name eco_split_net
    }
    puts "eco: $name: [llength $loads] loads split in two halves of [expr {[llength $points] - $half}] and $half"
    incr split
  }
  return $split
}

proc slack_report {when} {
  foreach side {max min} {
    puts [format "eco: %s: worst %s slack %.1f ps, %d endpoints under 0" $when \
      [expr {$side eq "max" ? "setup" : "hold"}] [expr {[sta::worst_slack_cmd $side] * 1e12}] \
      [dict size [endpoints_under $side 0]]]
  }
}

# CHANGES
# Each instance's master and connections, to find what a session changed
proc signature {inst} {
  set words [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend words [[$iterm getMTerm] getName]=[$net getName]
    }
  }
  return $words
}

proc signatures {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [signature $inst]
  }
  return $found
}

# A master without its threshold voltage. The flavors of a cell share
# their layout above the implant, so a cell swapped between them keeps its
# place and its wires.
proc flavor {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} base
  return $base
}

# Legalizes the new and resized cells, with every other placed cell locked,
# takes the wires off each net whose pins changed and routes those nets
# globally again. The detailed router later takes their guides from the
# database, and keeps every other net's wires. A cell that only changed
# connections (a load behind a new buffer, a pin swap) stays in place and
# gives up only the nets that changed, so that a macro behind a hold buffer
# keeps the wires of its other pins. A cell swapped to another threshold
# voltage keeps its place and its wires here, but the incremental global
# route still takes the wires off its nets (81 nets on route_j's database).
proc eco_release {before step} {
  set block [ord::get_db_block]
  set changed {}
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [signature $inst]
    if {![dict exists $before $name]} {
      set kind new
      set touched [lrange $now 1 end]
    } elseif {[dict get $before $name] eq $now} {
      continue
    } elseif {[flavor [lindex [dict get $before $name] 0]] ne [flavor [lindex $now 0]]} {
      set kind resized
      set touched [concat [lrange [dict get $before $name] 1 end] [lrange $now 1 end]]
    } else {
      set kind [expr {[lindex [dict get $before $name] 0] eq [lindex $now 0] ? "rewired" : "swapped"}]
      set old [lrange [dict get $before $name] 1 end]
      set touched [concat [lmap word $old { if {$word in $now} continue; set word }] \
        [lmap word [lrange $now 1 end] { if {$word in $old} continue; set word }]]
    }
    dict set changed $name $kind
    foreach word $touched {
      dict set nets [lindex [split $word =] end] 1
    }
  }
  dict for {name words} $before {
    if {[$block findInst $name] eq "NULL"} {
      dict set changed $name removed
      foreach word [lrange $words 1 end] {
        dict set nets [lindex [split $word =] end] 1
      }
    }
  }

  set changes [open $::env(REPORTS_DIR)/6_0_eco_changes.txt a]
  dict for {name kind} $changed {
    set inst [$block findInst $name]
    set was [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 0] : "-"}]
    puts $changes [format "%s %s %s %s %s" $step $kind $name $was [expr {$inst eq "NULL" ? "-" : [[$inst getMaster] getName]}]]
  }
  close $changes
  puts "eco: $step: [dict size $changed] instances changed, [dict size $nets] nets to route again"
  set listing [open $::env(REPORTS_DIR)/6_0_eco_${step}_nets.txt w]
  puts $listing [join [dict keys $nets] \n]
  close $listing

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {!([dict exists $changed $name] && [dict get $changed $name] in {new resized}) && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_${step}_congestion.rpt
}
