# Share of each routing layer's track length that the power grid's straps
# take, over the core. A strap takes a track along its own length where the
# strap, widened by the layer's minimum spacing and half a minimum wire,
# covers it. Reads GRID_ODB, prints one line a layer.

read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no track grid on $layer_name"
  }
  set keep_out [expr {[$layer getSpacing] + [$layer getWidth] / 2}]

  # Straps of this layer, as intervals across the routing direction
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set covered {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$vertical} {
          if {[$box getDY] < 4 * [$box getDX]} continue
          lappend covered [list [expr {[$box xMin] - $keep_out}] [expr {[$box xMax] + $keep_out}] [$box getDY]]
        } else {
          if {[$box getDX] < 4 * [$box getDY]} continue
          lappend covered [list [expr {[$box yMin] - $keep_out}] [expr {[$box yMax] + $keep_out}] [$box getDX]]
        }
      }
    }
  }
  set covered [lsort -integer -index 0 $covered]

  if {$vertical} {
    set tracks [$grid getGridX]
    set low [$core xMin]
    set high [$core xMax]
    set track_length [$core dy]
  } else {
    set tracks [$grid getGridY]
    set low [$core yMin]
    set high [$core yMax]
    set track_length [$core dx]
  }
  set total 0
  set taken 0.0
  foreach track $tracks {
    if {$track < $low || $track > $high} continue
    incr total
    set length 0.0
    foreach span $covered {
      if {[lindex $span 0] > $track} break
      if {$track < [lindex $span 1]} {
        set length [expr {$length + [lindex $span 2]}]
      }
    }
    set taken [expr {$taken + min(1.0, $length / $track_length)}]
  }
  if {$total == 0} {
    error "no tracks of $layer_name inside the core"
  }
  puts [format "%s %s: %d tracks, %.1f%% of their length under straps (%d straps)" $layer_name \
    [expr {$vertical ? "vertical" : "horizontal"}] $total [expr {100.0 * $taken / $total}] [llength $covered]]
}
