# The worst setup paths at SS into the registers of each stage of the stage
# balance check, with the clock paths expanded, and the place of every cell,
# for scripts/stage_paths.py. Reads the final database, or STAGE_PATHS_ODB
# with STAGE_PATHS_SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
set odb [expr {[info exists ::env(STAGE_PATHS_ODB)] ? $::env(STAGE_PATHS_ODB) : "6_final.odb"}]
set spef [expr {[info exists ::env(STAGE_PATHS_SPEF)] ? $::env(STAGE_PATHS_SPEF) : "$::env(RESULTS_DIR)/6_final.spef"}]
set count [expr {[info exists ::env(STAGE_PATHS_COUNT)] ? $::env(STAGE_PATHS_COUNT) : 20}]
set out [expr {[info exists ::env(STAGE_PATHS_OUT)] ? $::env(STAGE_PATHS_OUT) : "$::env(REPORTS_DIR)/6_stage_paths"}]
load_design $odb 6_final.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

file delete -force $out.txt
foreach line [split [exec python3 $::env(PROJECT_ROOT)/scripts/check_stage_balance.py --stages] "\n"] {
  set words [split [string trim $line]]
  set stage [lindex $words 0]
  if {$stage in {spread resets}} {
    continue
  }
  set pins {}
  foreach pattern [lrange $words 1 end] {
    foreach pin [get_pins -quiet -hierarchical $pattern/D] {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "FLW-0990 no registers in $stage"
  }
  set report [open $out.txt a]
  puts $report "STAGE $stage [llength $pins]"
  close $report
  report_checks -path_delay max -scenes slow -to $pins -group_path_count $count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {cap fanout slew} -digits 1 >> $out.txt
}

# Place of every cell in microns
set places [open $out.places w]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  puts $places [format "%s %.2f %.2f" [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $places
