namespace eval fdi {
  # FROZEN OUTLINE
  # Sized at the RTL freeze for 52% starting utilization at 1.6:1
  variable core_width 175.446              ;# 3,249 sites
  variable core_height 110.160             ;# 51 rows
  variable core_margin 2.16                ;# eight rows, a multiple of the M4 pitch

  # SRAM BAND
  variable sram_master fakeregfile_128x64
  variable channel_min 15.0                ;# between the pin edges of a pair
  variable edge_column 8.0                 ;# pass-through stage beside the band
  variable pair_gap 2.16                   ;# between the back edges of two pairs
  variable strip_depth 10.0                ;# lane selects and read controllers

  # PASS-THROUGH
  variable tx_span 55.0                    ;# pin span from the north core edge
}

proc fdi::dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc fdi::microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc fdi::snap {value pitch {offset 0.0}} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# SRAMs in bank order, the west one of each pair first
proc fdi::srams {} {
  variable sram_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != 8} {
    utl::error FLW 901 "expected eight $sram_master instances, found [llength $found]"
  }
  set ordered {}
  set index 0
  foreach entry [lsort -dictionary -index 0 $found] {
    lassign $entry name inst
    if {![regexp {u_bank(\d+)} $name -> bank] || $bank != $index / 2} {
      utl::error FLW 902 "SRAM $name does not sit in bank [expr {$index / 2}]"
    }
    lappend ordered $inst
    incr index
  }
  return $ordered
}

proc fdi::sram_size {} {
  variable sram_master
  set master [[ord::get_db] findMaster $sram_master]
  return [list [fdi::microns [$master getWidth]] [fdi::microns [$master getHeight]]]
}

proc fdi::core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [fdi::microns [$core xMin]] [fdi::microns [$core yMin]] \
    [fdi::microns [$core xMax]] [fdi::microns [$core yMax]]]
}

proc fdi::die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [fdi::microns [$die xMin]] [fdi::microns [$die yMin]] \
    [fdi::microns [$die xMax]] [fdi::microns [$die yMax]]]
}

proc fdi::band_width_min {} {
  variable channel_min
  variable edge_column
  variable pair_gap
  lassign [fdi::sram_size] sram_width
  return [expr {2 * $edge_column + 4 * (2 * $sram_width + $channel_min) + 3 * $pair_gap}]
}

# Band layout: per subcarrier the x of the west SRAM, the channel and the east SRAM.
# The channels share whatever width the core has beyond the fixed parts.
proc fdi::band {} {
  variable edge_column
  variable pair_gap
  variable strip_depth
  lassign [fdi::core_box] x0 y0 x1 y1
  lassign [fdi::sram_size] sram_width sram_height
  set channel [expr {($x1 - $x0 - 2 * $edge_column - 8 * $sram_width - 3 * $pair_gap) / 4}]
  set pairs {}
  set x [expr {$x0 + $edge_column}]
  for {set s 0} {$s < 4} {incr s} {
    set channel_x0 [expr {$x + $sram_width}]
    set channel_x1 [expr {$channel_x0 + $channel}]
    lappend pairs [dict create west $x channel_x0 $channel_x0 channel_x1 $channel_x1 east $channel_x1]
    set x [expr {$channel_x1 + $sram_width + $pair_gap}]
  }
  set sram_y [expr {$y1 - $sram_height}]
  return [dict create pairs $pairs channel $channel sram_y $sram_y \
    strip_y [expr {$sram_y - $strip_depth}] \
    west_x1 [expr {$x0 + $edge_column}] east_x0 [expr {$x1 - $edge_column}]]
}
