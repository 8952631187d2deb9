# POST_DETAIL_ROUTE_TCL: the routed database keeps none of the obstructions
# of flow/route_setup.tcl (flow/pin_keepout.tcl)
source $::env(FLOW_DIR)/pin_keepout.tcl
fdi::keepout_remove
