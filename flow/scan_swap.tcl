# SCAN FLOPS
# Every plain flop becomes its scan twin of the same drive and threshold
# voltage (DFFHQNx2_ASAP7_75t_L becomes SDFHx2_ASAP7_75t_L). The pin lists
# differ, so each flop is created again under its own name. Flops with an
# asynchronous reset (dividers, reset synchronizers) have no twin and stay.
# Scan enable is tied to the port now, scan input when the chains are
# stitched after placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 900 "Scan flops swapped in: $swapped"

# FLOORPLAN SETUP REPAIR
# The stock floorplan step repairs setup after this hook without reading
# DONT_USE_CELLS, and put ten NAND2x1p5 cells into route_p that way. The
# list is set here, ahead of that repair, and so is its margin.
set_dont_use $::env(DONT_USE_CELLS)
set ::env(SETUP_SLACK_MARGIN) $::env(FLOORPLAN_SETUP_MARGIN)
