# AFTER THE CLOCK TREE
# 1. A register left inside a tree goes onto the leaf net of its tree whose
#    driver is nearest. Each macro clock pin (pre_cts.tcl took them off)
#    gets its own buffer on the net above such a leaf.
# 2. The dividers and the clock muxes' bypass inputs move to the clk_smp
#    root, ahead of the clk_smp tree, so that a divided tree starts from the
#    root instead of from a leaf. The clock gates join their divided trunk.
# 3. Delay buffers match the gated and free branches of each divided
#    trunk, then the mean insertion delay of the three sample-side clocks,
#    and the bypass inputs move onto the clk_smp balance chain for shift
#    mode (clock_balance.tcl).
# 4. Every signal port gets its buffer; the scan enable and the test mode
#    nets get their repair.
# 5. The port budgets count from the tree's mean arrival, so the
#    constraints are read again before timing repair.
set block [ord::get_db_block]

# The net that a clock net's tree starts from: upstream through the tree's
# buffers.
proc tree_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
  error "tree_root: no root above [$net getName]"
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net that drives a clock buffer or gate is inside a tree, not a leaf.
# The tree builder's dummy loads are buffers with an open output, so they
# do not count.
proc drives_clock_cells {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        return 1
      }
    }
  }
  return 0
}

# Register and macro clock pins, less the dividers, which sit on the root
# net by design.
proc clock_sink_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match u_clocks.u_*_div [$inst getName]] || [string match ICG* [$master getName]]} {
      continue
    }
    set names {}
    if {[string match fake* [$master getName]]} {
      set names {clk rclk wclk}
    } elseif {[$master isSequential]} {
      set names {CLK}
    }
    foreach name $names {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc sinks_inside_trees {} {
  set found {}
  foreach iterm [clock_sink_pins] {
    if {[drives_clock_cells [$iterm getNet]]} {
      lappend found $iterm
    }
  }
  return $found
}

# Leaf nets by the net their tree starts from: {root net x y} of each
# buffer-driven net that holds a register and drives no clock cell.
proc leaf_nets {} {
  set leaves {}
  set seen {}
  foreach iterm [clock_sink_pins] {
    set net [$iterm getNet]
    set net_name [$net getName]
    if {[dict exists $seen $net_name] || [drives_clock_cells $net]} {
      continue
    }
    dict set seen $net_name 1
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend leaves [list [[tree_root $net] getName] $net {*}[iterm_center $driver]]
      }
    }
  }
  return $leaves
}

# The leaf net of a tree whose driver is nearest to a pin
proc nearest_leaf {leaves root_name iterm} {
  lassign [iterm_center $iterm] x y
  set best "NULL"
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf root net leaf_x leaf_y
    if {$root ne $root_name} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return [list $best $best_distance]
}

