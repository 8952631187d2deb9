source $::env(FLOW_DIR)/setup.tcl

# SYNTHESIZED AREA
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[fdi::microns [$master getWidth]] * [fdi::microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set twin_area [expr {[fdi::microns [$twin getWidth]] * [fdi::microns [$twin getHeight]]}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
    incr flops
  }
}

# CORE AND DIE
# The outline is frozen with the RTL. The netlist's utilization in it is
# reported below, and the floorplan check holds it to the starting target.
set width $fdi::core_width
set height $fdi::core_height
set width_min [fdi::band_width_min]
if {$width < $width_min} {
  utl::error FLW 903 "core width $width um is below the SRAM band's [format %.1f $width_min] um"
}

set margin $fdi::core_margin
set x1 [expr {$margin + $width}]
set y1 [expr {$margin + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $x1 $y1]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

set report [open $::env(REPORTS_DIR)/2_floorplan_size.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_area_um2 %.1f" $scan_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report "plain_flops $flops"
puts $report [format "core_um %.3f x %.3f" $width $height]
puts $report [format "utilization %.3f" [expr {($cell_area + $macro_area) / ($width * $height)}]]
puts $report [format "utilization_with_scan %.3f" [expr {($cell_area + $scan_area + $macro_area) / ($width * $height)}]]
puts $report "core_area $::env(CORE_AREA)"
puts $report "die_area $::env(DIE_AREA)"
close $report
utl::info FLW 904 "core $::env(CORE_AREA), die $::env(DIE_AREA)"
