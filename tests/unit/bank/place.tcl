# UNIT PLACEMENT FOR TIMING
# A quick floorplan and global placement of one unit, so that the resizer can
# buffer the nets that synthesis leaves unbuffered. The figures are estimates.
set top $::env(UNIT_TOP)
set build $::env(UNIT_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach library [lsort [glob $build/lib/*.lib]] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_verilog $build/${top}.v
link_design $top
source tests/unit/bank/unit.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# FLOORPLAN
set macros [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"]
if {[llength $macros] > 0} {
  initialize_floorplan -die_area {0 0 80 70} -core_area {2 2 78 68} -site asap7sc7p5t
} else {
  initialize_floorplan -utilization 45 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
}
source $platform/openRoad/make_tracks.tcl

# The two SRAMs face a 15 um channel at the north edge, pins inward
set names {}
foreach macro $macros {
  lappend names [get_full_name $macro]
}
set left 20.0
foreach name [lsort $names] orient [lrange {MY R0} 0 [llength $names]-1] {
  place_macro -macro_name [string map {[ \\[ ] \\]} $name] -location [list $left 32.0] -orientation $orient
  set left [expr {$left + 8.36 + 15.0}]
}
place_pins -hor_layers M4 -ver_layers M5

# PLACEMENT AND REPAIR
global_placement -density 0.6
source $platform/setRC.tcl
estimate_parasitics -placement
repair_design

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint -fields {fanout} -digits 1
report_checks -path_delay max -from [all_registers] -to [all_registers] -fields {fanout} -digits 1
report_checks -path_delay max -from [get_ports -quiet {bc_* done_* look_start out_*}] -fields {fanout} -digits 1
if {[llength $macros] > 0} {
  report_checks -path_delay max -through [get_pins -hierarchical */rdata_out*] -fields {fanout} -digits 1
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
