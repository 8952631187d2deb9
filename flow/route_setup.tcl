# PRE_GLOBAL_ROUTE_TCL: obstructions in front of the SRAM pin columns, for
# both routers (flow/pin_keepout.tcl), and the split timing repair of
# flow/hold_repair.tcl for the repair after global routing
source $::env(FLOW_DIR)/pin_keepout.tcl
fdi::keepout_add
source $::env(FLOW_DIR)/hold_repair.tcl
