# Register-to-register timing of the trial netlist at 1 GHz, SS corner, 5% OCV.
set out $::env(FFT_BUILD)
foreach group {SIMPLE INVBUF AO OA SEQ} {
  read_liberty [glob $out/lib/asap7sc7p5t_${group}_LVT_SS_*.lib]
}
read_verilog $out/fdi_fft.v
link_design fdi_fft

# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORTS
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [delete_from_list [all_inputs] [get_ports clk]]
set_load 4 [all_outputs]

# WORST PATH PER UNIT
# Endpoints are grouped by the unit whose register they are.
set units {
  stage1 {*u_stage1.*}
  stage2 {*u_stage2.*}
  lane_rotator {*u_lane_rotator.*}
  stage3 {*u_stage3.*}
  stage4 {*u_stage4.*}
  w64_rotator {*u_w64_rotator.*}
  cross {*u_cross.*}
}
foreach {unit pattern} $units {
  set ends {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend ends [get_pins -of_objects $cell -filter "direction == input && name == D"]
    }
  }
  set path [find_timing_paths -to $ends -group_path_count 1 -path_delay max]
  puts [format "UNIT %-13s flops %5d  arrival %7.1f ps  slack %7.1f ps  %s -> %s" $unit [llength $ends] \
    [get_property [lindex [get_property $path points] end] arrival] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -digits 1
report_tns
report_wns

# FANOUT OF CONTROL AND TWIDDLE REGISTERS
# Sinks are counted through buffers and inverters, as they will be after placement.
proc leaf_sinks {net} {
  set count 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_property $cell liberty_cell] name]
    if {[string match INV* $master] || [string match BUF* $master] || [string match HB* $master]} {
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        incr count [leaf_sinks [get_nets -of_objects $out]]
      }
    } else {
      incr count
    }
  }
  return $count
}
set worst 0
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![string match *phase* $name] && ![string match *count* $name] && ![string match *twiddle* $name]} {
    continue
  }
  set sinks [leaf_sinks [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
  if {$sinks > $worst} {
    set worst $sinks
    set worst_name $name
  }
  if {$sinks > 32} {
    puts "FANOUT over 32: $sinks $name"
  }
}
puts "FANOUT worst $worst $worst_name"
