source $::env(FLOW_DIR)/setup.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/pin_keepout.tcl
load_design 6_0_eco_change.odb 5_route.sdc

# ECO, second session: the route runs without the parasitics and timing of
# the change session, which held 3 GB more.
set block [ord::get_db_block]
set touched {}
set list [open $::env(RESULTS_DIR)/6_0_eco_nets.txt]
foreach line [split [string trim [read $list]] "\n"] {
  set name [lindex $line 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1046 "no net $name in the changed database"
  }
  dict set touched $name $net
}
close $list

# NON-DEFAULT RULES
# The tree's nets carry rules of double spacing. Read back from the
# finished database, their wires at the pins of the clock buffers stand
# 0.018 um from the M1 and M2 rails: the default spacing, which the decks
# check, but half the rule's. The routing stage had left them clean, yet a
# new session's router counts them (137 in its first iteration on the
# untouched 1.0 GHz base) and reroutes the tree to clear them. For this
# session the rules keep their widths and take the layers' default
# spacing, so that the router takes the tree's wires as they are (no
# violation in the first iteration on the untouched base). The spacing is
# restored before the database is written.
set tech [[ord::get_db] getTech]
set relaxed {}
foreach rule [$block getNonDefaultRules] {
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > [$layer getSpacing]} {
      lappend relaxed [list $layer_rule [$layer_rule getSpacing]]
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
}
utl::info FLW 1063 "[llength $relaxed] layer rules of [llength [$block getNonDefaultRules]] non-default rules at the default spacing for the route"

source $::env(FASTROUTE_TCL)
fdi::keepout_add
global_route -start_incremental

# The incremental global route takes only nets made or changed after it
# starts: a net that the change session made has no guide, and one whose
# pins it moved keeps the base's guides. Each touched net is therefore made
# again here with the same name, pins and flags, without its old wires.
dict for {name net} $touched {
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  set kept [$net isDoNotTouch]
  set type [$net getSigType]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set insts {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    dict set insts [$inst getName] [list $inst [$inst isDoNotTouch]]
    $inst setDoNotTouch 0
  }
  $net setDoNotTouch 0
  foreach iterm $iterms {
    $iterm disconnect
  }
  set holder NULL
  if {[llength $bterms]} {
    set holder [odb::dbNet_create $block "${name}_eco_port"]
    foreach bterm $bterms {
      $bterm connect $holder
    }
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
  if {$holder ne "NULL"} {
    odb::dbNet_destroy $holder
  }
  $net setDoNotTouch $kept
  dict for {inst_name entry} $insts {
    [lindex $entry 0] setDoNotTouch [lindex $entry 1]
  }
  dict set touched $name $net
}
global_route -end_incremental

# Nets whose pins had no access point in an earlier attempt
set access_list $::env(RESULTS_DIR)/6_0_eco_access.txt
set access_nets {}
set cleared {}
if {[file exists $access_list]} {
  set list [open $access_list]
  set access_nets [split [string trim [read $list]] "\n"]
  close $list
}
foreach name $access_nets {
  set net [$block findNet $name]
  if {$name eq "" || $net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set cleared $name $net
}

# WIRES OF THE TREE
# The router writes the wires of every net of a rule again, with the same
# shapes but without the taper of their pin stubs. A copy of each is kept,
# and put back once the shapes are shown to be unchanged.
set saved {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
    set copy [odb::dbWire_create $block 0]
    $copy append [$net getWire]
    dict set saved [$net getName] $copy
  }
}

# DETAILED ROUTE
# Fill stays. A route that has not converged by its 20th iteration has
# stalled, and the report session stops the stage on its violations. The
# router can stop with DRT-1231 (a pin without an access point) on a net
# that the change did not touch, which the 1.1 GHz base gives on its own.
# The router leaves its partial work in the database then, so the session
# names the net in 6_0_eco_access.txt and stops, and the stage runs it
# again from the changed database with that net's wires cleared at the
# start.
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {![regexp {DRT-1231} $message]} {
    error $message
  }
  set list [open $access_list a]
  set found 0
  foreach {line inst_name pin_name} [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $log] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $access_nets} {
      puts $list [$net getName]
      incr found
    }
  }
  close $list
  if {!$found} {
    utl::error FLW 1066 "detailed_route stopped with DRT-1231 on no net that can be cleared"
  }
  utl::error FLW 1067 "detailed_route stopped with DRT-1231: $found more nets in [file tail $access_list] for the next attempt"
}
fdi::keepout_remove

foreach entry $relaxed {
  [lindex $entry 0] setSpacing [lindex $entry 1]
}

# Violations on nets that the change did not touch
set foreign {}
set report [open $drc_report]
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  foreach source [split [string trim $sources] " "] {
    if {[regsub {^net:} $source {} name] && ![dict exists $touched $name]} {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set foreign $name 1
      }
    }
  }
}
close $report
if {[dict size $foreign]} {
  utl::error FLW 1064 "the ECO route left violations on nets that the change did not touch: [dict keys $foreign]"
}

set unrouted {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  utl::error FLW 1047 "nets left without wires: $unrouted"
}
set removed {}
if {[file exists $::env(RESULTS_DIR)/6_0_eco_removed.txt]} {
  set list [open $::env(RESULTS_DIR)/6_0_eco_removed.txt]
  set removed [split [string trim [read $list]] "\n"]
  close $list
}
set list [open $::env(RESULTS_DIR)/6_0_eco_rerouted.txt w]
puts $list [join [lsort [concat [dict keys [dict merge $touched $cleared]] $removed]] "\n"]
close $list

# The tree's wires as routed, against the base's: any clock net with new
# shapes stops the stage, and the others get their copies back.
set routed_def $::env(OBJECTS_DIR)/6_0_eco_routed.def
write_def $routed_def
set restorable $::env(RESULTS_DIR)/6_0_eco_restorable.txt
if {[catch {exec python3 $::env(FLOW_DIR)/../scripts/eco_wire_diff.py \
              $::env(RESULTS_DIR)/../$::env(ECO_BASE_VARIANT)/6_final.def $routed_def \
              $::env(RESULTS_DIR)/6_0_eco_rerouted.txt --restorable $restorable} output]} {
  puts $output
  utl::error FLW 1068 "the ECO route changed the shapes of a clock net"
}
puts $output
file delete $routed_def
set list [open $restorable]
set names [split [string trim [read $list]] "\n"]
close $list
foreach name $names {
  if {$name eq ""} {
    continue
  }
  if {![dict exists $saved $name]} {
    utl::error FLW 1069 "clock net $name changed without a kept copy of its wires"
  }
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  [dict get $saved $name] attach $net
  dict unset saved $name
}
dict for {name copy} $saved {
  odb::dbWire_destroy $copy
}
utl::info FLW 1077 "[llength $names] clock nets get their wires back"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
