source $::env(SCRIPTS_DIR)/util.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_0_eco_hold.odb
set block [ord::get_db_block]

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
  $wire detach
  $net clearGuides
  $net setSpecial
  lappend held $net $wire
}
puts "eco: [llength $open] nets to route, [expr {[llength $held] / 2}] nets held"

# The pins' access points of the routed run go too. Pin access gives none to
# the pins of held nets, and the router stopped while writing its own back
# (DRT-0300) on an instance whose held pins kept the old ones.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
set listing [open $::env(REPORTS_DIR)/6_0_eco_route_nets.txt w]
puts $listing [join $open \n]
close $listing

# DETAILED ROUTE
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/6_0_eco_maze.log \
  -droute_end_iter $::env(ECO_ROUTE_ITER) -verbose 1
set violations [detailed_route_num_drvs]

# RELEASE OF THE HELD NETS
foreach {net wire} $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
}

puts "eco: $violations violations after detailed route"
if {$violations > 0} {
  error "eco: the detailed route left $violations violations"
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
