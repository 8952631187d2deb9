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

# STRAY CLOCK SINKS
# The tree builder can leave a register on a leaf buffer far away. In
# signoff-4 one tx_out flop sat 94 um from its leaf, across the converter
# flops, and its clock pin came out at 63.8 ps of slew at TT against 60 ps,
# while sinks up to 75 um away met it. A sink beyond 80 um is moved to the
# nearest leaf buffer of the same branch, before anything is routed.
set reach_um 80.0
set block [ord::get_db_block]

proc fdi::centre {inst} {
  set box [$inst getBBox]
  list [fdi::microns [expr {([$box xMin] + [$box xMax]) / 2}]] [fdi::microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc fdi::distance {one other} {
  expr {abs([lindex $one 0] - [lindex $other 0]) + abs([lindex $one 1] - [lindex $other 1])}
}

proc fdi::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Net above the clock buffers of a leaf: the clock root or a clock gate's output
proc fdi::branch_of {buffer} {
  while {[string match clkbuf_* [$buffer getName]]} {
    set net [[$buffer findITerm A] getNet]
    set driver [fdi::driver_of $net]
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      return [$net getName]
    }
    set buffer $driver
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    dict lappend leaves [fdi::branch_of $inst] $inst
  }
}

set moved 0
dict for {branch buffers} $leaves {
  foreach buffer $buffers {
    set origin [fdi::centre $buffer]
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isInputSignal] || [string match clkload* [$sink getName]]} {
        continue
      }
      set place [fdi::centre $sink]
      set far [fdi::distance $place $origin]
      if {$far <= $reach_um} {
        continue
      }
      set nearest $buffer
      set near $far
      foreach other $buffers {
        set gap [fdi::distance $place [fdi::centre $other]]
        if {$gap < $near} {
          set nearest $other
          set near $gap
        }
      }
      if {$nearest eq $buffer} {
        utl::warn FLW 971 "[$sink getName] lies [format %.1f $far] um from [$buffer getName], its nearest leaf"
        continue
      }
      $iterm disconnect
      $iterm connect [[$nearest findITerm Y] getNet]
      utl::info FLW 972 "[$sink getName]: [$buffer getName] at [format %.1f $far] um to [$nearest getName] at [format %.1f $near] um"
      incr moved
    }
  }
}
utl::info FLW 973 "$moved clock sinks moved"

source $::env(FLOW_DIR)/scan_order.tcl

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

# STAGE BALANCE
# One setup repair of the FFT paths against the balance target of
# flow/balance.tcl, on the built tree, before the repair at the SDC's own
# budgets.
source $::env(FLOW_DIR)/balance.tcl
fdi::tighten_balance
report_tns -digits 1
repair_timing -setup -verbose
fdi::release_balance
report_tns -digits 1

source $::env(FLOW_DIR)/hold_repair.tcl
fdi::split_repair 1
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
