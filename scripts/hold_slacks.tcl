# Hold slack at every timing endpoint of a saved stage, both corners loaded
# as the flow loads them, into HOLD_OUT: pin, worst hold slack in ps, and
# for the pins in HOLD_PINS (one a line) the worst hold path's clock skew
# and startpoint. HOLD_STAGE is 4_cts, 5_1_grt or 6_final; the final stage
# is timed on its extracted parasitics, global route on its own estimate. With HOLD_REMOVE=1 the hold buffers (hold*)
# are taken out first, which gives the slack that hold repair started from.
# Read by scripts/cell_classes.py.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/setup.tcl
set stage $::env(HOLD_STAGE)
load_design $stage.odb $stage.sdc
if {$stage eq "6_final"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} else {
  set_wire_rc -clock -layer M5
}
set_propagated_clock [all_clocks]
# As the flow times hold after the tree (flow/clock_repair.tcl)
set_false_path -hold -from [get_ports {scan_en test_mode}]

if {[info exists ::env(HOLD_REMOVE)] && $::env(HOLD_REMOVE)} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    error "no hold buffers to remove"
  }
  remove_buffers {*}[get_cells $names]
  puts "removed [llength $names] hold buffers"
}
if {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} elseif {$stage ne "6_final"} {
  estimate_parasitics -placement
}

set wanted [dict create]
if {[info exists ::env(HOLD_PINS)] && $::env(HOLD_PINS) ne ""} {
  set stream [open $::env(HOLD_PINS)]
  foreach line [split [read $stream] "\n"] {
    if {[string trim $line] ne ""} {
      dict set wanted [string trim $line] 1
    }
  }
  close $stream
}

set out [open $::env(HOLD_OUT) w]
set count 0
set endpoints [dict create]
foreach pin [sta::endpoints] {
  dict set endpoints [get_full_name $pin] 1
  set slack [get_property $pin slack_min]
  if {$slack eq "" || abs($slack) > 1e6} {
    continue
  }
  puts $out [join [list endpoint [get_full_name $pin] [format %.2f $slack]] \t]
  incr count
}
# Chain ends: the worst hold path through the pin, its slack, clock skew,
# startpoint and endpoint
set ends 0
foreach name [dict keys $wanted] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts $out [join [list through $name missing] \t]
    continue
  }
  if {[dict exists $endpoints $name]} {
    set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
  } else {
    set path_end [lindex [find_timing_paths -path_delay min -through $pin -group_path_count 1] 0]
  }
  if {$path_end eq ""} {
    puts $out [join [list through $name none] \t]
    continue
  }
  puts $out [join [list through $name [format %.2f [sta::time_sta_ui [$path_end slack]]] \
    [format %.2f [sta::time_sta_ui [$path_end clk_skew]]] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]] \t]
  incr ends
}
close $out
puts "HOLD ENDPOINTS $count THROUGH $ends"