# 1. Leaf nets
# A register left on a net that also drives tree buffers sees the slow edge
# of a long upper-level wire. In run release_1 the tree builder's latency
# balance left u_correlator.u_lane_a.u_basis.t2[20] on the level-5 net
# clknet_5_31_0_clk_corr, with 97.3 ps of clock slew at TT against 60. Such
# a pin moves to the nearest leaf net of its own tree.
set leaves [leaf_nets]
foreach iterm [sinks_inside_trees] {
  set net [$iterm getNet]
  lassign [nearest_leaf $leaves [[tree_root $net] getName] $iterm] leaf distance
  if {$leaf eq "NULL"} {
    error "post_cts: no leaf net of [[tree_root $net] getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
  }
  $iterm disconnect
  $iterm connect $leaf
  puts [format "post_cts: %s/%s from %s to the leaf %s (its driver %.1f um away)" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$net getName] [$leaf getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# A tree with few registers ends on the builder's branch buffers, which
# stand where its H pattern branches, not among their registers. In run
# release_3 the clk_apb buffer clkbuf_3_3__f_clk_apb stood 45 um (x plus y)
# from the centre of its 14 registers (u_apb.prdata, at the south edge), and
# the farthest of them had 21 ps of wire delay and 65.3 ps of clock slew at
# TT against 60. A leaf buffer more than 20 um from the centre of its
# registers moves there (a macro's own buffer stays beside its pin); the
# legalization below places it. Its input wire grows on the clock layers,
# where one buffer input is its only load. On release_3's tree database this
# moves clkbuf_3_3__f_clk_apb (45.2 um) and clkbuf_3_2__f_clk_apb (23.7 um).
set dbu [$block getDbUnitsPerMicron]
foreach leaf [leaf_nets] {
  lassign $leaf root net driver_x driver_y
  set xs {}
  set ys {}
  set driver "NULL"
  set macro 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
    }
    lassign [iterm_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
  if {$macro || $distance <= 20.0} {
    continue
  }
  set master [$driver getMaster]
  $driver setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $driver setPlacementStatus PLACED
  puts [format "post_cts: %s moves %.1f um to the centre of its %d registers on %s" \
    [$driver getName] $distance [llength $xs] [$net getName]]
}

# Each macro clock pin gets its own buffer on the net above the register
# leaf whose driver is nearest, so that it arrives with the leaf buffers'
# registers instead of after them. On a leaf the table macros' read clocks
# were the latest clk_smp sinks, 30 ps after the mean (run clk-2), with up to
# 65 ps of slew at SS. (Run route_h measured from the nearest register
# instead: u_cap_b's clock pin went onto a leaf whose buffer stood about
# 29 um away, and the register beside the macro, u_correlator.reading, had
# 83 ps of clock slew at TT on that long branch, against 60.)
set macro_taps {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin root_name
  if {[$block findNet $root_name] eq "NULL"} {
    error "post_cts: clock net $root_name of $inst_name/$pin is gone"
  }
  set macro_iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [nearest_leaf $leaves $root_name $macro_iterm] best best_distance
  if {$best eq "NULL"} {
    error "post_cts: no register of $root_name for $inst_name/$pin"
  }
  set leaf_buffer "NULL"
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  $macro_iterm connect $parent
  lappend macro_taps [list $inst_name $pin [$parent getName]]
  puts [format "post_cts: %s/%s on %s, the net above %s (%.1f um away)" $inst_name $pin \
    [$parent getName] [$leaf_buffer getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# The buffers stand beside the macro pins.
estimate_parasitics -placement
foreach tap $macro_taps {
  lassign $tap inst_name pin parent_name
  set box [[[$block findInst $inst_name] findITerm $pin] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
  set macro_name [string map {. _} $inst_name]_$pin
  insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -net [get_nets $parent_name] \
    -load_pins [get_pins $inst_name/$pin] -location $location \
    -buffer_name clkmacro_$macro_name -net_name clkmacro_net_$macro_name
}
detailed_placement
estimate_parasitics -placement

# 2. Dividers and bypass inputs on the root
set port_net [[$block findBTerm clk_smp] getNet]
foreach {inst_name pin} {
  u_clocks.u_half_div CLK
  u_clocks.u_qtr_div CLK
  u_clocks.u_half_mux.u_mux B1
  u_clocks.u_qtr_mux.u_mux B1
  u_clocks.u_apb_mux.u_mux B1
} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "post_cts: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" && [lsearch -index 0 $::root_clock_pins $inst_name] >= 0} {
    $iterm connect $port_net
    continue
  }
  if {$net eq "NULL" || [[tree_root $net] getName] ne [$port_net getName]} {
    error "post_cts: $inst_name/$pin is not on the clk_smp tree"
  }
  $iterm disconnect
  $iterm connect $port_net
}

# The clock gates go back onto their clock's mux output, so that the trunk
# driver below takes them beside the trees' roots.
foreach entry $::root_clock_pins {
  lassign $entry inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    continue
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "post_cts: clock net $net_name of $inst_name/$pin is gone"
  }
  $iterm connect $net
  puts "post_cts: $inst_name/$pin on $net_name"
}

# The tree step moves the clock muxes back toward their loads: they return
# beside the dividers at the pin.
lassign [[$block findInst u_clocks.u_half_div] getLocation] divider_x divider_y
foreach name {u_clocks.u_half_mux.u_mux u_clocks.u_qtr_mux.u_mux u_clocks.u_apb_mux.u_mux} {
  [$block findInst $name] setLocation $divider_x $divider_y
}
detailed_placement

# The edits above went round the parasitics of the tree step, which the
# buffer insertion below would find inconsistent.
estimate_parasitics -placement

# A strong driver beside a clock pin takes the whole port net, placed dx and
# dy um from the pin's lower left corner.
proc port_root_driver {port dx dy} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {[$box xMin] / $dbu + $dx}] [expr {[$box yMin] / $dbu + $dy}]]
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [get_nets [$net getName]] \
    -load_pins $loads -location $location -buffer_name clkroot_$port -net_name ${port}_root
  detailed_placement
  estimate_parasitics -placement
}

# The clk_smp driver takes the dividers, the bypass inputs and the tree
# roots.
port_root_driver clk_smp -2.0 0.0

