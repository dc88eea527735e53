set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]

# Pins sit on the M4 and M5 tracks (offset 12 nm, pitch 48 nm).
proc on_track {value} {
  return [expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)}]
}

# name[high:low] to its bits in that order
proc expand_bus {word} {
  if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base high low]} {
    return [list $word]
  }
  set step [expr {$high >= $low ? -1 : 1}]
  set names {}
  for {set bit $high} {$bit != $low + $step} {incr bit $step} {
    lappend names "$base\[$bit\]"
  }
  return $names
}

# PIN ORDER FILE
set pin_order_file [file join [file dirname $::env(FLOW_SCRIPTS)] constraints pin_order.txt]
set channel [open $pin_order_file r]
set lines [split [read $channel] \n]
close $channel

set placed {}
foreach line $lines {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] < 6} {
    error "$pin_order_file: too few fields in '$line'"
  }
  set ports [lassign $line group side layer first pitch]
  if {!([dict exists {west M4 east M4 south M5} $side] && [dict get {west M4 east M4 south M5} $side] eq $layer)} {
    error "$pin_order_file: group $group puts $side pins on $layer"
  }

  set position $first
  foreach word $ports {
    foreach name [expand_bus $word] {
      if {[$block findBTerm $name] eq "NULL"} {
        error "$pin_order_file: group $group names $name, which is no port"
      }
      if {[dict exists $placed $name]} {
        error "$pin_order_file: $name is in groups [dict get $placed $name] and $group"
      }
      dict set placed $name $group
      set along [on_track $position]
      switch $side {
        west  { place_pin -pin_name $name -layer M4 -location [list $die_left $along] -pin_size {0.096 0.024} -force_to_die_boundary }
        east  { place_pin -pin_name $name -layer M4 -location [list $die_right $along] -pin_size {0.096 0.024} -force_to_die_boundary }
        south { place_pin -pin_name $name -layer M5 -location [list $along $die_bottom] -pin_size {0.024 0.096} -force_to_die_boundary }
      }
      set position [expr {$position + $pitch}]
    }
  }
}

# Every signal port must have its place in the file, so the stock pin placer
# never runs.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed [$bterm getName]]} {
    error "port [$bterm getName] is not in $pin_order_file"
  }
}
