source $::env(FLOW_DIR)/pin_keepout.tcl

# INCREMENTAL ROUTE OF A ROUTED DATABASE
# An ECO session calls fdi::eco_route_open before its edits and
# fdi::eco_route_close after them. The global router follows the netlist
# from the open call on, so it reroutes only the nets that the edits touch.

proc fdi::eco_route_open {} {
  remove_fillers
  fdi::keepout_add
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}

# Legalises the new or resized instances named in insts, clears the wires of
# their nets and of the named nets, and routes those again. Returns the
# names of the nets that were routed again.
proc fdi::eco_route_close {insts nets drc_report} {
  set block [ord::get_db_block]

  # Legalise edited cells only
  set edited {}
  foreach name $insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 1030 "no instance $name in the block"
    }
    dict set edited $name $inst
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $edited [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Nets whose pins changed
  set cleared {}
  dict for {name inst} $edited {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set cleared [$net getName] $net
      }
    }
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 1031 "no net $name in the block"
    }
    dict set cleared $name $net
  }
  dict for {name net} $cleared {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 1032 "[dict size $edited] instances legalised, [dict size $cleared] nets cleared for routing"

  global_route -end_incremental
  set cleared [dict merge $cleared [fdi::eco_detailed_route $drc_report]]
  fdi::keepout_remove

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  return [dict keys $cleared]
}

# Signal and clock nets named in a detailed router's violation report
proc fdi::eco_violation_nets {drc_report} {
  set block [ord::get_db_block]
  set found {}
  set report [open $drc_report]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [split [string trim $sources] " "] {
      if {![regsub {^net:} $source {} name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 1038 "violation report names net $name, which the block lacks"
      }
      if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set found $name $net
      }
    }
  }
  close $report
  return [dict values $found]
}

# Detailed routing with the flow's settings of the routing stage, on the
# layers of the platform's FASTROUTE_TCL, which eco_route_open reads. On a
# routed database the router can stop with DRT-1231 (a pin without an
# access point) on nets that no edit touched. Their wires are cleared too
# and the router runs again. Where the router ends with violations, often
# on clock nets of the tree's non-default rule that its later iterations
# ripped up near a new cell, the nets named in its report are cleared,
# routed globally again for fresh guides and routed again in detail, in up
# to two clean-up rounds. Without the fresh guides the router left the same
# violations. Returns every net cleared
# here. The layers are those of
# set_routing_layers in FASTROUTE_TCL: detailed_route refuses its own layer
# options as deprecated (DRT-0509).
proc fdi::eco_detailed_route {drc_report} {
  set block [ord::get_db_block]
  set arguments [list -output_drc $drc_report]
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  # An ECO route that has not converged by its 20th iteration has stalled
  # (the 1.0 GHz hold ECO stayed at 145 violations from the 4th to the
  # 64th, the flow's DETAILED_ROUTE_END_ITERATION), and the clean-up round
  # below takes over.
  lappend arguments -droute_end_iter 20
  lappend arguments -verbose 1

  set cleared {}
  set rounds 0
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      # Violations that the router's own iterations leave: clear the wires
      # of every signal or clock net that the report names and route again.
      set nets [fdi::eco_violation_nets $drc_report]
      if {![llength $nets] || $rounds >= 2} {
        return $cleared
      }
      incr rounds
      global_route -start_incremental
      foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        dict set cleared [$net getName] $net
      }
      global_route -end_incremental
      utl::warn FLW 1037 "detailed_route left violations on [llength $nets] nets: their wires cleared and routed globally again, clean-up round $rounds"
      incr attempt -1
      continue
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }

    # Nets named in the router's messages, by net or by pin
    set found 0
    foreach line [split $log "\n"] {
      if {![string match *DRT-1231* $line]} {
        continue
      }
      foreach word [split $line " "] {
        set word [string trim $word "()\[\]{}.,;:'\""]
        set net [$block findNet $word]
        if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
          set inst [$block findInst $inst_name]
          if {$inst ne "NULL"} {
            set iterm [$inst findITerm $pin_name]
            if {$iterm ne "NULL"} {
              set net [$iterm getNet]
            }
          }
        }
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $cleared [$net getName]]} {
          continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        dict set cleared [$net getName] $net
        incr found
      }
    }
    if {$found == 0} {
      utl::error FLW 1033 "detailed_route stopped with DRT-1231 on no net that can be cleared"
    }
    utl::warn FLW 1034 "detailed_route stopped with DRT-1231: $found more nets cleared, attempt [expr {$attempt + 1}]"
  }
  utl::error FLW 1035 "detailed_route stopped with DRT-1231 three times"
}
