# CLOCK ROOT BALANCE
# clk_smp registers exchange data with clk_half and clk_qtr registers, so the
# three clocks' mean insertion delays are matched by delay buffers at the
# clock roots (balance_roots below), after the branches of each divided
# trunk have been matched. clk_smp's delay goes in between its port net and
# its tree, behind the dividers, so that the divided clocks do not move with
# it. Arrivals are the slow corner's (the worst of those loaded). Each round
# adds the buffers that the measured gaps call for, since a timing update
# takes a minute.
set ::balance_tolerance 15.0
set ::balance_cell BUFx4_ASAP7_75t_L
set ::balance_step 25.0
# A buffer at a clock gate's clock pin adds about twice that: 47 ps for a
# gap of 23 ps in a trial on place_k, 45.8 ps for a gap of 26.0 ps on
# place_o, which made clk_qtr the latest clock and lifted every root target
# by about 25 ps.
set ::gate_step 46.0
set ::balance_rounds 4
# The root chains take a finer step than the branches, because the crossing
# pairs leave little room.
set ::root_cell BUFx3_ASAP7_75t_SL
set ::root_step 17.0

set block [ord::get_db_block]
# The root driver's output net (insert_buffer numbers the names it is given)
set root_driver [[lindex [[[$block findBTerm clk_smp] getNet] getITerms] 0] getInst]
set ::port_net [[$root_driver findITerm Y] getNet]
set ::divider_pins {
  u_clocks.u_half_div/CLK u_clocks.u_qtr_div/CLK
  u_clocks.u_half_mux.u_mux/B1 u_clocks.u_qtr_mux.u_mux/B1 u_clocks.u_apb_mux.u_mux/B1
}

proc clock_means {{mean_clocks {clk_smp clk_half clk_qtr}}} {
  set sums {}
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match u_clocks.u_*_div $name] || [string match ICG* [$master getName]]} {
      continue
    }
    set pins {}
    if {[$master isSequential]} {
      lappend pins CLK
    } elseif {[string match fake* [$master getName]]} {
      foreach pin {clk rclk wclk} {
        if {[$inst findITerm $pin] ne "NULL"} {
          lappend pins $pin
        }
      }
    }
    foreach pin $pins {
      if {[$inst findITerm $pin] eq "NULL"} {
        continue
      }
      set sta_pin [get_pins -quiet "$name/$pin"]
      if {$sta_pin eq ""} {
        continue
      }
      set clocks [get_property $sta_pin clocks]
      if {[llength $clocks] != 1} {
        continue
      }
      set clock [get_name [lindex $clocks 0]]
      set arrival [get_property $sta_pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "clock_balance: no clock arrival at $name/$pin"
      }
      dict incr counts $clock
      if {![dict exists $sums $clock]} {
        dict set sums $clock 0.0
      }
      dict set sums $clock [expr {[dict get $sums $clock] + $arrival}]
    }
  }
  set means {}
  foreach clock $mean_clocks {
    if {![dict exists $counts $clock]} {
      error "clock_balance: no registers on $clock"
    }
    dict set means $clock [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
  }
  return $means
}

proc root_loads {clock} {
  global port_net divider_pins
  set block [ord::get_db_block]
  if {$clock eq "clk_smp"} {
    set net $port_net
  } else {
    set mux [expr {$clock eq "clk_half" ? "u_clocks.u_half_mux.u_mux" : "u_clocks.u_qtr_mux.u_mux"}]
    set net [[[$block findInst $mux] findITerm Y] getNet]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$name in $divider_pins} {
      continue
    }
    lappend loads [get_pins $name]
  }
  return [list $net $loads]
}

# BRANCH BALANCE
# Each divided trunk drives its register tree and the tree behind its clock
# gate, which the tree builder built apart without matching them. The
# earlier branch gets delay buffers at its root, placed beside that root,
# until its mean insertion delay lies within the tolerance of the latest.
proc branch_sinks {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match fake* [$master getName]] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
    return [list "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  set sinks {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {![$load isOutputSignal]} {
        lappend sinks {*}[branch_sinks $load]
      }
    }
  }
  return $sinks
}

