# Holds the placed design and the flow's settings to the floorplan and scan
# targets. Every miss is printed, and any miss exits with status 1.

set misses 0
proc miss {text} {
  global misses
  puts "MISS: $text"
  incr misses
}
proc pass {text} {
  puts "ok: $text"
}
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# FLOW SETTINGS
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

foreach name {DIE_AREA CORE_AREA} {
  if {![dict exists $settings $name]} {
    miss "flow setting $name is not set, so the outline follows the netlist"
  } else {
    pass "flow setting $name = [dict get $settings $name]"
  }
}

foreach {name wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $wanted} {
    miss "flow setting $name is not $wanted"
  } else {
    pass "flow setting $name = $wanted"
  }
}

# UTILIZATION AT THE FLOORPLAN
# Cells and macros over the core, before taps and repair
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOW_RESULTS)/2_1_floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]
set core [$floorplan getCoreArea]
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set aspect [expr {[$core dx] / double([$core dy])}]
if {abs($utilization - 54.0) > 1.0} {
  miss [format "starting utilization %.1f%%, not 54%%" $utilization]
} else {
  pass [format "starting utilization %.1f%%" $utilization]
}
if {abs($aspect - 1.2) > 0.02} {
  miss [format "core aspect %.3f, not 1.2" $aspect]
} else {
  pass [format "core aspect %.3f" $aspect]
}

# PLACED DESIGN
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
puts [format "core %.1f by %.1f um" [microns [$core dx]] [microns [$core dy]]]

# PIN SIDES
# The edge of each port comes from the port table of the interface reference.
set reference [open doc/interface.rst]
set lines [split [read $reference] \n]
close $reference
set rules [lsearch -all -regexp $lines {^=+ =+ =+ }]
set columns {}
foreach span [regexp -all -inline -indices {=+} [lindex $lines [lindex $rules 0]]] {
  lappend columns $span
}
set port_edges {}
set edge ""
for {set index [expr {[lindex $rules 1] + 1}]} {$index < [lindex $rules 2]} {incr index} {
  set line [lindex $lines $index]
  set ports [string range $line {*}[lindex $columns 0]]
  set side [string trim [string range $line {*}[lindex $columns 2]]]
  if {[string trim $ports] eq ""} {
    continue
  }
  if {$side ne ""} {
    set edge $side
  }
  foreach {- name} [regexp -all -inline {``([a-z_]+)} $ports] {
    dict set port_edges $name $edge
  }
}
if {[dict size $port_edges] < 20} {
  miss "the port table of the interface reference was not read"
}

set wrong_side 0
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} base
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  if {![dict exists $port_edges $base]} {
    miss "port $name is not in the port table"
  } elseif {[dict get $port_edges $base] ne $side} {
    miss "port $name is on the $side edge, not [dict get $port_edges $base]"
    incr wrong_side
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {![regexp {^M[1-7]$} $layer]} {
    miss "port $name is on $layer"
  }
}
if {$wrong_side == 0} {
  pass "$signal_ports ports on their edges"
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  miss "[llength $macros] macros, not 8"
}

set channel [expr {round(15.0 * $dbu)}]
set halo [expr {round(2.0 * $dbu)}]
set orientations {fakeregfile_128x64 R0 fakeregfile_64x64 MY fakeram_256x128 {R0 MY} fakeram7_128x64 {R0 MY}}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set halo_boxes {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box [box_list [$inst getBBox]]
  lassign $box x1 y1 x2 y2

  if {$orient ni [dict get $orientations $master]} {
    miss "$name ($master) is $orient, not [join [dict get $orientations $master] { or }]"
  }
  if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
    miss "$name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$name is not fixed"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_list [$other getBBox]]]} {
      miss "$name overlaps [$other getName]"
    }
  }

  # Pins are on the west edge at R0 and on the east edge at MY.
  if {$orient eq "MY"} {
    set clear [list $x2 $y1 [expr {$x2 + $channel}] $y2]
  } else {
    set clear [list [expr {$x1 - $channel}] $y1 $x1 $y2]
  }
  if {[lindex $clear 0] < [$core xMin] || [lindex $clear 2] > [$core xMax]} {
    miss "$name has less than 15 um to the core edge at its pins"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $clear [box_list [$other getBBox]]]} {
      miss "[$other getName] stands in the pin channel of $name"
    }
  }

  set keep_out [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_list [$blockage getBBox]] bx1 by1 bx2 by2
    if {![$blockage isSoft] && $bx1 <= [lindex $keep_out 0] && $by1 <= [lindex $keep_out 1] \
        && $bx2 >= [lindex $keep_out 2] && $by2 >= [lindex $keep_out 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    miss "$name has no placement blockage over its 2 um halo"
  }
  lappend halo_boxes $keep_out
}

