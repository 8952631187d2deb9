# LIBERTY
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
# Sequential cells from the copies without the clock gates' arc condition
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  set copy $::env(VIEW_LIBERTY)/[file tail $lib]
  if {[file exists $copy]} {
    set lib $copy
  }
  read_liberty $lib
}

# DESIGN
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# MODE ON THE BUILT TREE
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# ARRIVALS AT THE REFERENCE REGISTERS
# The mode file gives each port delay a reference pin at the register nearest
# the mean arrival. The timer takes that pin's late arrival where the port
# launches and its early one where the port captures. Both are written out,
# in picoseconds, the unit of the mode files.
if {abs([sta::time_sta_ui 1e-9] - 1000.0) > 0.001} {
  error "session time unit is not ps"
}
set stream [open $::env(VIEW_FILE) w]
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock label
  set vertex [lindex [$::clock_arrival::chosen($name) vertices] 0]
  set line [list $clock pin $label mean [format %.3f [mean_clock_arrival $clock]]]
  foreach side {min max} word {early late} {
    set times [dict values [::clock_arrival::edges $vertex rise $side]]
    if {[llength $times] != 1} {
      error "$label: [llength $times] $word arrivals of $clock"
    }
    lappend line $word [format %.3f [sta::time_sta_ui [lindex $times 0]]]
  }
  puts $stream $line
  puts "$corner: $line"
}
close $stream
