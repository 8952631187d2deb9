source $::env(FLOW_DIR)/setup.tcl

# SRAM PAIRS
# Each pair is mirrored (MY west, R0 east) so that both pin edges face the
# channel, and the row is flush with the north core edge. The x is moved by
# less than one M5 pitch so that the pin column lies on an M5 track.
set band [fdi::band]
lassign [fdi::sram_size] sram_width sram_height
set y [dict get $band sram_y]
set my_offset [expr {fmod(0.024 - $sram_width, 0.048) + 0.048}]

set srams [fdi::srams]
set s 0
foreach pair [dict get $band pairs] {
  set west [lindex $srams [expr {2 * $s}]]
  set east [lindex $srams [expr {2 * $s + 1}]]
  set x [fdi::snap [dict get $pair west] 0.048 $my_offset]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
  set x [fdi::snap [dict get $pair east] 0.048]
  place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0 -exact
  incr s
}

foreach inst $srams {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 920 [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [fdi::microns [$box xMin]] [fdi::microns [$box yMin]]]
}
utl::info FLW 921 [format "SRAM channels %.2f um wide" [dict get $band channel]]
