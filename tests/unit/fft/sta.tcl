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

# WORST PATH PER UNIT AND STEP
# Endpoints are grouped by the register that they belong to.
set units {
  stage1 {*u_stage1.*}
  stage2 {*u_stage2.*}
  lane_rotator.control {*u_lane_rotator.phase* *u_lane_rotator.arriving* *u_lane_rotator.active* *u_lane_rotator.valid* *u_lane_rotator.out_start* *u_lane_rotator.g_rotate.twiddle_address* *u_lane_rotator.g_rotate.g_digit*}
  lane_rotator.tree {*u_lane_rotator.g_rotate.real_sum* *u_lane_rotator.g_rotate.real_carry* *u_lane_rotator.g_rotate.imag_sum* *u_lane_rotator.g_rotate.imag_carry*}
  lane_rotator.low {*u_lane_rotator.g_rotate.*_low* *u_lane_rotator.g_rotate.*_high_*}
  lane_rotator.clip {*u_lane_rotator.out_i* *u_lane_rotator.out_q* *u_lane_rotator.saturation*}
  stage3 {*u_stage3.*}
  stage4 {*u_stage4.*}
  w64_rotator.control {*u_w64_rotator.phase* *u_w64_rotator.arriving* *u_w64_rotator.active* *u_w64_rotator.valid* *u_w64_rotator.out_start* *u_w64_rotator.g_rotate.twiddle_address* *u_w64_rotator.g_rotate.g_digit*}
  w64_rotator.tree {*u_w64_rotator.g_rotate.real_sum* *u_w64_rotator.g_rotate.real_carry* *u_w64_rotator.g_rotate.imag_sum* *u_w64_rotator.g_rotate.imag_carry*}
  w64_rotator.low {*u_w64_rotator.g_rotate.*_low* *u_w64_rotator.g_rotate.*_high_*}
  w64_rotator.high {*u_w64_rotator.g_rotate.*_held*}
  w64_rotator.clip {*u_w64_rotator.out_i* *u_w64_rotator.out_q* *u_w64_rotator.saturation* *u_w64_rotator.g_delay.*}
  cross1 {*u_cross.a0_* *u_cross.a1_* *u_cross.b0_* *u_cross.b1_*}
  cross2 {*u_cross.out_i* *u_cross.out_q* *u_cross.count* *u_cross.look_start* *u_cross.out_start* *u_cross.out_valid* *u_cross.out_end*}
  top {busy* saturation* tag_* keep_* out_tag* out_keep*}
}
set grouped 0
foreach {unit patterns} $units {
  set ends {}
  foreach cell [all_registers -cells] {
    foreach pattern $patterns {
      if {[string match $pattern [get_full_name $cell]]} {
        lappend ends [get_pins -of_objects $cell -filter "direction == input && name == D"]
        break
      }
    }
  }
  incr grouped [llength $ends]
  set path [find_timing_paths -to $ends -group_path_count 1 -path_delay max]
  puts [format "UNIT %-20s flops %5d  arrival %7.1f ps  slack %7.1f ps  %s -> %s" $unit [llength $ends] \
    [get_property [lindex [get_property $path points] end] arrival] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
# Every flop belongs to one unit.
puts "UNIT grouped $grouped of [llength [all_registers -cells]] flops"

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

# REPLICATED REGISTERS
# Copies of equal registers that synthesis kept apart
foreach {class pattern} {
  selects {*.g_copy*phase_*}
  counters {*.phase[[]*}
  twiddle_addresses {*twiddle_address*}
  twiddle_digits {*twiddle_real* *twiddle_imag*}
} {
  set count 0
  foreach cell [all_registers -cells] {
    foreach one $pattern {
      if {[string match $one [get_full_name $cell]]} {
        incr count
        break
      }
    }
  }
  puts "KEPT $class $count"
}
