# Early global route of the placed design, before the clock tree, for its
# overflow and congestion map. Nothing is saved back into the flow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt \
  -congestion_iterations 30 -verbose -allow_congestion

estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
