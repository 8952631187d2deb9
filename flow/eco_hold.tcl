source $::env(FLOW_DIR)/setup.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_twin.odb 5_route.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The twins keep every wire of 5_3_fillcell.odb, so its extraction by
# flow/eco_extract.tcl holds for this database too.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# Worst slack over every path group of one corner
proc fdi::worst_slack {path_delay scene} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 1] {
    lappend slacks [get_property $path_end slack]
  }
  return [tcl::mathfunc::min {*}$slacks]
}

set hold_before [fdi::worst_slack min fast]
set setup_before [fdi::worst_slack max slow]
puts [format "before the hold ECO: hold at FF %.1f ps, setup at SS %.1f ps" $hold_before $setup_before]

# HOLD REPAIR
# The flow repairs hold to HOLD_SLACK_MARGIN at the clock step and after
# global routing, and about 10 ps of it is lost to the extracted route. The
# repair here reads the extracted parasitics, so it meets the loss where it
# arises. The hold buffers are freed for this repair alone, and the setup
# guard of the flow's hold pass stays.
source $::env(FLOW_DIR)/hold_repair.tcl
source $::env(FLOW_DIR)/eco_route.tcl
set hold_margin_ps $::env(ECO_HOLD_MARGIN)
set block [ord::get_db_block]

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set added {}
set resized {}
set rerouted {}
if {$hold_before < $hold_margin_ps} {
  fdi::eco_route_open
  set_dont_use $::env(DONT_USE_CELLS)
  set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $::fdi::hold_setup_margin -verbose
  set_dont_use $hold_cells

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend added $name
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }
}
set hold_repaired [fdi::worst_slack min fast]
set setup_repaired [fdi::worst_slack max slow]
puts [format "after the repair, before routing: hold at FF %.1f ps, setup at SS %.1f ps" $hold_repaired $setup_repaired]

# INCREMENTAL ROUTE
# Without new or resized cells the twin database is kept exactly, fillers
# included.
if {[llength $added] + [llength $resized] > 0} {
  set rerouted [fdi::eco_route_close [concat $added $resized] {} $::env(REPORTS_DIR)/5_4_eco_hold_drc.rpt]
  write_db $::env(RESULTS_DIR)/5_route.odb
} else {
  file copy -force $::env(RESULTS_DIR)/5_4_twin.odb $::env(RESULTS_DIR)/5_route.odb
}

# EXTRACTED RESULT
# Extraction rewrites the wires it reads, so it follows the write of the
# database.
set route_violations 0
if {[llength $rerouted] > 0} {
  set drc [open $::env(REPORTS_DIR)/5_4_eco_hold_drc.rpt]
  set route_violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
  if {$route_violations > 0} {
    utl::warn FLW 1036 "$route_violations routing violations after the hold ECO"
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco_hold.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_hold.spef
  }
}
set hold_after [fdi::worst_slack min fast]
set setup_after [fdi::worst_slack max slow]

set buffers {}
foreach name $added {
  dict incr buffers [[[$block findInst $name] getMaster] getName]
}
set counts {}
foreach master [lsort [dict keys $buffers]] {
  lappend counts "[dict get $buffers $master] $master"
}
set lines [list \
  [format "hold margin %.1f ps, setup guard %.1f ps" $hold_margin_ps $::fdi::hold_setup_margin] \
  [format "before:         hold at FF %7.1f ps, setup at SS %7.1f ps" $hold_before $setup_before] \
  [format "after repair:   hold at FF %7.1f ps, setup at SS %7.1f ps (unrouted estimate)" $hold_repaired $setup_repaired] \
  [format "after routing:  hold at FF %7.1f ps, setup at SS %7.1f ps (extracted)" $hold_after $setup_after] \
  "cells added [llength $added] ([join $counts {, }]), cells resized [llength $resized]" \
  "nets routed again [llength $rerouted], routing violations $route_violations"]
set report [open $::env(REPORTS_DIR)/5_4_eco_hold.rpt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
