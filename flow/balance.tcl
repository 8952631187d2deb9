# STAGE BALANCE TARGET
# The implementation's own setup target for the FFT stage registers. The
# sign-off SDC in constraints/ keeps the specification's budgets; this target
# is set and taken off again inside the flow's steps and never reaches a
# saved SDC.
#
# Reason: timing repair stops once a path meets the clock, so the FFT paths
# kept the cells and places that synthesis and wirelength gave them and ended
# 150 to 200 ps slower than the router stages (signoff-5: fft_stage1 +310.5 ps,
# router_lookup +504.2 ps), against a balance of 100 ps (requirements,
# Performance). With the FFT stage registers held to the balance target as
# extra setup uncertainty, timing-driven placement weights their nets,
# placement-stage sizing and the repair after the tree work on their paths,
# and the router stages are left as they are.
#
# The router stages keep their delay at any core period, so the target moves
# one for one with the period: 430 ps at 1000 ps, 339 ps at 909 ps.
namespace eval fdi {
  variable balance_offset_ps 570           ;# core period less the slack asked of every FFT path
  variable sdc_uncertainty_ps 30           ;# setup uncertainty of clk in constraints/func.sdc
  variable balance_clock_pins {}
  variable balance_scan_pins {}
  variable balance_outputs {}
}

# Clock and scan pins of the registers that the stage balance check counts
# as FFT stages; the check owns the map.
proc fdi::balance_pins {} {
  variable balance_clock_pins
  variable balance_scan_pins
  set balance_clock_pins {}
  set balance_scan_pins {}
  foreach line [split [exec python3 $::env(PROJECT_ROOT)/scripts/check_stage_balance.py --stages] "\n"] {
    set words [split [string trim $line]]
    if {![string match fft_* [lindex $words 0]]} {
      continue
    }
    foreach cell [get_cells -quiet [lrange $words 1 end]] {
      foreach pin [get_pins -of_objects $cell] {
        switch -- [get_property $pin lib_pin_name] {
          CLK { lappend balance_clock_pins $pin }
          SI { lappend balance_scan_pins $pin }
        }
      }
    }
  }
  if {[llength $balance_clock_pins] == 0} {
    error "FLW-0974 no FFT stage registers"
  }
}

# The scan inputs are left out. Their paths are mostly hold buffers, which a
# setup repair would only take out again. So are the output ports: the port
# budgets count from the clock pin of one port-side register, which can be an
# FFT register (in balance-2 the tx_out budgets referred to a w64 rotator's
# register), and the tighter target then reached the tx_out paths, where the
# repair put 334 buffers and the north-east corner's VSS drop rose to 2.01%.
proc fdi::tighten_balance {} {
  variable balance_offset_ps
  variable sdc_uncertainty_ps
  variable balance_clock_pins
  variable balance_scan_pins
  variable balance_outputs
  fdi::balance_pins
  set balance_outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend balance_outputs $port
    }
  }
  set_false_path -setup -to $balance_outputs
  set balance_ps [expr {[get_property [get_clocks clk] period] - $balance_offset_ps}]
  set uncertainty [expr {$sdc_uncertainty_ps + $balance_ps}]
  utl::info FLW 975 "[llength $balance_clock_pins] FFT stage registers held to $uncertainty ps of setup uncertainty"
  set_clock_uncertainty -setup $uncertainty $balance_clock_pins
  if {[llength $balance_scan_pins] > 0} {
    set_false_path -setup -to $balance_scan_pins
  }
}

proc fdi::release_balance {} {
  variable balance_clock_pins
  variable balance_scan_pins
  variable balance_outputs
  unset_path_exceptions -setup -to $balance_outputs
  if {[llength $balance_scan_pins] > 0} {
    unset_path_exceptions -setup -to $balance_scan_pins
  }
  unset_clock_uncertainty -setup $balance_clock_pins
  utl::info FLW 976 "FFT stage registers back to the SDC's setup uncertainty"
}
