# CLOCK ROUTING LAYERS
# Only the floorplan step reads the platform's clock layer range, so in
# run release_1 the global router gave the clock nets the signal range and
# the trunks from the east edge ran on M4 and below (clk_qtr's 200 um trunk
# took 45 ps). Clock nets take M4 to M7, where the extraction rules give 12
# to 19 ohm a micron against 30 on M2 and M3.
set_routing_layers -signal M2-M7 -clock M4-M7

# APB CLOCK TRUNK
# The APB clock mux stands beside the clk_smp pin at the east edge and its
# tree root beside the APB block in the south-west, about 190 um apart. On
# the global routes of run route_p the mux alone gave 359.6 ps of slew at
# the root buffer, over the 320 ps limit, so two repeaters split the wire
# in three.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set apb_mux [$block findInst u_clocks.u_apb_mux.u_mux]
set apb_root [$block findInst clkbuf_0_clk_apb]
lassign [$apb_mux getLocation] mux_x mux_y
lassign [$apb_root getLocation] root_x root_y
foreach fraction {0.33 0.67} {
  set x [expr {($root_x + $fraction * ($mux_x - $root_x)) / $dbu}]
  set y [expr {($root_y + $fraction * ($mux_y - $root_y)) / $dbu}]
  set root_pin [$apb_root findITerm A]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets [[$root_pin getNet] getName]] \
    -load_pins [get_pins clkbuf_0_clk_apb/A] -location [list $x $y] \
    -buffer_name apb_clock_repeater -net_name clk_apb_repeated
}
# INPUT PORT CELLS AT THEIR PINS
# Placement pulls an input port's only cell toward its loads: in run
# release_3 the scan_in ports' long-wire buffers stood up to 51 um inside
# (scan_in[13], wire9119) and the psel and pwrite port buffers 59 and
# 58 um. The port net then carries the block's wire to the pin, which the
# abstract gives the top as one pin capacitance, and the timing model,
# split at the pin, read the hold margin from scan_in[13] 6.8 ps more
# hopeful than flat timing at SS. Each input port's cell that stands more
# than 20 um (x plus y) from its pin moves beside it; the legalization
# below places it, and the cell then drives the wire inside the block.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set cell [[lindex $iterms 0] getInst]
  set master [$cell getMaster]
  if {[$master isBlock] || [$cell isFixed]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set cell_box [$cell getBBox]
  set distance [expr {(abs(([$cell_box xMin] + [$cell_box xMax]) / 2 - $pin_x) + abs(([$cell_box yMin] + [$cell_box yMax]) / 2 - $pin_y)) / $dbu}]
  if {$distance <= 20.0} {
    continue
  }
  set x [expr {int(min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth]))}]
  set y [expr {int(min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight]))}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  puts [format "grt_layers: %s of port %s moves %.1f um to its pin" [$cell getName] [$bterm getName] $distance]
}
detailed_placement