# The divided trees' roots are far from the muxes at the pin: a strong
# driver beside each mux takes the trunk.
foreach {mux name} {u_clocks.u_half_mux.u_mux clk_half u_clocks.u_qtr_mux.u_mux clk_qtr} {
  set mux_inst [$block findInst $mux]
  set mux_net [[$mux_inst findITerm Y] getNet]
  set mux_loads {}
  foreach iterm [$mux_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend mux_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  lassign [$mux_inst getLocation] mux_x mux_y
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [get_nets [$mux_net getName]] -load_pins $mux_loads \
    -location [list [expr {$mux_x / double([$block getDbUnitsPerMicron])}] [expr {$mux_y / double([$block getDbUnitsPerMicron])}]] \
    -buffer_name clkroot_$name -net_name ${name}_root
}
detailed_placement
estimate_parasitics -placement

# The pclk port net runs from the south pin to the APB clock mux beside the
# clk_smp pin. The port's driver alone gave 0.76 ns of slew at the mux (run
# route_d), and one strong driver at the pin still 0.85 ns in a trial on that
# run's tree database, so three repeaters split the wire in four.
# The repeaters go on the mux input that the pclk port net reaches, found by
# its net: the mux takes pclk on A1 and its static select on A2, and
# through commit 60cae7b this hook named A2, so the repeaters split the
# select net and pclk ran about 276 um from its root buffer at the pin to
# A1 (335.7 ps of slew at SS on the global routes of run release_3, 32.5 ps
# with the repeaters on A1 in the trial grt_pclk).
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set pclk_net [[$block findBTerm pclk] getNet]
set pclk_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set apb_mux [$block findInst u_clocks.u_apb_mux.u_mux]
lassign [$apb_mux getLocation] mux_x mux_y
set load_iterm ""
foreach iterm [$apb_mux getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$pclk_net getName]} {
    set load_iterm $iterm
  }
}
if {$load_iterm eq ""} {
  error "post_cts: no input of u_clocks.u_apb_mux.u_mux is on the pclk port net [$pclk_net getName]"
}
puts "post_cts: pclk repeaters on u_clocks.u_apb_mux.u_mux/[[$load_iterm getMTerm] getName]"
foreach fraction {0.75 0.5 0.25} {
  set x [expr {([$pclk_box xMin] + $fraction * ($mux_x - [$pclk_box xMin])) / $dbu}]
  set y [expr {([$pclk_box yMax] + $fraction * ($mux_y - [$pclk_box yMax])) / $dbu}]
  set load_pin [get_pins "[[$load_iterm getInst] getName]/[[$load_iterm getMTerm] getName]"]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets [[$load_iterm getNet] getName]] \
    -load_pins $load_pin -location [list $x $y] -buffer_name pclk_repeater -net_name pclk_repeated
  foreach iterm [[$load_iterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set load_iterm [[$iterm getInst] findITerm A]
    }
  }
}
detailed_placement
estimate_parasitics -placement
port_root_driver pclk 0.0 2.0

# Port buffers: every signal port meets one buffer and nothing else. The
# floorplan step buffers the ports, but the scan stitching moved scan_out[0],
# [1], [10] and [15] from their tie cell straight onto the chain's last flop,
# and scan_en is held by case analysis, which the port buffering skips (run
# route_d). insert_buffer stopped with signal 11 on these nets in a trial, so
# the buffers go in through the database. The port keeps its net and name,
# and the logic moves onto a new net behind the buffer. (Run route_h moved
# the ports instead, which left internal nets named like port bits, such as
# scan_out[1]; a netlist reader joins such a net to the port, and the final
# netlist showed loops through scan_out and broken chains.)
proc port_is_buffered {bterm} {
  set iterms [[$bterm getNet] getITerms]
  return [expr {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]}]
}
set port_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set buffered_ports {}
foreach bterm [$block getBTerms] {
  # An input that the design does not read (paddr[1:0], penable) meets no
  # logic and keeps no buffer.
  if {[$bterm getSigType] ne "SIGNAL" || [port_is_buffered $bterm] || [llength [[$bterm getNet] getITerms]] == 0} {
    continue
  }
  set port [$bterm getName]
  set plain [string map {[ _ ] {}} $port]
  set net [$bterm getNet]
  set logic_net [odb::dbNet_create $block "portbuf_${plain}_net"]
  set buffer [odb::dbInst_create $block $port_buffer_master "portbuf_$plain"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $logic_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $logic_net
  } else {
    [$buffer findITerm A] connect $logic_net
    [$buffer findITerm Y] connect $net
  }
  # At the pin, pulled inside the core; the legalizer takes it to a site.
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend buffered_ports $port
}
puts "post_cts: port buffers added on [llength $buffered_ports] ports: $buffered_ports"
detailed_placement
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![port_is_buffered $bterm] && [llength [[$bterm getNet] getITerms]] > 0} {
    error "post_cts: port [$bterm getName] still meets logic with no buffer"
  }
}
estimate_parasitics -placement

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# 3. Root delays
source $::env(FLOW_SCRIPTS)/clock_balance.tcl

set inside [sinks_inside_trees]
if {[llength $inside]} {
  set names {}
  foreach iterm [lrange $inside 0 9] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
  }
  error "post_cts: [llength $inside] register or macro clock pins on nets that drive clock buffers: [join $names {, }]"
}

# 4. Test nets
# The functional constraints hold scan_en and test_mode at 0, and the design
# repair skips a constant net. That left one net of 8,655 scan flops, and
# the test_mode nets to the bypass muxes at 0.65 ns of slew (run route_d).
# They are repaired with the constants lifted. The repair aims 10% under
# the slew limit: route_d had about 35 data pins at 0.336 ns against 0.32 at
# sign-off, repaired at the slow corner with placement parasitics.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set ::env(SLEW_MARGIN) 10
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# 5. Setup repair
# Hold is repaired after this step, in a session of each corner alone
# (shift_hold.tcl), because with both corners loaded a divided clock takes
# the slow corner's delays up to its mux output at the fast corner too.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
