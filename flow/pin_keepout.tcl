source $::env(FLOW_DIR)/setup.tcl

# SRAM PIN KEEP-OUT
# The SRAM pins are 24 nm squares on M4, flush with the pin edge, 144 nm
# apart. M4's end-of-line keep-out (LEF58_EOLKEEPOUT, 48 nm ahead of a line
# end, 24.25 nm to its sides, corners only) then forbids another net's M4
# line end within 48 nm in front of the pin column. The detailed router did
# not hold that rule against these pins: in run signoff-7 it reported no
# violation, while sign-off's routing check found an M4 via pad of a passing
# net 14 nm in front of rdata[60] of u_bank0.bank_sram[1].
#
# An M4 line end in the channel lies at a via to M3 or M5. Each M3 or M5
# track outside the macro whose via pad on M4 would end within that 48 nm
# gets a routing obstruction the size of a wire on the track, along the
# whole pin column, so that neither router puts a via there. The pins' own
# nets reach them along M4 from further out, or from M5 above the pin.
# The obstructions go in before global routing (PRE_GLOBAL_ROUTE_TCL) and
# are taken out again once detailed routing is done (POST_DETAIL_ROUTE_TCL),
# so that the routed database carries none.

namespace eval fdi {
  variable keepout_ahead 0.048             ;# EOLKEEPOUT forward extension, M4
  variable keepout_side 0.1                ;# beyond the first and last pin
}

# Via pad half-length on M4 and wire half-width, by layer of the via's other
# end, read from the technology's default vias
proc fdi::keepout_layers {} {
  set tech [ord::get_db_tech]
  set m4 [$tech findLayer M4]
  set layers {}
  foreach {name via} {M3 VIA34 M5 VIA45} {
    set layer [$tech findLayer $name]
    set tvia [$tech findVia $via]
    if {$layer eq "NULL" || $tvia eq "NULL"} {
      utl::error FLW 940 "no layer $name or via $via in the technology"
    }
    set pad 0
    set half 0
    foreach box [$tvia getBoxes] {
      if {[$box getTechLayer] eq $m4} {
        set pad [expr {max($pad, [$box xMax], -[$box xMin])}]
      } elseif {[$box getTechLayer] eq $layer} {
        set half [expr {max($half, [$box xMax], -[$box xMin])}]
      }
    }
    if {$pad == 0 || $half == 0} {
      utl::error FLW 941 "via $via has no shape on M4 or $name"
    }
    lappend layers $layer $pad $half
  }
  return $layers
}

# The obstruction boxes: {layer xMin yMin xMax yMax} in database units
proc fdi::keepout_boxes {} {
  variable keepout_ahead
  variable keepout_side
  set block [ord::get_db_block]
  set ahead [fdi::dbu $keepout_ahead]
  set side [fdi::dbu $keepout_side]
  set boxes {}
  foreach inst [fdi::srams] {
    set bbox [$inst getBBox]
    set ylo {}
    set yhi {}
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set pin [$iterm getBBox]
      if {[$pin xMin] == [$bbox xMin]} { incr west } elseif {[$pin xMax] == [$bbox xMax]} { incr east } else {
        utl::error FLW 942 "[$inst getName] [[$iterm getMTerm] getName] is not on a side edge"
      }
      lappend ylo [$pin yMin]
      lappend yhi [$pin yMax]
    }
    if {($west > 0) == ($east > 0)} {
      utl::error FLW 943 "[$inst getName] has pins on $west west and $east east edges; one edge expected"
    }
    set y1 [expr {[tcl::mathfunc::min {*}$ylo] - $side}]
    set y2 [expr {[tcl::mathfunc::max {*}$yhi] + $side}]
    foreach {layer pad half} [fdi::keepout_layers] {
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL"} { utl::error FLW 944 "no track grid on [$layer getName]" }
      set count 0
      foreach x [$grid getGridX] {
        if {$west > 0} {
          set edge [$bbox xMin]
          set hit [expr {$x < $edge && $x + $pad > $edge - $ahead}]
        } else {
          set edge [$bbox xMax]
          set hit [expr {$x > $edge && $x - $pad < $edge + $ahead}]
        }
        if {$hit} {
          lappend boxes [list $layer [expr {$x - $half}] $y1 [expr {$x + $half}] $y2]
          incr count
        }
      }
      if {$count == 0} {
        utl::error FLW 945 "no [$layer getName] track in front of the pins of [$inst getName]"
      }
    }
  }
  return $boxes
}

proc fdi::keepout_add {} {
  set block [ord::get_db_block]
  set boxes [fdi::keepout_boxes]
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
  }
  set tracks {}
  foreach box $boxes {
    lassign $box layer x1
    dict lappend tracks [$layer getName] [format %.3f [fdi::microns [expr {$x1 + ([lindex $box 3] - $x1) / 2}]]]
  }
  utl::info FLW 946 "[llength $boxes] track obstructions in front of the SRAM pin columns: $tracks"
}

proc fdi::keepout_remove {} {
  set block [ord::get_db_block]
  set boxes [fdi::keepout_boxes]
  set removed 0
  foreach obs [$block getObstructions] {
    set rect [$obs getBBox]
    set key [list [$rect getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    if {[lsearch -exact $boxes $key] >= 0} {
      odb::dbObstruction_destroy $obs
      incr removed
    }
  }
  if {$removed != [llength $boxes]} {
    utl::error FLW 947 "removed $removed of [llength $boxes] SRAM pin keep-out obstructions"
  }
  utl::info FLW 948 "removed $removed SRAM pin keep-out obstructions"
}
