# CLOCKS
# The speed grade's file sets the core period; the 1.0 GHz grade is the default.
if {![info exists core_period]} {
  source [file join [file dirname [info script]] grade_1000.tcl]
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
# The flow leaves scan_en and test_mode free, so that shift paths get hold
# repair too. Both pins are static within a mode, so only their hold is timed.
if {[info exists ::env(SDC_TEST_PINS_FREE)]} {
  set_input_delay 0 -clock clk [get_ports {scan_en test_mode}]
  set_false_path -setup -from [get_ports {scan_en test_mode}]
} else {
  # Functional mode: scan muxes select D, clock gates follow their enables and
  # the synchronized resets follow the reset pins.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

source [file join [file dirname [info script]] common.sdc]

# TEST PORTS
# The chains shift only in shift mode. Here the scan inputs reach only the
# deselected SI pins, so only their hold is timed, on the budgets of shift
# mode. test_mode holds every scan_out low, so only the flow, which leaves
# test_mode free, sees paths to them, and it times their hold alone.
set_false_path -setup -from [get_ports scan_in[*]]
if {[info exists ::env(SDC_TEST_PINS_FREE)]} {
  set_false_path -setup -to [get_ports scan_out[*]]
}
