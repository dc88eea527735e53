source $::env(SCRIPTS_DIR)/util.tcl
set round $::env(ECO_ROUTE_ROUND)
log_cmd read_db $::env(ECO_ROUTE_INPUT)
set block [ord::get_db_block]

# NETS OF THE LAST ROUND'S VIOLATIONS
# A round after the first takes the wires off every signal net that a
# violation of the round before names, held neighbours included, and routes
# them globally again, so that the router can move both sides. On route_p's
# database the first round left one end-of-line spacing conflict between a
# new hold buffer net and a held net, which the router could not move.
# The names come from the router's report of the round before, or, after a
# round that the router left clean, from ECO_ROUTE_RELEASE: the nets that
# sign-off's routing check named (flow/eco_rules.py). The router does not
# hold a new wire to the corner spacing rule against held wiring, so those
# misses show only there (eco_p3, eco_p4); once both nets are the router's
# own, it checks the rule between them.
if {$round > $::env(ECO_ROUTE_FIRST)} {
  set names {}
  if {[info exists ::env(ECO_ROUTE_RELEASE)] && $::env(ECO_ROUTE_RELEASE) ne ""} {
    set report [open $::env(ECO_ROUTE_RELEASE)]
    foreach line [split [read $report] \n] {
      if {[string trim $line] ne ""} {
        dict set names [string trim $line] 1
      }
    }
    close $report
    puts "eco: round $round: nets from $::env(ECO_ROUTE_RELEASE)"
  } else {
    set report [open $::env(REPORTS_DIR)/6_0_eco_route_drc_[expr {$round - 1}].rpt]
    foreach line [split [read $report] \n] {
      if {[regexp {^\s*srcs:} $line]} {
        foreach word [lrange $line 1 end] {
          if {[string match net:* $word]} {
            dict set names [string range $word 4 end] 1
          }
        }
      }
    }
    close $report
  }
  # A round that starts from a filled database takes the filler cells out
  # first; they go back after the route.
  log_cmd remove_fillers
  set released {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend released $net
    }
  }
  if {[llength $released] == 0} {
    error "eco: round $round: no signal net in the violations of the round before"
  }
  source $::env(FASTROUTE_TCL)
  log_cmd global_route -start_incremental
  foreach net $released {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  log_cmd global_route -end_incremental
  puts "eco: round $round: [llength $released] nets of the last violations released: [lmap net $released {$net getName}]"
}

# NETS TO ROUTE AND NETS HELD
# The router's first pass visits every tile of the die, loads each routed
# net there as its own routing and keeps it until a quarter of the die is
# done, however few nets are open. On release_1 that ran out of 16 GB at
# 20% of the pass. Every net that keeps its wires is therefore held as
# special wiring (fixed shapes that the router only avoids) and gives up its
# guides, so that the router neither loads it nor rips it up. Its own wire
# is detached meanwhile, because the router deletes every regular wire when
# it writes its result, and is attached again afterwards, unchanged.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set open {}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend open [$net getName]
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y COREWIRE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
      }
    }
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  lappend held $net $wire $guides
}
puts "eco: round $round: [llength $open] nets to route, [expr {[llength $held] / 3}] nets held"

# The pins' access points of the routed run go too. Pin access gives none to
# the pins of held nets, and the router stopped while writing its own back
# (DRT-0300) on an instance whose held pins kept the old ones.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
set listing [open $::env(REPORTS_DIR)/6_0_eco_route_nets.txt [expr {$round > 1 ? "a" : "w"}]]
puts $listing [join $open \n]
close $listing

# DETAILED ROUTE
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/6_0_eco_maze.log \
  -droute_end_iter $::env(ECO_ROUTE_ITER) -verbose 1
set violations [detailed_route_num_drvs]

# RELEASE OF THE HELD NETS
# Their guides go back too, for the incremental global route of a later
# round.
foreach {net wire guides} $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via_layer box congested jumper term
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $term
  }
}

puts "eco: round $round: $violations violations after detailed route"
file copy -force $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt $::env(REPORTS_DIR)/6_0_eco_route_drc_$round.rpt
if {$violations > 0} {
  log_cmd write_db $::env(RESULTS_DIR)/6_0_eco_route.odb
  if {$round >= $::env(ECO_ROUTE_ROUNDS)} {
    error "eco: the detailed route left $violations violations after $round rounds"
  }
  exit
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# FILL
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
