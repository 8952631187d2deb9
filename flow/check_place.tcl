source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/setup.tcl

# The placed database is read with the committed SDC itself, since the SDC
# that the flow writes between stages has already lost any name that
# matched nothing.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {![info exists ::env(CHECK_ODB)]} {
  set ::env(CHECK_ODB) $::env(RESULTS_DIR)/3_place.odb
}
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}

proc fail {message} {
  upvar 1 failures failures
  utl::warn FLW 940 $message
  lappend failures $message
}

# CONSTRAINTS
# Read as sign-off reads the functional mode, with the test pins held.
unset -nocomplain ::env(SDC_TEST_PINS_FREE)
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
puts $sdc_messages
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    fail "SDC: $line"
  }
}

# Port delays are left to the early sign-off run, which also knows the
# inputs that case analysis holds.
with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
puts $setup_messages
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning: (.*)} $line -> problem]} {
    fail "check_setup: $problem"
  }
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
}

# MACROS
lassign [fdi::core_box] core_x0 core_y0 core_x1 core_y1
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set srams [fdi::srams]
set index 0
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  set expected [expr {$index % 2 ? "R0" : "MY"}]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ne $expected} {
    fail "$name is [$inst getOrient], its pins must face the channel ($expected)"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[fdi::microns [$box xMin]] < $core_x0 || [fdi::microns [$box xMax]] > $core_x1
      || [fdi::microns [$box yMin]] < $core_y0 || [fdi::microns [$box yMax]] > $core_y1} {
    fail "$name is not inside the core"
  }
  if {abs([fdi::microns [$box yMax]] - $core_y1) > 0.048} {
    fail "$name is not flush with the north core edge"
  }
  foreach other [lrange $srams [expr {$index + 1}] end] {
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  incr index
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  } elseif {$message == 0} {
    fail "check_power_grid $net found unconnected parts"
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

if {[llength $failures]} {
  utl::error FLW 941 "placement check failed: [llength $failures] problems"
}
utl::info FLW 942 "placement check passed"
