# One instance of the block on a small die, from its abstract and its slow
# timing view only, as the top level reads them.
set views $::env(HARNESS_VIEWS)
set report [open $::env(HARNESS_REPORT) w]

# VIEWS
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $views/chengde_fdi.lef
# Sequential cells from the copies without the clock gates' arc condition
foreach lib $::env(SLOW_LIB_FILES) {
  set copy $::env(VIEW_LIBERTY)/[file tail $lib]
  if {[file exists $copy]} {
    set lib $copy
  }
  read_liberty $lib
}
read_liberty $views/chengde_fdi_slow.lib

# ABSTRACT
set master [[ord::get_db] findMaster chengde_fdi]
if {$master eq "NULL"} {
  error "no chengde_fdi in the abstract"
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts $report "master [$master getType] $width $height"

foreach mterm [$master getMTerms] {
  set layers {}
  set box {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend layers [[$shape getTechLayer] getName]
      lappend box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  set shape [lindex $box 0]
  set x [ord::dbu_to_microns [expr {([lindex $shape 0] + [lindex $shape 2]) / 2}]]
  set y [ord::dbu_to_microns [expr {([lindex $shape 1] + [lindex $shape 3]) / 2}]]
  puts $report [list pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [lsort -unique $layers] [llength $box] $x $y]
}

foreach obstruction [$master getObstructions] {
  puts $report [list obstruction [[$obstruction getTechLayer] getName] \
    [ord::dbu_to_microns [$obstruction xMin]] [ord::dbu_to_microns [$obstruction yMin]] \
    [ord::dbu_to_microns [$obstruction xMax]] [ord::dbu_to_microns [$obstruction yMax]]]
}

# TIMING VIEW
set cell [get_lib_cells chengde_fdi_slow/chengde_fdi]
foreach port [get_lib_pins -of_objects $cell] {
  puts $report [list libpin [get_name $port] [get_property $port direction]]
}

# HARNESS NETLIST
# Every signal pin of the abstract becomes a port of the harness.
set buses [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base [list $index $direction]
  } else {
    dict set buses $name {}
    dict set scalar $name $direction
  }
}
set netlist $::env(HARNESS_REPORT).v
set stream [open $netlist w]
puts $stream "module harness ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
  if {[llength $bits]} {
    set indices [lmap bit $bits { lindex $bit 0 }]
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    set direction [lindex $bits 0 1]
  } else {
    set range ""
    set direction [dict get $scalar $name]
  }
  puts $stream "  $direction $range$name;"
}
puts $stream "  chengde_fdi block ([join [lmap name [dict keys $buses] { string cat ".$name" "($name)" }] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $netlist
link_design harness

# FLOORPLAN AND PLACEMENT
set margin 20.0
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 2.16 2.16 [expr {$width + 2 * $margin - 2.16}] [expr {$height + 2 * $margin - 2.16}]] \
  -site $::env(PLACE_SITE)
place_inst -name block -origin [list $margin $margin] -status FIRM
set instance [[ord::get_db_block] findInst block]
puts $report "placed [$instance getPlacementStatus] [ord::dbu_to_microns [lindex [$instance getOrigin] 0]] [ord::dbu_to_microns [lindex [$instance getOrigin] 1]]"
check_placement -verbose
puts $report "legal"

# SUPPLIES
add_global_connection -net VDD -inst_pattern block -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern block -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
  set count [llength [[[ord::get_db_block] findNet $net] getITerms]]
  puts $report "supply $net $count"
}

# TIMING THROUGH THE VIEW
# The budgets stand at the harness ports from the ideal edge, with the
# block's own tree propagated through the view's clock arcs. Ports then miss
# by about the tree's latency, which the top level must allow for, so the
# slack shows only that the arcs are read and timed.
create_clock -name clk -period $::env(HARNESS_PERIOD) [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_input_delay 450 -clock clk [get_ports {conv_valid conv_data[*]}]
set_input_delay 550 -clock clk [get_ports {tx_in[*]}]
set_output_delay 550 -clock clk [get_ports {tx_out[*]}]
set_input_delay 400 -clock clk [get_ports sub*_ready]
set_output_delay 400 -clock clk [get_ports {sub*_valid sub*_data[*] sub*_tag[*] sub*_last}]
set_input_delay 4000 -clock pclk [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay 4000 -clock pclk [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
puts $report "setup_ps [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "hold_ps [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
report_checks -path_delay max -digits 2
report_checks -path_delay min -digits 2
close $report
