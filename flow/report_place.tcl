# PLACEMENT FIGURES
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "cells %d area_um2 %.0f" $cells [expr {$area / $dbu / $dbu}]]

# Worst slack and total negative slack of each clock, at the slow corner
foreach clock {clk_smp clk_half clk_qtr pclk} {
  sta::redirect_string_begin
  report_checks -path_delay max -corner slow -path_group $clock -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -format end
  set table [sta::redirect_string_end]
  set worst ""
  set total 0.0
  foreach line [split $table \n] {
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
  }
  puts [format "clock %s wns %s tns %.1f" $clock $worst $total]
}
puts [format "hold %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]

foreach clock {clk_smp clk_half clk_qtr pclk} {
  report_checks -path_delay max -corner slow -path_group $clock -fields {fanout cap slew} -digits 1
}

# Supplies must reach every placed cell.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_placement
