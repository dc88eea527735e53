foreach name {VIEWS_ODB VIEWS_SPEF VIEWS_CORNER VIEWS_SDC VIEWS_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views_timing: $name is not set"
  }
}
foreach file [list $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)] {
  if {![file exists $file]} {
    error "views_timing: no file $file"
  }
}

# ONE CORNER
# Each corner gets a session of its own. With several corners loaded, the
# fast model took the slow corner's clock-to-output.
set corner $::env(VIEWS_CORNER)
set library_key [dict get {SS WC TT TC FF BC} $corner]_NLDM_LIB_FILES
foreach lib [concat $::env($library_key) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The stand-alone functional constraints without set_driving_cell, because
# the model would carry the driving cell's delay in every arc from an input.
set channel [open $::env(VIEWS_SDC) r]
set constraints [read $channel]
close $channel
set model_sdc [file rootname $::env(VIEWS_LIB)].sdc
set channel [open $model_sdc w]
foreach line [split $constraints \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $channel $line
  }
}
close $channel
read_sdc $model_sdc
file delete $model_sdc

write_timing_model -library_name dpd_$corner -cell_name dpd $::env(VIEWS_LIB)
puts "views_timing: $::env(VIEWS_LIB) at $corner"
