# Runs in OpenSTA, as the top level would time the block from its views.

# VIEWS
# The kit's Liberty of the corner, the SRAM's and the RVT buffers that drive
# the ports in the constraints. Sequential cells come from the copies whose
# clock gates time their clock arcs in every mode.
foreach lib $::env([string toupper $::env(READ_BACK_CORNER)]_LIB_FILES) {
  set copy $::env(VIEW_LIBERTY)/[file tail $lib]
  if {[file exists $copy]} {
    set lib $copy
  }
  read_liberty $lib
}
read_verilog $::env(READ_BACK_NETLIST)
link_design chengde_fdi
read_spef $::env(READ_BACK_SPEF)
report_parasitic_annotation
read_sdc $::env(READ_BACK_SDC)

# The sign-off timer also checks recovery and clock gating
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# FIGURES
check_setup
report_checks -path_delay max -format full_clock_expanded -digits 2
report_checks -path_delay min -format full_clock_expanded -digits 2
set stream [open $::env(READ_BACK_FIGURES) w]
puts $stream "setup_ps [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $stream "hold_ps [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $stream
