source $::env(FLOW_DIR)/setup.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_route.tcl
load_design 6_0_eco_change.odb 5_route.sdc

# ECO, second session: the route runs without the parasitics and timing of
# the change session, which held 3 GB more. Detailed routing of the whole
# block still peaks at 22 GB.
set block [ord::get_db_block]
set touched {}
set list [open $::env(RESULTS_DIR)/6_0_eco_nets.txt]
foreach line [split [string trim [read $list]] "\n"] {
  set name [lindex $line 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1046 "no net $name in the changed database"
  }
  dict set touched $name $net
}
close $list

source $::env(FASTROUTE_TCL)
fdi::keepout_add
global_route -start_incremental

# The incremental global route takes the nets whose pins change in this
# session, so one pin of each touched net is taken off and put back.
dict for {name net} $touched {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} {
    continue
  }
  set inst [$iterm getInst]
  set kept [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch [lindex $kept 0]
  $net setDoNotTouch [lindex $kept 1]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set extra [fdi::eco_detailed_route $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
fdi::keepout_remove

set unrouted {}
dict for {name net} [dict merge $touched $extra] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  utl::error FLW 1047 "nets left without wires: $unrouted"
}
set list [open $::env(RESULTS_DIR)/6_0_eco_rerouted.txt w]
puts $list [join [lsort [dict keys [dict merge $touched $extra]]] "\n"]
close $list

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
