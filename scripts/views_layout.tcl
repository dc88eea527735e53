foreach name {VIEWS_ODB VIEWS_LEF VIEWS_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views_layout: $name is not set"
  }
}
if {![file exists $::env(VIEWS_ODB)]} {
  error "views_layout: no database $::env(VIEWS_ODB)"
}

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# NETLIST
# Cells without a signal pin (fill, decap, tap) are left out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)

# ABSTRACT
# OpenROAD writes the outline and every pin, with the M9 straps as the VDD
# and VSS pins. Its obstructions end at the highest shape instead of the
# die edge, also cover the Vt implant layers, and on M9 cover the supply
# pins themselves, so they are written again below.
set abstract $::env(VIEWS_LEF).raw
write_abstract_lef -bloat_occupied_layers $abstract
set channel [open $abstract r]
set lines [split [read $channel] \n]
close $channel
set obs_line [lsearch -exact $lines "  OBS"]
if {$obs_line < 0} {
  error "views_layout: $abstract has no OBS section"
}
set head [lrange $lines 0 [expr {$obs_line - 1}]]

foreach bterm [$block getBTerms] {
  if {[lsearch -exact $head "  PIN [$bterm getName]"] < 0} {
    error "views_layout: the abstract has no pin [$bterm getName]"
  }
}
foreach supply {VDD VSS} {
  set first [lsearch -exact $head "  PIN $supply"]
  set last [lsearch -exact $head "  END $supply"]
  if {$first < 0 || $last < 0} {
    error "views_layout: the abstract has no supply pin $supply"
  }
  set layers [lsort -unique [regexp -all -inline {LAYER \S+} [join [lrange $head $first $last] \n]]]
  if {$layers ne {{LAYER M9}}} {
    error "views_layout: supply pin $supply is on $layers, not on the M9 straps"
  }
}

# Die area minus holes, as rectangles: the die is cut into slabs at every
# hole edge, each slab keeps the spans between holes, and a span that
# continues the one below with the same ends extends it.
proc outline_minus {die holes} {
  lassign $die left bottom right top
  set cuts [list $bottom $top]
  foreach hole $holes {
    lappend cuts [lindex $hole 1] [lindex $hole 3]
  }
  set cuts [lsort -integer -unique $cuts]
  set open {}
  set rects {}
  foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
    set spans [list [list $left $right]]
    foreach hole $holes {
      lassign $hole hole_left hole_bottom hole_right hole_top
      if {$hole_bottom >= $high || $hole_top <= $low} {
        continue
      }
      set kept {}
      foreach span $spans {
        lassign $span span_left span_right
        if {$hole_left > $span_left} { lappend kept [list $span_left [expr {min($span_right, $hole_left)}]] }
        if {$hole_right < $span_right} { lappend kept [list [expr {max($span_left, $hole_right)}] $span_right] }
      }
      set spans $kept
    }
    set next {}
    foreach span $spans {
      if {[dict exists $open $span] && [lindex [dict get $open $span] 1] == $low} {
        dict set next $span [list [lindex [dict get $open $span] 0] $high]
      } else {
        dict set next $span [list $low $high]
      }
    }
    dict for {span rows} $open {
      if {![dict exists $next $span] || [lindex [dict get $next $span] 0] != [lindex $rows 0]} {
        lappend rects [list [lindex $span 0] [lindex $rows 0] [lindex $span 1] [lindex $rows 1]]
      }
    }
    set open $next
  }
  dict for {span rows} $open {
    lappend rects [list [lindex $span 0] [lindex $rows 0] [lindex $span 1] [lindex $rows 1]]
  }
  return $rects
}

# OBSTRUCTIONS
# Signals route on M1 to M7 and the grid fills M8, so those layers are
# obstructed over the whole die. Each signal pin keeps a clearance of one
# track pitch (48 nm) on its own layer, so the top level can reach it. M9
# carries only the supply straps, which are the VDD and VSS pins, and is
# left free between them.
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set clearance 48
set obs [list "  OBS"]
set rect_count 0
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8} {
  set holes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        lappend holes [list \
          [expr {max([$box xMin] - $clearance, [lindex $die_box 0])}] \
          [expr {max([$box yMin] - $clearance, [lindex $die_box 1])}] \
          [expr {min([$box xMax] + $clearance, [lindex $die_box 2])}] \
          [expr {min([$box yMax] + $clearance, [lindex $die_box 3])}]]
      }
    }
  }
  lappend obs "    LAYER $layer_name ;"
  foreach rect [outline_minus $die_box $holes] {
    incr rect_count
    lappend obs [format "      RECT %s %s %s %s ;" {*}[lmap value $rect {expr {$value / double($dbu)}}]]
  }
}
lappend obs "  END" "END [$block getName]" "END LIBRARY" ""

set channel [open $::env(VIEWS_LEF) w]
puts -nonewline $channel [join [concat $head $obs] \n]
close $channel
file delete $abstract
puts "views_layout: [llength [$block getBTerms]] pins, $rect_count obstruction rectangles on M1 to M8"
