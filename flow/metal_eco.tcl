source $::env(FLOW_DIR)/setup.tcl
source $::env(SCRIPTS_DIR)/load.tcl

# The base variant's results lie beside this variant's
load_design ../$::env(ECO_BASE_VARIANT)/6_final.odb 5_route.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The base's final extraction. A touched net keeps it, and a pin that the
# change adds to a net reads as partly unannotated, with no wire to it,
# until the extraction after routing.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/../$::env(ECO_BASE_VARIANT)/6_final.spef
}

set block [ord::get_db_block]
set eco_name $::env(ECO_NAME)

# Worst slack over every path group
proc fdi::eco_worst {path_delay scene} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 1] {
    lappend slacks [get_property $path_end slack]
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# Moves a pin to another net, or leaves it open for an empty net name. The
# spare gates and ties are dont_touch, which odb enforces on connections, so
# it is lifted for the move alone.
proc fdi::eco_connect {iterm net_name} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set old_kept 0
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  if {$net_name ne ""} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] $net_name]
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
  }
  $inst setDoNotTouch $kept
  puts [format "  %-60s %s -> %s" [$iterm getName] [expr {$old eq "NULL" ? "(open)" : [$old getName]}] \
    [expr {$net_name eq "" ? "(open)" : $net_name}]]
}

proc fdi::eco_distance {inst_a inst_b} {
  set a [$inst_a getBBox]
  set b [$inst_b getBBox]
  return [fdi::microns [expr {abs(([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2) \
    + abs(([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2)}]]
}

# Clock cells between a clock pin and its port: the port's name, or the
# first clock gate on the way
proc fdi::eco_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return "gate [$driver getName]"
    }
    set next NULL
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        set next [$candidate getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# A spare is free while its inputs sit on a tie net of its cluster and its
# output is open
proc fdi::eco_spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![regexp {^spare_\w+_(high|low)$} [$net getName]]} {
      return 0
    }
  }
  return 1
}

set hold_before [fdi::eco_worst min fast]
set setup_before [fdi::eco_worst max slow]
puts [format "base: hold at FF %.1f ps, setup at SS %.1f ps" $hold_before $setup_before]

# CHANGE
# Places, masters and connections of every instance, before the change
set cells_before {}
set pins_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    dict set pins_before [$iterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
}
puts "change script $::env(ECO_CHANGE)"
source $::env(ECO_CHANGE)

# A metal-only change keeps every cell, its master and its place
proc fdi::eco_check_cells {cells_before step} {
  set block [ord::get_db_block]
  set added 0
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr added
      lappend changed "$name added"
    } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      lappend changed "$name moved or resized"
    }
  }
  set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
  if {[llength $changed] || $removed} {
    utl::error FLW 1040 "$step is not metal-only: $removed cells removed, [lrange $changed 0 9]"
  }
}
fdi::eco_check_cells $cells_before "the change script"

# Touched pins and nets, supplies aside
proc fdi::eco_touched {pins_before} {
  set block [ord::get_db_block]
  set pins {}
  set nets {}
  dict for {name old} $pins_before {
    set iterm [$block findITerm $name]
    set net [$iterm getNet]
    set new [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$new eq $old} {
      continue
    }
    dict set pins $name $iterm
    foreach net_name [list $old $new] {
      if {$net_name eq ""} {
        continue
      }
      set net [$block findNet $net_name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets $net_name $net
      }
    }
  }
  return [list $pins $nets]
}
lassign [fdi::eco_touched $pins_before] touched_pins touched_nets

# A tie whose loads the change took all drives a net of one pin, which the
# router refuses (DRT-0222). The tie's output is left open.
set emptied {}
dict for {name net} $touched_nets {
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && ![llength [$net getBTerms]] && [[lindex $iterms 0] isOutputSignal]} {
    fdi::eco_connect [lindex $iterms 0] ""
    odb::dbNet_destroy $net
    lappend emptied $name
  }
}
set list [open $::env(RESULTS_DIR)/6_0_eco_removed.txt w]
puts $list [join $emptied "\n"]
close $list
if {[llength $emptied]} {
  utl::info FLW 1065 "[llength $emptied] nets left with their driver alone are removed: $emptied"
  lassign [fdi::eco_touched $pins_before] touched_pins touched_nets
}
if {[dict size $touched_pins] == 0} {
  utl::error FLW 1041 "the change script changed no connection"
}
utl::info FLW 1042 "change: [dict size $touched_pins] pins on [dict size $touched_nets] nets"

# Nets that carry timing paths: ties and open nets aside
proc fdi::eco_timed_nets {nets} {
  set timed {}
  dict for {name net} $nets {
    if {![regexp {^spare_\w+_(high|low)$} $name] && [llength [$net getITerms]] >= 2} {
      lappend timed $name
    }
  }
  return $timed
}

# HOLD
# Hold repair may use only the spare hold buffers: repair_timing adds cells.
# An endpoint behind a touched net whose FF hold falls under the project's
# floor plus an allowance for the extracted route gets the nearest free
# spare_*_hold* cell in front of it, until it meets that or setup at SS
# falls under the hold pass's setup guard. The allowance covers the new
# pins, which read as partly unannotated until the route is extracted. An
# endpoint left under the floor itself stops the stage.
source $::env(FLOW_DIR)/hold_repair.tcl
set hold_floor_ps 5.0
set hold_allowance_ps 5.0
set hold_margin_ps [expr {$hold_floor_ps + $hold_allowance_ps}]
set hold_reach 30.0                      ;# um from the endpoint's cell
set hold_chain 4                         ;# spare buffers for one endpoint

