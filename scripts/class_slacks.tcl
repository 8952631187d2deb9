# Worst setup slack of each path class of a saved stage at SS, in one corner
# as sign-off times it. CLASS_ODB is the database, CLASS_SDC the mode file,
# CLASS_SPEF the extracted parasitics (else the stage is estimated:
# CLASS_ESTIMATE is placement or global_routing), CLASS_OUT the table.
# CLASS_IDEAL=1 keeps clocks ideal, for a database without a tree. Slack is
# in ps, the time unit of the kit's Liberty.
# Run in the ORFS environment of the build (make class-slacks).
suppress_message STA 1212
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CLASS_ODB)
source $::env(SET_RC_TCL)
set ideal [expr {[info exists ::env(CLASS_IDEAL)] && $::env(CLASS_IDEAL)}]
if {!$ideal} {
  set ::clock_tree_built 1
}
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
} else {
  set_wire_rc -signal -layer M3
  set_wire_rc -clock -layer M5
  estimate_parasitics -$::env(CLASS_ESTIMATE)
}
source $::env(CLASS_SDC)
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# CLASSES
# Register groups come from the stage map of the stage balance check.
set stage_map [dict create]
foreach line [split [exec python3 $::env(PROJECT_ROOT)/scripts/check_stage_balance.py --stages] "\n"] {
  set words [split [string trim $line]]
  dict set stage_map [lindex $words 0] [lrange $words 1 end]
}

proc registers {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[string match *DF* [get_property $cell ref_name]]} {
        lappend found $cell
      }
    }
  }
  return $found
}

set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"]
if {[llength $srams] != 8} {
  error "FLW-1001 expected eight SRAMs, found [llength $srams]"
}
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set sram_clocks [get_pins -of_objects $srams -filter "lib_pin_name == rclk"]
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]

set fft_registers {}
foreach stage [dict keys $stage_map] {
  if {[string match fft_* $stage]} {
    lappend fft_registers {*}[registers [dict get $stage_map $stage]]
  }
}
set crossbar_registers {}
foreach stage {router_lookup router_broadcast router_bank_port} {
  lappend crossbar_registers {*}[registers [dict get $stage_map $stage]]
}

set classes [list \
  converter_port [list -from [get_ports {conv_valid conv_data[*]}]] \
  pass_through_in [list -from [get_ports tx_in[*]]] \
  pass_through_out [list -to [get_ports tx_out[*]]] \
  stream_ready_in [list -from [get_ports sub*_ready]] \
  stream_outputs [list -to [get_ports {sub*_valid sub*_data[*] sub*_tag[*] sub*_last}]] \
  sram_read_capture [list -from $sram_clocks] \
  bank_write_sram [list -to $sram_inputs] \
  crossbar [list -to $crossbar_registers] \
  fft_stages_rotators [list -to $fft_registers] \
  clock_gate_enables [list -to $gate_enables] \
  crossings_clk_pclk [list -from [get_clocks clk] -to [get_clocks pclk]] \
  crossings_pclk_clk [list -from [get_clocks pclk] -to [get_clocks clk]] \
  all [list]]

# REPORT
# The worst path of each class goes in full into CLASS_OUT.paths
set out [open $::env(CLASS_OUT) w]
close [open $::env(CLASS_OUT).paths w]
puts $out [format "%-20s %9s  %s" class slack_ps "startpoint -> endpoint"]
foreach {name arguments} $classes {
  set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$arguments]
  if {![llength $ends]} {
    puts $out [format "%-20s %9s  %s" $name none "no constrained path"]
    continue
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  puts $out [format "%-20s %9.1f  %s -> %s" $name [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  if {$name ne "all"} {
    set stream [open $::env(CLASS_OUT).paths a]
    puts $stream "CLASS $name"
    close $stream
    sta::redirect_file_append_begin $::env(CLASS_OUT).paths
    report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
      -through [get_property $worst endpoint] {*}$arguments
    sta::redirect_file_end
  }
}
close $out
puts [exec cat $::env(CLASS_OUT)]
