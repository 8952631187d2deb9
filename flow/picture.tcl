# Writes the boxes that flow/picture.py draws: outline, core, macros, cells by
# unit, ports and power straps.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

proc box_um {box} {
  set result {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend result [format %.3f [ord::dbu_to_microns $value]]
  }
  return $result
}

puts $out "die [box_um [$block getDieArea]]"
puts $out "core [box_um [$block getCoreArea]]"

# CELLS
# The unit is the first level of the instance name. Cells that the flow
# adds have no hierarchy and are drawn by their kind, the spare clusters
# apart, and the spares that an ECO used (PICTURE_USED) apart again.
set used {}
if {[info exists ::env(PICTURE_USED)]} {
  set list [open $::env(PICTURE_USED)]
  foreach line [split [read $list] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
      dict set used $line 1
    }
  }
  close $list
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    continue
  }
  set name [$inst getName]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    set unit tap
  } elseif {[dict exists $used $name]} {
    set unit used
  } elseif {[string match spare_* $name]} {
    set unit spare
  } elseif {[regexp {^([^./]+)[./]} $name -> top]} {
    set unit $top
  } else {
    set unit added
  }
  puts $out "cell $unit [box_um [$inst getBBox]]"
}

# PORTS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [[$box getTechLayer] getName] [box_um $box]"
    }
  }
}

# POWER STRAPS
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      puts $out "strap [[$box getTechLayer] getName] [box_um $box]"
    }
  }
}
close $out
