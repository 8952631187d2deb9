# REROUTE: nets that sign-off's routing check finds against a rule that the
# detailed router passed are routed again on the routed database, after the
# SLVT-twin ECO. The list is ECO_REROUTE_NETS in flow/config.mk, each with
# its reason there; a listed net that does not exist stops the stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set block [ord::get_db_block]
set names [split [string trim $::env(ECO_REROUTE_NETS)]]
if {[llength $names] == 0} {
  error "FLW-0995 ECO_REROUTE_NETS is empty"
}
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "FLW-0996 no net $name to route again"
  }
  lappend nets $net
}
global_route -start_incremental
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 997 "[$net getName]: wires taken off, to be routed again"
}
global_route -end_incremental
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_reroute_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 5 -verbose 1
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    error "FLW-0998 [$net getName] was not routed again"
  }
}
write_db $::env(RESULTS_DIR)/5_route.odb
