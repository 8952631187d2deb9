source $::env(FLOW_DIR)/setup.tcl
source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED ECO, CLEAN-UP SESSION
# Where the hold ECO's route ended with violations, a session of its own
# reads the written database, clears the nets that the router's report
# names and routes them again. In the hold session itself the router left
# the same violations; in a session of its own it cleared them.
set drc_report $::env(REPORTS_DIR)/5_4_eco_hold_drc.rpt
set violations 0
if {[file exists $drc_report]} {
  set drc [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
if {$violations == 0} {
  puts "no routing violations after the hold ECO: nothing to clean up"
  exit
}

load_design 5_route.odb 5_route.sdc
source $::env(FLOW_DIR)/eco_route.tcl
fdi::eco_route_open
set nets [fdi::eco_violation_nets $drc_report]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1060 "$violations routing violations after the hold ECO: [llength $nets] nets cleared in a clean-up session"
global_route -end_incremental
file copy -force $drc_report $::env(REPORTS_DIR)/5_4_eco_hold_drc_before_cleanup.rpt
set extra [fdi::eco_detailed_route $drc_report]
fdi::keepout_remove
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set drc [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
utl::info FLW 1061 "$violations routing violations after the clean-up session"
write_db $::env(RESULTS_DIR)/5_route.odb
set report [open $::env(REPORTS_DIR)/5_4_eco_hold.rpt a]
puts $report "clean-up session: [llength $nets] nets cleared, [llength $extra] more by the router, routing violations $violations"
close $report
