source $::env(SCRIPTS_DIR)/util.tcl

# DESIGN, PARASITICS AND CONSTRAINTS
# Each session loads one corner alone. With both loaded, a divided clock
# takes the slow corner's latency up to its divider at the fast corner and
# the fast one's at the slow corner, which put crossing paths tens of ps
# off sign-off's figures (u_solver.u_lane.acc_re_other[2] SI: -29.6 ps of
# setup at SS with both corners, +43.1 ps in sign-off).
# The constraints ask for the mean clock arrival, so the parasitics go in
# ahead of them, and again afterwards because the timer keeps the nets'
# reduced models from that first search when set_load changes. Nets that an
# earlier session changed have no parasitics here, which makes their paths
# faster than routed: optimistic for setup and pessimistic for hold.
proc eco_load {odb spef} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  log_cmd read_spef $spef
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(PROJECT_ROOT)/constraints/dpd_func.sdc]
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  log_cmd read_spef $spef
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
