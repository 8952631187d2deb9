# POST_GLOBAL_PLACE_TCL: the spare clusters (flow/spares.tcl), then the scan
# chains by location (flow/scan_stitch.tcl), which take in the spare flops
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
