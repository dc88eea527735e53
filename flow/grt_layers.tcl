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
detailed_placement
