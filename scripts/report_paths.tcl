# Worst setup path of each stage in full, at the slow corner, in the same
# session setup as flow/stage_balance.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

# Stage, start and end of each worst path, from the stage balance report
source $::env(REPORT_ENDPOINTS)

set report $::env(REPORT_OUT)
set file [open $report w]
close $file
foreach {stage start end} $stage_paths {
  set file [open $report a]
  puts $file "STAGE $stage"
  close $file
  if {[string first / $start] < 0} {
    set from [get_ports $start]
  } else {
    set from [get_cells [file dirname $start]]
  }
  if {[string first / $end] < 0} {
    set to [get_ports $end]
  } else {
    set to [get_pins $end]
  }
  report_checks -path_delay max -scenes slow -from $from -to $to \
    -format full_clock_expanded -digits 2 >> $report
}
