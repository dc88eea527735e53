source $::env(FLOW_SCRIPTS)/floorplan_geometry.tcl

# Bits of each bus, most significant first
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) < ($bit_b eq "" ? 0 : $bit_b) ? 1 : -1}]
}

# Pins sit on the M4 and M5 tracks (offset 12 nm, pitch 48 nm).
proc on_track {value} {
  return [expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)}]
}

# Places a group evenly between two positions along a side, first name first
proc place_side {names side from to} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_left [expr {[$die xMin] / double($dbu)}]
  set die_right [expr {[$die xMax] / double($dbu)}]
  set die_bottom [expr {[$die yMin] / double($dbu)}]
  set count [llength $names]
  set step [expr {($to - $from) / double($count + 1)}]
  set position [expr {$from + $step}]
  foreach name $names {
    switch $side {
      west  { place_pin -pin_name $name -layer M4 -location [list $die_left [on_track $position]] -pin_size {0.096 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_right [on_track $position]] -pin_size {0.096 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list [on_track $position] $die_bottom] -pin_size {0.024 0.096} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

# WEST: TRANSMIT
# Top to bottom, lane A then lane B, over the depth of the table block.
set lane_middle [expr {($core_top + $lane_bottom) / 2}]
place_side [ports tx_a_data*] west [expr {$core_top - 1}] [expr {$lane_middle + 1}]
place_side [ports tx_valid] west [expr {$lane_middle + 1}] [expr {$lane_middle - 1}]
place_side [ports tx_b_data*] west [expr {$lane_middle - 1}] [expr {$lane_bottom + 1}]

# EAST: DAC, CLOCK AND RESET, FEEDBACK
set east_middle [expr {($core_top + $band_boundary) / 2}]
place_side [ports dac_a_data*] east [expr {$core_top - 1}] [expr {$east_middle + 0.5}]
place_side [ports dac_b_data*] east [expr {$east_middle - 0.5}] [expr {$band_boundary + 1}]
place_side [list clk_smp rst_n] east [expr {$band_boundary + 1}] [expr {$band_boundary - 1}]
set south_middle [expr {($band_boundary + $core_bottom) / 2}]
place_side [ports fb_a_data*] east [expr {$band_boundary - 1}] [expr {$south_middle + 0.5}]
place_side [ports fb_b_data*] east [expr {$south_middle - 0.5}] [expr {$core_bottom + 1}]

# SOUTH: APB FROM THE WEST, THEN TEST
# Macros stand on the south edge, so the pins share out the stretches
# between their halos.
set free [list [list [expr {$core_left + 1}] [expr {$core_right - 1}]]]
dict for {key site} $macro_sites {
  lassign $site x y orient
  if {$y > $core_bottom + 0.001} {
    continue
  }
  lassign [macro_size [lindex [split $key ,] 0]] width height
  set cut_left [expr {$x - $halo}]
  set cut_right [expr {$x + $width + $halo}]
  set kept {}
  foreach span $free {
    lassign $span left right
    if {$cut_left > $left} { lappend kept [list $left [expr {min($right, $cut_left)}]] }
    if {$cut_right < $right} { lappend kept [list [expr {max($left, $cut_right)}] $right] }
  }
  set free [lsort -real -index 0 $kept]
}

set south_pins [concat pclk presetn psel penable pwrite [ports paddr*] [ports pwdata*] \
  [ports prdata*] pready pslverr test_mode scan_en]
foreach scan_input [lreverse [ports scan_in*]] scan_output [lreverse [ports scan_out*]] {
  lappend south_pins $scan_input $scan_output
}

set free_length 0.0
foreach span $free {
  set free_length [expr {$free_length + [lindex $span 1] - [lindex $span 0]}]
}
set step [expr {$free_length / ([llength $south_pins] + 1)}]
set walked $step
foreach name $south_pins {
  set distance $walked
  foreach span $free {
    lassign $span left right
    if {$distance <= $right - $left} {
      place_side [list $name] south [expr {$left + $distance - 1}] [expr {$left + $distance + 1}]
      break
    }
    set distance [expr {$distance - ($right - $left)}]
  }
  set walked [expr {$walked + $step}]
}

# Every port must have its place here, so the stock pin placer never runs.
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}
