# FUNCTIONAL SETUP AFTER THE SHIFT-MODE HOLD REPAIR
# The shift-mode hold repair (shift_hold.tcl) sees no functional setup. On
# run route_h its buffers on the transmit and feedback port paths, whose
# functional budget leaves about 250 ps between port and register, took
# clk_smp setup from -21.0 ps to -199.7 ps (placement parasitics). This step
# reads the database back with the functional constraints and repairs setup
# only; where a hold buffer sits on a path that still fails, it goes, and
# the hold miss that it mended comes back at sign-off.
source $::env(SCRIPTS_DIR)/load.tcl

set ::clock_tree_built 1
load_design 4_1_cts.odb 3_place.sdc
# The flow's cell list and the tree's wire layer do not carry over in the
# database. Without them this session could pick barred cells, and it timed
# the clock tree on the platform's average layer instead of M5.
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# The port budgets count from the tree's mean arrival.
source $::env(PROJECT_ROOT)/constraints/dpd_func.sdc
estimate_parasitics -placement

proc cts_setup_report {when} {
  puts [format "cts_setup: %s: worst setup slack %s ps, %d setup misses" $when \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::endpoint_violation_count max]]
}

# Hold buffers on the failing paths, by instance name
proc failing_path_hold_buffers {} {
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text \n] {
    if {[regexp { (hold[0-9]+)/Y \(BUF} $line -> name] && $name ni $names} {
      lappend names $name
    }
  }
  return $names
}

cts_setup_report "before repair"
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
cts_setup_report "after the first repair"

# The repair keeps some hold buffers on paths that still fail (route_h:
# the swap counter's compare, -92.1 ps). Those buffers go, and the repair
# runs again; a hold miss that one of them mended returns.
set names [failing_path_hold_buffers]
puts "cts_setup: [llength $names] hold buffers on failing paths: $names"
if {[llength $names] > 0} {
  foreach name $names {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      error "cts_setup: no instance $name"
    }
  }
  remove_buffers {*}$names
  detailed_placement
  estimate_parasitics -placement
  cts_setup_report "after removing them"
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  detailed_placement
  estimate_parasitics -placement
}
check_placement
cts_setup_report "after repair"

# The test nets get their design repair here, with the constants lifted as
# in the tree hook: the hook's repair left the scan enable's 8,705 loads on
# its port buffer, which it had added through the database and which the
# repair did not see (route_h: 44 ns of slew, and the antenna check of the
# global route did not end in 25 minutes on that net).
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set ::env(SLEW_MARGIN) 10
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement
estimate_parasitics -placement
set scan_en_loads [llength [[[ord::get_db_block] findNet scan_en] getITerms]]
puts "cts_setup: the scan_en net has [expr {$scan_en_loads - 1}] loads after the repair"
if {$scan_en_loads > 200} {
  error "cts_setup: the scan_en net still has $scan_en_loads pins"
}
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
