# BEFORE THE CLOCK TREE
# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's average layer.
set_wire_rc -clock -layer M5

# The dividers, their next-state gates and the clock muxes go beside the
# clk_smp pin, where post_cts.tcl hangs them on the clock root ahead of the
# clk_smp tree. The divider flops come only in x1, so their outputs must
# stay short.
set block [ord::get_db_block]
set pin_box [[lindex [[$block findBTerm clk_smp] getBPins] 0] getBBox]
set root_x [expr {[$pin_box xMin] - 4 * [$block getDbUnitsPerMicron]}]
set root_y [$pin_box yMin]
set clock_cells {}
foreach name {
  u_clocks.u_half_div u_clocks.u_qtr_div
  u_clocks.u_half_mux.u_mux u_clocks.u_qtr_mux.u_mux u_clocks.u_apb_mux.u_mux
} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "pre_cts: no instance $name"
  }
  lappend clock_cells $inst
}
foreach net [list \
  [[[$block findInst u_clocks.u_half_div] findITerm QN] getNet] \
  [[[$block findInst u_clocks.u_qtr_div] findITerm QN] getNet] \
  [[[$block findInst u_clocks.u_qtr_div] findITerm D] getNet]] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ni $clock_cells} {
      lappend clock_cells $inst
    }
  }
}
foreach inst $clock_cells {
  $inst setLocation $root_x $root_y
}
puts "pre_cts: [llength $clock_cells] divider and clock mux cells beside the clk_smp pin"
detailed_placement

# The cells ahead of the divided trees take their SLVT flavour: the divider
# flop, the mux and the gate sit in series before every divided register,
# and at SS the RVT divider alone took 98 ps of clock to output (run
# route_k).
foreach {name master_name} {
  u_clocks.u_half_div        DFFASRHQNx1_ASAP7_75t_SL
  u_clocks.u_qtr_div         DFFASRHQNx1_ASAP7_75t_SL
  u_clocks.u_half_mux.u_mux  AO22x2_ASAP7_75t_SL
  u_clocks.u_qtr_mux.u_mux   AO22x2_ASAP7_75t_SL
  u_clocks.u_corr_gate.u_icg ICGx2_ASAP7_75t_SL
  u_clocks.u_solve_gate.u_icg ICGx2_ASAP7_75t_SL
} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "pre_cts: no instance $name"
  }
  $inst swapMaster [[ord::get_db] findMaster $master_name]
}

# The dividers' and the clock gates' clock pins leave the clock nets while
# the tree is built, and post_cts.tcl puts them on the root and on the
# divided trunks. Left on, the tree builder split each divided clock into a
# register tree under one more buffer level and a branch to the gate two
# buffers deep, and then padded the register tree with delay buffers to
# match that branch (run route_k: 113 ps ahead of the clk_half registers).
# The gated nets are named in CTS_ARGS, so that they still get a tree.
set ::root_clock_pins {}
foreach {name pin} {
  u_clocks.u_half_div         CLK
  u_clocks.u_qtr_div          CLK
  u_clocks.u_corr_gate.u_icg  CLK
  u_clocks.u_solve_gate.u_icg CLK
} {
  set iterm [[$block findInst $name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "pre_cts: $name/$pin is unconnected"
  }
  lappend ::root_clock_pins [list $name $pin [$net getName]]
  $iterm disconnect
}
puts "pre_cts: [llength $::root_clock_pins] divider and gate clock pins off the clock nets"

# The macros' clock pins leave the clock nets while the tree is built, so
# that the tree builder makes no separate macro tree. post_cts.tcl gives
# each of them its own buffer beside the nearest leaf of its own clock's
# register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fake* $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "macro clock pin [$inst getName]/$pin is unconnected"
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::macro_clock_pins] macro clock pins off the clock nets"
if {[llength $::macro_clock_pins] != 12} {
  error "pre_cts: expected 12 macro clock pins, found [llength $::macro_clock_pins]"
}
