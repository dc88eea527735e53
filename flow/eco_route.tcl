# THE WHOLE BLOCK WITH THE PATCHED ROUTES
source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
log_cmd read_def $::env(RESULTS_DIR)/6_0_eco_routed.def

check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# FILL
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