# Table block at about a fifth of the width, own tables west of cross tables
set core_width [$core dx]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set x [expr {[[$inst getBBox] xMin] - [$core xMin]}]
  if {$master eq "fakeregfile_128x64" && abs($x - 0.2 * $core_width) > 0.05 * $core_width} {
    miss [format "own table [$inst getName] at %.1f um, not near a fifth of the width" [microns $x]]
  }
  if {$master in {fakeram_256x128 fakeram7_128x64} && [[$inst getBBox] yMin] != [$core yMin]} {
    miss "[$inst getName] does not stand on the south edge"
  }
}

# Global placement is not legal yet, so cells in halos count only after
# detailed placement.
set legalized [expr {![string match *3_3_place_gp* $::env(FLOORPLAN_ODB)]}]
set intruders 0
foreach inst [expr {$legalized ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    continue
  }
  set box [box_list [$inst getBBox]]
  foreach keep_out $halo_boxes {
    if {[overlaps $box $keep_out]} {
      incr intruders
      break
    }
  }
}
if {$intruders} {
  miss "$intruders cells inside macro halos"
} elseif {!$legalized} {
  puts "note: cells in macro halos are not judged before detailed placement"
}
if {$misses == 0} {
  pass "8 macros legal, oriented, with channels and halos"
}

# SCAN CHAINS
# Each chain runs from scan_in[i] to scan_out[i] through SI and QN, within
# one clock domain, found by tracing the clock pin back to its source.
set clock_sources {clk_smp clk_smp u_clocks.u_half_mux.u_mux clk_half u_clocks.u_qtr_mux.u_mux clk_qtr u_clocks.u_apb_mux.u_mux pclk}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_domain {inst} {
  global clock_sources
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [dict get $clock_sources [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return undriven
    }
    set source [$driver getInst]
    if {[dict exists $clock_sources [$source getName]]} {
      return [dict get $clock_sources [$source getName]]
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return "[$source getName]"
    }
  }
  return unclocked
}

# The scan input pin on a net, looking through buffers and the hold
# repair's delay buffers (HB*), which the repair also puts on port nets
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|HB)} [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set found [next_scan_input [[[$iterm getInst] findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# The flop that a flop's output feeds, through inverters or buffers
proc fed_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "D" && [regexp {^(SDF|DFF)} [$master getName]]} {
        return [$iterm getInst]
      }
      if {[regexp {^(INV|BUF|HB)} [$master getName]] && $pin eq "A"} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|HB)} [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
      if {[reaches_port [[[$iterm getInst] findITerm Y] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

set chains_per_domain {}
set chain_count 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  incr chain_count
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set domains {}
  set length 0
  set last ""
  while {1} {
    set scan_input [next_scan_input $net]
    if {$scan_input eq ""} {
      break
    }
    set inst [$scan_input getInst]
    if {[dict get $scan_flops [$inst getName]]} {
      miss "chain $chain meets [$inst getName] a second time"
      break
    }
    dict set scan_flops [$inst getName] 1
    if {$last ne "" && [string match *stage1_q* [$last getName]] && [fed_flop $last] ne $inst} {
      miss "chain $chain leaves synchronizer stage [$last getName] for [$inst getName]"
    }
    set domain [clock_domain $inst]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set last $inst
    set net [[$inst findITerm QN] getNet]
    incr length
  }
  if {![reaches_port $net "scan_out\[$chain\]"]} {
    miss "chain $chain does not end on scan_out\[$chain\]"
  }
  if {$last ne "" && [string match *stage1_q* [$last getName]]} {
    miss "chain $chain ends on synchronizer stage [$last getName]"
  }
  if {[llength $domains] != 1} {
    miss "chain $chain has $length flops in domains [join $domains {, }]"
  } else {
    dict incr chains_per_domain [lindex $domains 0]
    puts "chain $chain: [lindex $domains 0], $length flops"
  }
}
if {$chain_count != 16} {
  miss "$chain_count scan chains, not 16"
}
set left_out 0
dict for {name stitched} $scan_flops {
  if {!$stitched} {
    incr left_out
  }
}
if {$left_out} {
  miss "$left_out scan flops are on no chain"
}
dict for {domain count} $chains_per_domain {
  pass "$count chains on $domain"
}

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
