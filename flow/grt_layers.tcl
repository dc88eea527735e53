# CLOCK ROUTING LAYERS
# Only the floorplan step reads the platform's clock layer range, so in
# run release_1 the global router gave the clock nets the signal range and
# the trunks from the east edge ran on M4 and below (clk_qtr's 200 um trunk
# took 45 ps). Clock nets take M4 to M7, where the extraction rules give 12
# to 19 ohm a micron against 30 on M2 and M3.
set_routing_layers -signal M2-M7 -clock M4-M7
