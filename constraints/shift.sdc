# CLOCKS
# The core period bounds the crossings
if {![info exists core_period]} {
  source [file join [file dirname [info script]] grade_1000.tcl]
}
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
# Scan shift: every scan mux selects SI, every clock gate is open and
# test_mode holds both synchronized resets released.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
