# PRE_GLOBAL_ROUTE_TCL: obstructions in front of the SRAM pin columns, for
# both routers (flow/pin_keepout.tcl)
source $::env(FLOW_DIR)/pin_keepout.tcl
fdi::keepout_add
