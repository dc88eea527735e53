# The grid must reach every macro and every shape of both supplies. Cells
# are not placed yet, so they are checked after placement.
foreach net {VDD VSS} {
  check_power_grid -floorplanning -net $net
}
