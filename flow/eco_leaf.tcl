# CLOCK PIN SLEW AT TT
# The sessions before the route time the nets that they changed on
# placement parasitics, so a leaf net that the route rounds laid badly
# shows only here, on the routed database. Its parasitics are sign-off's
# own, from its parasitics check on the last route round's filled database
# (ECO_LEAF_SPEF). OpenRCX's extraction rewrites every wire of the
# database it extracts and drops the wire patches that the router wrote
# (odb's wire decoder counted 158,917 RECT shapes on a filled database of
# the route rounds, and none after extract_parasitics in the same session),
# so the session reads the SPEF and does not extract.
source $::env(FLOW_SCRIPTS)/eco_common.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(ECO_LEAF_SPEF)
log_cmd read_spef $spef
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/dpd_func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
log_cmd read_spef $spef
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(ECO_CLOCK_SLEW_LIMIT)

# Names without the escapes that the database keeps before brackets, as
# sign-off's timing tables write them
proc plain {name} {
  return [string map {\\ ""} $name]
}

# Sign-off holds every register clock pin to 60 ps of slew at TT. In
# release_5 the route rounds laid clknet_leaf_45_clk_smp_regs, whose
# registers stand in two groups on either side of its buffer, so that the
# far group read 88.7 ps at TT (33.8 ps on the route before the stage) and
# missed hold at FF from the late clock. A leaf with a register clock pin
# over the limit gets a second buffer of the same kind, driven from the
# same net as the first and placed among the group that holds the slow
# pins, and that group moves onto it. The group's clock then arrives about
# as early as the sessions before the route took it, on placement
# parasitics. A group whose setup at SS has less room than
# ECO_CLOCK_SETUP_ROOM stays.
set slow {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set name [$net getName]
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} {
      dict lappend slow $name $pin
    }
  }
}
puts "eco: [dict size $slow] clock nets with a register clock pin over $limit ps at TT"

log_cmd remove_fillers
set before [signatures]
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

set buffers 0
dict for {name pins} $slow {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts "eco: $name left as it is: no buffer drives it"
    continue
  }

  # Loads in two groups, split at the widest gap along the longer side of
  # their spread. A net of fewer than four loads is a trunk, and stays.
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  if {[llength $points] < 4} {
    puts "eco: $name left as it is ([llength $points] loads)"
    continue
  }
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set cut 1
  set widest -1.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    set gap [expr {[lindex $points $index $axis] - [lindex $points [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set groups [list [lrange $points 0 [expr {$cut - 1}]] [lrange $points $cut end]]
  set slow_names [lmap pin $pins {plain [get_full_name $pin]}]
  set counts [lmap group $groups {
    llength [lmap point $group {
      set iterm [lindex $point 0]
      if {[plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] ni $slow_names} continue
      set iterm
    }]
  }]
  set pick [expr {[lindex $counts 1] > [lindex $counts 0] ? 1 : 0}]
  set group [lindex $groups $pick]

  # Setup room at SS of the data inputs of the group's registers
  set inputs {}
  foreach point $group {
    set inst [[lindex $point 0] getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SI}} {
        dict set inputs [plain "[$inst getName]/[[$iterm getMTerm] getName]"] 1
      }
    }
  }
  set room [setup_room $inputs]
  set least ""
  dict for {pin slack} $room {
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  if {$least ne "" && $least < $::env(ECO_CLOCK_SETUP_ROOM)} {
    puts [format "eco: %s left as it is: setup at SS into its far group %.1f ps" $name $least]
    continue
  }

  set x 0.0
  set y 0.0
  foreach point $group {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  set count [llength $group]
  set buffer [odb::dbInst_create $block [$driver getMaster] eco_leaf_$buffers]
  set output [odb::dbNet_create $block eco_leaf_net_$buffers]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  foreach point $group {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {round($x / $count * $dbu)}] [expr {round($y / $count * $dbu)}]
  $buffer setPlacementStatus PLACED
  incr buffers
  puts [format "eco: %s: %d of %d loads (%d of %d slow pins) onto eco_leaf_net_%d at (%.1f, %.1f) um, setup at SS into them %s ps" \
    $name $count [llength $points] [lindex $counts $pick] [llength $pins] [expr {$buffers - 1}] \
    [expr {$x / $count}] [expr {$y / $count}] [expr {$least eq "" ? "none" : [format %.1f $least]}]]
}
puts "eco: $buffers leaf buffers"

eco_release $before leaf
log_cmd write_db $::env(RESULTS_DIR)/6_0_eco_leaf.odb
