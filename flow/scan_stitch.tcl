# SCAN CHAINS
# The scan flops are stitched by location into 16 chains, each within one
# functional clock domain (clk_corr counts as clk_half and clk_solve as
# clk_qtr). A synchronizer's stages stay together and in order, so a chain
# never ends on a first stage and a first stage feeds only its second. The
# flops have QN only, so each chain inverts at every stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set band_height [expr {10.0 * $dbu}]

# Domains of the scan flops
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [sta::get_name [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0]]
  if {[llength [get_property [get_pins [$inst getName]/CLK] clocks]] != 1} {
    error "scan flop [$inst getName] is not on exactly one clock"
  }
  dict lappend domains $clocks $inst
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
      if {[regexp {^(INV|BUF)} [$master getName]] && $pin eq "A"} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Units, a synchronizer's stages as one. Its first stage is found by name,
# the second by what the first one feeds.
proc stitch_units {insts} {
  set seconds {}
  set units {}
  foreach inst $insts {
    if {[string match *stage1_q* [$inst getName]]} {
      set second [fed_flop $inst]
      if {$second eq "" || $second ni $insts} {
        error "synchronizer stage [$inst getName] feeds no second stage in its domain"
      }
      lappend units [list $inst $second]
      lappend seconds $second
    }
  }
  foreach inst $insts {
    if {![string match *stage1_q* [$inst getName]] && $inst ni $seconds} {
      lappend units [list $inst]
    }
  }
  return $units
}

# Serpentine order over horizontal bands, so that a run of units is compact
proc serpentine {units band_height} {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set result {}
  foreach item [lsort -integer -index 0 $ordered] {
    lappend result [lindex $item 2]
  }
  return $result
}

# Chains per domain
# Five chains for each synchronous clock and one for pclk, numbered by clock
# name. The functional constraints hold each chain's ports to its clock by
# this numbering, so a domain that is missing or new stops the flow.
set shares {clk_half 5 clk_qtr 5 clk_smp 5 pclk 1}
if {[lsort [dict keys $domains]] ne [lsort [dict keys $shares]]} {
  error "scan domains [lsort [dict keys $domains]] do not match the chain table [dict keys $shares]"
}

# Moves one load of a scan output's tie cell onto the chain's last net
proc connect_scan_output {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set load $bterm
  set load_net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$load_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "$port has no driver"
    }
    set driver_inst [$driver getInst]
    if {[string match BUF* [[$driver_inst getMaster] getName]]} {
      set load [$driver_inst findITerm A]
      set load_net [$load getNet]
      continue
    }
    if {![string match TIELO* [[$driver_inst getMaster] getName]]} {
      error "$port is driven by [$driver_inst getName], not by a tie cell"
    }
    break
  }
  $load disconnect
  $load connect $net
  if {[llength [$load_net getITerms]] + [llength [$load_net getBTerms]] == 1} {
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $load_net
  }
}

set chain 0
foreach clock [lsort [dict keys $domains]] {
  set units [serpentine [stitch_units [dict get $domains $clock]] $band_height]
  set count [dict get $shares $clock]
  set per_chain [expr {int(ceil([llength $units] / double($count)))}]
  for {set part 0} {$part < $count} {incr part} {
    set chain_units [lrange $units [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    foreach unit $chain_units {
      foreach inst $unit {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        incr length
      }
    }
    connect_scan_output "scan_out\[$chain\]" $net
    utl::info FLW 901 "Scan chain $chain: $clock, $length flops"
    incr chain
  }
}
