source $::env(FLOW_DIR)/setup.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

# ECO, third session: extraction rewrites the wires it reads, so it runs on
# the written database in a session that writes none.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}

proc fdi::eco_worst {path_delay scene nets} {
  set through {}
  if {[llength $nets]} {
    set through [list -through [get_nets $nets]]
  }
  set slacks {}
  foreach path_end [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 1 {*}$through] {
    lappend slacks [get_property $path_end slack]
  }
  if {![llength $slacks]} {
    utl::error FLW 1048 "no $path_delay path at $scene through $nets"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

set timed {}
set list [open $::env(RESULTS_DIR)/6_0_eco_nets.txt]
foreach line [split [string trim [read $list]] "\n"] {
  if {[lindex $line 1] eq "timed"} {
    lappend timed [lindex $line 0]
  }
}
close $list
set list [open $::env(RESULTS_DIR)/6_0_eco_rerouted.txt]
set rerouted [split [string trim [read $list]] "\n"]
close $list

set drc [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
set route_violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]

# REPORT
set change [open $::env(REPORTS_DIR)/6_0_eco_change.rpt]
set lines [split [string trim [read $change]] "\n"]
close $change
lappend lines "nets cleared and routed again [llength $rerouted], routing violations $route_violations, antenna violations $antenna_violations" \
  "" [format "%-28s %10s %10s %10s %10s" "worst slack, ps" "setup SS" "setup FF" "hold SS" "hold FF"]
set short 0
foreach {title nets} [list "whole block" {} "paths through touched nets" $timed] {
  if {$title ne "whole block" && ![llength $nets]} {
    lappend lines [format "%-28s %10s %10s %10s %10s" $title - - - -]
    continue
  }
  set row {}
  foreach {path_delay scene} {max slow max fast min slow min fast} {
    lappend row [fdi::eco_worst $path_delay $scene $nets]
  }
  lappend lines [format "%-28s %10.1f %10.1f %10.1f %10.1f" $title {*}$row]
  if {$title ne "whole block" && ([tcl::mathfunc::min {*}[lrange $row 0 1]] < 0 || [tcl::mathfunc::min {*}[lrange $row 2 3]] < 5.0)} {
    set short 1
  }
}
lappend lines "" "timed nets:" {*}[lmap name $timed { set name "  $name" }] \
  "" "rerouted nets:" {*}[lmap name $rerouted { set name "  $name" }]
set report [open $::env(REPORTS_DIR)/6_0_eco.rpt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

# Worst touched paths in full, for the run record
if {[llength $timed]} {
  report_checks -path_delay max -scenes slow -through [get_nets $timed] -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay min -scenes fast -through [get_nets $timed] -format full_clock_expanded -fields {slew cap fanout}
}
if {$route_violations > 0 || $antenna_violations > 0} {
  utl::error FLW 1044 "$route_violations routing and $antenna_violations antenna violations after the ECO route"
}
if {$short} {
  utl::error FLW 1045 "a path through a touched net has negative setup slack, or hold slack under the floor of 5 ps, after the ECO route"
}
