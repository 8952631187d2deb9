source $::env(FLOW_DIR)/setup.tcl

# CLOCK ROOTS
# The port's BUFx2 driver fed the tree builder's roots over 84 um of wire,
# with 200 ps of slew at SS and 30 ps between its two loads that the tree did
# not see. A BUFx24 at each clock pin takes that wire instead.
lassign [fdi::core_box] core_x0
foreach clock {clk pclk} {
  set bterm [[ord::get_db_block] findBTerm $clock]
  set box [$bterm getBBox]
  set y [fdi::microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -net $clock -buffer_cell BUFx24_ASAP7_75t_L -location [list [expr {$core_x0 + 1.0}] $y] \
    -buffer_name ${clock}_root -net_name ${clock}_root
}

# PORT BUDGETS ON THE BUILT TREE
# The mode file is read again with the tree built, so that every port delay
# counts from the mean clock arrival at the port registers. Timing repair,
# skipped inside the clock step for that reason, runs here.
set ::clock_tree_built 1
source $::env(FUNC_SDC)

# scan_en and test_mode are held by case analysis in every sign-off mode, so
# their hold is never checked there. Timed from the port at the ideal edge,
# they needed 400 ps of hold buffers in front of every SE pin. The SI paths
# that they select stay timed.
set_false_path -hold -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
