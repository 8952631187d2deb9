set block [ord::get_db_block]
set register_patterns {u_bank*.capture* u_bank*.write_port*.u_port.*}

# Functional loads of a register output: every input but a scan input
proc fdi::eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}

set ::eco_band [fdi::band]

proc fdi::eco_in_channel {inst} {
  set box [$inst getBBox]
  set x [fdi::microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [fdi::microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set band $::eco_band
  foreach pair [dict get $band pairs] {
    if {$x > [dict get $pair channel_x0] && $x < [dict get $pair channel_x1] && $y > [dict get $band sram_y]} {
      return 1
    }
  }
  return 0
}

# FREE SPARE FLOPS
# D still on the cluster's TIELO, clock straight from clk
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_*_flop* [$inst getName]]} {
    continue
  }
  set d [[$inst findITerm D] getNet]
  if {$d ne "NULL" && [string match spare_*_low [$d getName]] && [fdi::eco_clock_root [$inst findITerm CLK]] eq "clk"} {
    lappend spares $inst
  }
}
if {![llength $spares]} {
  utl::error FLW 1050 "no free spare flop on the ungated clk tree"
}

# REGISTER
# Bank write and read-capture registers in a channel, on an ungated clk
# branch, with two loads or more. The one with the nearest free spare flop
# is cloned.
set register ""
set spare ""
set best Inf
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* $name]} {
    continue
  }
  set matched 0
  foreach pattern $register_patterns {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched || [llength [fdi::eco_loads [[$inst findITerm QN] getNet]]] < 2 || ![fdi::eco_in_channel $inst]} {
    continue
  }
  if {[fdi::eco_clock_root [$inst findITerm CLK]] ne "clk"} {
    continue
  }
  foreach candidate $spares {
    set distance [fdi::eco_distance $inst $candidate]
    if {$distance < $best} {
      set best $distance
      set register $inst
      set spare $candidate
    }
  }
}
if {$register eq ""} {
  utl::error FLW 1051 "no ungated bank register with two loads in an SRAM channel"
}
puts [format "register %s, spare %s, %.1f um apart" [$register getName] [$spare getName] $best]

# CLONE
# The spare's D joins the register's D net, behind the same buffers, so it
# holds the register's value in functional mode. CLK, SE and SI stay, and so
# does the scan link from its QN. The stage's hold pass puts spare hold
# buffers on the clone's D where FF hold needs them.
fdi::eco_connect [$spare findITerm D] [[[$register findITerm D] getNet] getName]

# The loads nearest the spare, half of them rounded down, move to its QN
set loads {}
foreach iterm [fdi::eco_loads [[$register findITerm QN] getNet]] {
  lappend loads [list [fdi::eco_distance [$iterm getInst] $spare] $iterm]
}
set loads [lsort -real -index 0 $loads]
set moved [expr {[llength $loads] / 2}]
set spare_output [[[$spare findITerm QN] getNet] getName]
foreach entry [lrange $loads 0 [expr {$moved - 1}]] {
  fdi::eco_connect [lindex $entry 1] $spare_output
}
puts "$moved of [llength $loads] loads of [$register getName] moved to [$spare getName]/QN"
