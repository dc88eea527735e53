# ROUTING AND FINISH SETTINGS
export SKIP_REPORT_METRICS = 1

# The repair after global routing ran over 30 minutes on more than 1,600
# endpoints without moving the worst slack, so the routed run takes the
# clock tree step's repair as it stands.
export SKIP_INCREMENTAL_REPAIR = 1

# Clock nets route on M4 to M7. Slew and capacitance are repaired again on
# the global routes.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_repair.tcl