proc branch_mean {iterm} {
  set sum 0.0
  set count 0
  foreach name [branch_sinks $iterm] {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

set branch_added 0
foreach {mux clock} {u_clocks.u_half_mux.u_mux clk_half u_clocks.u_qtr_mux.u_mux clk_qtr} {
  set trunk_net "NULL"
  foreach iterm [[[[$block findInst $mux] findITerm Y] getNet] getITerms] {
    if {[string match clkroot_$clock* [[$iterm getInst] getName]]} {
      set trunk_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$trunk_net eq "NULL"} {
    error "clock_balance: no trunk driver behind $mux"
  }
  set branches {}
  foreach iterm [$trunk_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend branches "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  for {set round 0} {$round <= $::balance_rounds} {incr round} {
    set means {}
    foreach name $branches {
      set inst [$block findInst [file dirname $name]]
      set mean [branch_mean [$inst findITerm [file tail $name]]]
      if {$mean ne ""} {
        dict set means $name $mean
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    puts "clock_balance: $clock branches [dict map {name mean} $means {format %.1f $mean}]"
    set inserted 0
    dict for {name mean} $means {
      # Rounded down, so that no branch is pushed past the latest one
      set step $::balance_step
      if {[string match ICG* [[[$block findInst [file dirname $name]] getMaster] getName]]} {
        set step $::gate_step
      }
      set count [expr {int(floor(($latest - $mean) / $step))}]
      if {$latest - $mean <= $::balance_tolerance || $count == 0} {
        continue
      }
      if {$round == $::balance_rounds} {
        error "clock_balance: branch $name of $clock still [expr {$latest - $mean}] ps early"
      }
      set load [get_pins $name]
      lassign [[$block findInst [file dirname $name]] getLocation] load_x load_y
      set location [list [expr {$load_x / double([$block getDbUnitsPerMicron])}] \
        [expr {$load_y / double([$block getDbUnitsPerMicron])}]]
      for {set index 0} {$index < $count} {incr index} {
        set net_name [[[[$block findInst [file dirname $name]] findITerm [file tail $name]] getNet] getName]
        incr branch_added
        incr inserted
        insert_buffer -buffer_cell $::balance_cell -net [get_nets $net_name] -load_pins $load \
          -location $location -buffer_name clkbranch_${clock}_$branch_added -net_name clkbranch_${clock}_net_$branch_added
      }
    }
    if {$inserted == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}
puts "clock_balance: $branch_added branch buffers"

# The balance buffers stand beside the clock muxes at the clk_smp pin, so
# that the bypass inputs below reach the clk_smp chain over short wires.
# (Run route_j let the placer put the chain 30 um from the muxes.)
lassign [[$block findInst u_clocks.u_half_mux.u_mux] getLocation] mux_x mux_y
set ::balance_location [list [expr {$mux_x / double([$block getDbUnitsPerMicron])}] \
  [expr {$mux_y / double([$block getDbUnitsPerMicron])}]]

# One balance pass: rounds of buffers at the clock roots until each mean
# lies within the tolerance of its target. The divided clocks go to the
# later of the two, or to clk_smp if that is later still. clk_smp goes to
# the earlier divided clock. With every clock taken to the latest (tree step
# of the place_k placement with these branches, at SS), clk_smp ended 16 ps
# after clk_half and 3 ps after clk_qtr, and its 754 pairs with clk_half
# (capture pack registers into the capture write registers) came 9 ps
# before to 46 ps after their partner, against 7 ps before to 11 ps after
# for its 329 pairs with clk_qtr.
#
# The first clk_smp buffer goes in alone. It takes the tree off the root
# net, whose lighter load then brings the dividers' clock, and with it both
# divided clocks, about 7 ps earlier.
set ::balance_added 0
proc balance_roots {} {
  global balance_tolerance root_cell root_step balance_rounds balance_location
  upvar #0 balance_added added
  for {set round 0} {1} {incr round} {
    set means [clock_means]
    puts [format "clock_balance: mean insertion clk_smp %.1f clk_half %.1f clk_qtr %.1f" \
      [dict get $means clk_smp] [dict get $means clk_half] [dict get $means clk_qtr]]
    set sample [dict get $means clk_smp]
    set half [dict get $means clk_half]
    set quarter [dict get $means clk_qtr]
    set divided [expr {max($half, $quarter, $sample)}]
    set targets [dict create clk_smp [expr {max($sample, min($half, $quarter))}] \
      clk_half $divided clk_qtr $divided]
    set inserted 0
    foreach clock [dict keys $means] {
      set gap [expr {[dict get $targets $clock] - [dict get $means $clock]}]
      # Rounded down, as for the branches: rounded to the nearest, a round
      # that overshot by a few ps left another clock early by more than the
      # tolerance, and the means climbed by a buffer each round (trial on
      # the placement of run place_k: 300, 351 and 375 ps became 385, 396
      # and 396 ps).
      set count [expr {int(floor($gap / $root_step))}]
      if {$gap <= $balance_tolerance || $count == 0} {
        continue
      }
      if {$clock eq "clk_smp" && [llength [get_cells -quiet clkbal_clk_smp_*]] == 0} {
        set count 1
      }
      if {$round >= $balance_rounds} {
        error "clock_balance: $clock still $gap ps early"
      }
      for {set index 0} {$index < $count} {incr index} {
        lassign [root_loads $clock] net loads
        incr added
        incr inserted
        insert_buffer -buffer_cell $root_cell -net [get_nets [$net getName]] -load_pins $loads \
          -location $balance_location -buffer_name clkbal_${clock}_$added -net_name clkbal_${clock}_net_$added
      }
    }
    if {$inserted == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  puts "clock_balance: $added buffers"
}

balance_roots

# BYPASS TAPS
# In shift mode the bypass muxes take clk_smp in place of the divided
# clocks, so the divided trees lose the divider's delay and the clk_smp
# tree keeps its balance buffers. Run route_h, with every bypass input on
# the root net, had the clk_half and clk_qtr registers about 140 ps ahead of
# the clk_smp registers in shift mode at SS: the port budgets, which count
# from the mean arrival of all registers, then asked for about 140 ps of
# hold delay on the clk_smp input paths, more than their functional setup
# budget leaves. Each mux's bypass input moves to the net of the balance
# chain whose arrival comes nearest to giving its registers the clk_smp
# registers' mean arrival through the bypass: the tap's arrival should be
# the clk_smp mean less the delay from the mux's functional input to its
# registers' mean. Functional timing does not change, since the bypass
# input is off there.
set means [clock_means {clk_smp clk_half clk_qtr pclk}]
proc pin_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "clock_balance: no clock arrival at $name"
  }
  return $arrival
}
# The chain: the root driver's net, then each balance buffer's output
set taps {}
set net $::port_net
while {1} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      lappend taps [list $net [pin_arrival $inst_name/Y]]
    } elseif {[string match clkbal_clk_smp_* $inst_name]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$next eq "NULL"} {
    break
  }
  set net $next
}
puts "clock_balance: [llength $taps] taps on the clk_smp balance chain"
# The mux's own delay from the bypass input, at the slow corner
proc bypass_delay {mux} {
  sta::redirect_string_begin
  report_dcalc -from [get_pins $mux/B1] -to [get_pins $mux/Y] -max -corner slow
  set text [sta::redirect_string_end]
  if {![regexp {Delay\s*=\s*([-0-9.eE]+)} $text -> delay]} {
    error "clock_balance: no bypass delay for $mux in:\n$text"
  }
  return $delay
}
foreach {mux clock} {u_clocks.u_half_mux.u_mux clk_half u_clocks.u_qtr_mux.u_mux clk_qtr u_clocks.u_apb_mux.u_mux pclk} {
  set tree_delay [expr {[dict get $means $clock] - [pin_arrival $mux/Y]}]
  set mux_delay [bypass_delay $mux]
  set wanted [expr {[dict get $means clk_smp] - $tree_delay - $mux_delay}]
  set best ""
  foreach tap $taps {
    lassign $tap tap_net arrival
    if {$best eq "" || abs($arrival - $wanted) < abs([lindex $best 1] - $wanted)} {
      set best $tap
    }
  }
  lassign $best tap_net arrival
  set iterm [[$block findInst $mux] findITerm B1]
  $iterm disconnect
  $iterm connect $tap_net
  puts [format "clock_balance: %s bypass on %s (arrival %.1f ps, wanted %.1f; bypass %.1f ps; %s registers %.1f ps behind the mux)" \
    $mux [$tap_net getName] $arrival $wanted $mux_delay $clock $tree_delay]
}
estimate_parasitics -placement

# The tapped nets now also reach the muxes beside the clk_smp pin, about
# 30 um from the balance chain in run route_j, whose clk_smp registers came
# 28 ps later than the divided clocks' at SS after routing (clock report:
# mean insertion 533.2 against 504.9 and 505.9 ps; crossing pairs up to
# 53.7 ps apart, against 40). Those wires are the likely cause; it was not
# traced further. The chain now stands by the muxes (above), and the
# balance is measured again after the taps.
balance_roots
