# Timing of a saved stage at both corners: REPORT_STAGE is 3_place, 4_cts,
# 5_1_grt or 6_final. The final stage is timed on its extracted parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/setup.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
if {$stage eq "6_final"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  if {$stage ne "3_place"} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}

set report [open $::env(REPORTS_DIR)/${stage}_timing.txt w]

# SUMMARY
# The scene commands answer in seconds.
foreach corner {slow fast} {
  foreach {check min_max} {setup max hold min} {
    puts $report [format "%-5s %-5s WNS %8.1f ps  TNS %10.1f ps" $corner $check \
      [expr {1e12 * [sta::worst_slack_scene $corner $min_max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner $min_max]}]]
  }
}
puts $report ""

# CELLS
# Fill, decap, taps and end caps are physical only and counted apart.
set cells 0
set physical 0
set hold_buffers 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]] \
      || [string match {TAPCELL*} [$master getName]] || [$master getType] eq "CORE_SPACER"} {
    incr physical
    continue
  }
  incr cells
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
  set area [expr {$area + [fdi::microns [$master getWidth]] * [fdi::microns [$master getHeight]]}]
}
puts $report [format "cells %d (hold buffers %d), physical only %d, cell area %.1f um2" \
  $cells $hold_buffers $physical $area]
puts $report ""

# CLOCK LATENCY
# Register clock pins, SRAMs included, midway between early and late
if {$stage ne "3_place"} {
  source /opt/signoff/sdc.tcl
  dict for {clock pins} [::clock_arrival::latencies {}] {
    set times [dict create]
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [expr {1e12 * $time}]
      }
    }
    dict for {corner values} $times {
      set values [lsort -real $values]
      puts $report [format "%-5s %-5s latency min %6.1f mean %6.1f max %6.1f ps, spread %6.1f ps, %d pins" \
        $clock $corner [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] [llength $values]]
    }
  }
  puts $report ""
}

# WORST PATHS AT SS
set rows {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 20 \
    -endpoint_path_count 1 -sort_by_slack] {
  lappend rows [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] \
    [get_name [get_property $path endpoint_clock]]]
}
puts $report [format "%8s  %-64s %-64s %s" slack startpoint endpoint clock]
foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
  puts $report [format "%8.1f  %-64s %-64s %s" {*}$row]
}
puts $report ""

# WORST SLACK BY UNIT
# The unit is the first level of the endpoint's name, top for unnamed flops.
set worst [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 20000 \
    -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {![string match */* $endpoint]} {
    set unit ports
  } elseif {![regexp {^([^./]+)\.} $endpoint -> unit]} {
    set unit top
  }
  set slack [get_property $path slack]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $endpoint]
  }
}
puts $report [format "%-16s %8s  %s" unit slack endpoint]
foreach unit [lsort [dict keys $worst]] {
  puts $report [format "%-16s %8.1f  %s" $unit {*}[dict get $worst $unit]]
}
close $report

report_checks -path_delay max -scenes slow -path_group clk -group_path_count 3 \
  -fields {slew cap fanout} > $::env(REPORTS_DIR)/${stage}_timing_paths.txt
report_checks -path_delay min -scenes fast -path_group clk -group_path_count 3 \
  -fields {slew cap fanout} >> $::env(REPORTS_DIR)/${stage}_timing_paths.txt
if {$stage ne "3_place"} {
  report_clock_skew -scenes slow > $::env(REPORTS_DIR)/${stage}_skew.txt
  report_clock_skew -scenes fast >> $::env(REPORTS_DIR)/${stage}_skew.txt
}
report_design_area