set spare_holds {}
foreach inst [$block getInsts] {
  if {[string match spare_*_hold* [$inst getName]] && [fdi::eco_spare_free $inst]} {
    lappend spare_holds $inst
  }
}
utl::info FLW 1043 "[llength $spare_holds] free spare hold buffers"

set hold_used 0
set hold_short {}
set timed_nets [fdi::eco_timed_nets $touched_nets]
if {[llength $timed_nets]} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -through [get_nets $timed_nets] \
                      -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_margin_ps] {
    set pin [get_property $path_end endpoint]
    dict set endpoints [get_full_name $pin] $pin
  }
  dict for {endpoint pin} $endpoints {
    set iterm [sta::sta_to_db_pin $pin]
    if {[catch {$iterm getInst}]} {
      lappend hold_short $endpoint
      continue
    }
    for {set step 1} {$step <= $hold_chain && [get_property $pin slack_min] < $hold_margin_ps} {incr step} {
      set spare {}
      set nearest $hold_reach
      foreach candidate $spare_holds {
        set distance [fdi::eco_distance [$iterm getInst] $candidate]
        if {$distance <= $nearest && [fdi::eco_spare_free $candidate]} {
          set spare $candidate
          set nearest $distance
        }
      }
      if {$spare eq ""} {
        break
      }
      set input [$iterm getNet]
      set input_name [$input getName]
      set tie [$spare findITerm A]
      set tie_name [[$tie getNet] getName]
      set buffered "${eco_name}_hold_[incr hold_used]"
      puts [format "hold %s at %.1f ps: %s" $endpoint [get_property $pin slack_min] [$spare getName]]
      fdi::eco_connect $tie $input_name
      fdi::eco_connect [$spare findITerm Y] $buffered
      fdi::eco_connect $iterm $buffered
      if {[get_property $pin slack_max] < $::fdi::hold_setup_margin} {
        puts [format "  setup at SS %.1f ps under the guard: undone" [get_property $pin slack_max]]
        fdi::eco_connect $iterm $input_name
        fdi::eco_connect [$spare findITerm Y] ""
        fdi::eco_connect $tie $tie_name
        odb::dbNet_destroy [$block findNet $buffered]
        incr hold_used -1
        break
      }
    }
    if {[get_property $pin slack_min] < $hold_margin_ps} {
      lappend hold_short $endpoint
    }
  }
}
fdi::eco_check_cells $cells_before "the hold pass"

# Spares that the change and the hold pass connected, for the own checks
set used_spares {}
dict for {name iterm} [lindex [fdi::eco_touched $pins_before] 0] {
  set inst_name [[$iterm getInst] getName]
  if {[string match spare_* $inst_name] && $inst_name ni $used_spares} {
    lappend used_spares $inst_name
  }
}
set list [open $::env(RESULTS_DIR)/6_0_eco_spares.txt w]
puts $list "# Generated by flow/metal_eco.tcl (make metal-eco ECO=$eco_name): spares that the ECO connected"
foreach name [lsort $used_spares] {
  puts $list $name
}
close $list
set under_floor {}
foreach endpoint $hold_short {
  set pin [get_pins -quiet $endpoint]
  if {![llength $pin]} {
    set pin [get_ports -quiet $endpoint]
  }
  if {![llength $pin] || [get_property $pin slack_min] < $hold_floor_ps} {
    lappend under_floor $endpoint
  }
}
lassign [fdi::eco_touched $pins_before] touched_pins touched_nets
set timed_nets [fdi::eco_timed_nets $touched_nets]

# The change and its touched nets go to the routing session. Those marked
# timed carry the touched paths.
write_db $::env(RESULTS_DIR)/6_0_eco_change.odb
set list [open $::env(RESULTS_DIR)/6_0_eco_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
  puts $list [string trim "$name [expr {$name in $timed_nets ? {timed} : {}}]"]
}
close $list

set lines [list \
  "ECO $eco_name on 6_final.odb of the variant $::env(ECO_BASE_VARIANT)" \
  "cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0" \
  "pins reconnected [dict size $touched_pins] on [dict size $touched_nets] nets" \
  [format "spare hold buffers used %d of %d (hold target at FF %.1f ps, setup guard %.1f ps)" \
    $hold_used [llength $spare_holds] $hold_margin_ps $::fdi::hold_setup_margin] \
  [format "base: setup at SS %.1f ps, hold at FF %.1f ps" $setup_before $hold_before]]
if {[llength $hold_short]} {
  lappend lines "endpoints under the hold target before routing:" {*}[lmap name $hold_short { set name "  $name" }]
}
set report [open $::env(REPORTS_DIR)/6_0_eco_change.rpt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if {[llength $under_floor]} {
  utl::error FLW 1062 "hold at FF under the floor of $hold_floor_ps ps after the hold pass: $under_floor"
}
