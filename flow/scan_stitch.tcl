source $::env(FLOW_DIR)/setup.tcl

# SCAN CHAINS
# Chains are stitched by location after global placement. The clk flops are
# cut into 15 groups of equal length by x, each running from its scan_in pin
# on the south edge to its scan_out pin above it. The pclk flops form chain
# 15. Within a chain the flops are taken in bands of rows from south to north,
# alternating west and east, so that every link is short.
set block [ord::get_db_block]
set band_height 2.16

proc fdi::driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc fdi::through_buffers {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [fdi::driver $net]
    if {$driver eq ""} {
      return [list $net ""]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list $net $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list $net ""]
}

# Port at the root of a flop's clock, through gates, buffers and inverters
proc fdi::clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    lassign [fdi::through_buffers $net] net driver
    if {$driver eq ""} {
      continue
    }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      return ""
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return ""
}

proc fdi::centre {inst} {
  set box [$inst getBBox]
  return [list [fdi::microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [fdi::microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Flops in bands of rows from south to north, alternating in x
proc fdi::serpentine {flops band_height} {
  set rows [dict create]
  foreach flop $flops {
    lassign [fdi::centre $flop] x y
    dict lappend rows [expr {int(floor($y / $band_height))}] [list $x $flop]
  }
  set ordered {}
  set east 1
  foreach row [lsort -integer [dict keys $rows]] {
    set members [lsort -real -index 0 [dict get $rows $row]]
    if {!$east} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend ordered [lindex $member 1]
    }
    set east [expr {!$east}]
  }
  return $ordered
}

# DOMAINS
set domains [dict create clk {} pclk {}]
set roots [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [fdi::clock_root $inst]
  if {![dict exists $domains $root]} {
    utl::error FLW 950 "scan flop [$inst getName] is clocked from '$root', which has no chain"
  }
  dict lappend domains $root $inst
  dict set roots [$inst getName] $root
}

# A flop whose D comes straight from a flop of the other clock is the first
# stage of a synchronizer. No chain may end there.
set first_stages [dict create]
dict for {name root} $roots {
  set inst [$block findInst $name]
  lassign [fdi::through_buffers [[$inst findITerm D] getNet]] net driver
  if {$driver eq ""} {
    continue
  }
  set source [$driver getInst]
  if {[dict exists $roots [$source getName]] && [dict get $roots [$source getName]] ne $root} {
    dict set first_stages $name 1
  }
}

# CHAIN ORDER
set clk_flops {}
foreach inst [dict get $domains clk] {
  lappend clk_flops [list [lindex [fdi::centre $inst] 0] $inst]
}
set clk_flops [lsort -real -index 0 $clk_flops]
set chains {}
set count [llength $clk_flops]
for {set i 0} {$i < 15} {incr i} {
  set first [expr {$i * $count / 15}]
  set last [expr {($i + 1) * $count / 15 - 1}]
  set group {}
  foreach entry [lrange $clk_flops $first $last] {
    lappend group [lindex $entry 1]
  }
  lappend chains [fdi::serpentine $group $band_height]
}
lappend chains [fdi::serpentine [dict get $domains pclk] $band_height]

# STITCHING
proc fdi::link {inst net} {
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $net
}

# The RTL ties each scan_out low, which leaves the port unbuffered by the
# floorplan. The tie is replaced in its place by an AND of the chain's last
# flop and test_mode, and a port buffer. In the functional mode the port then
# stays low as in the RTL, where the flops behind it are not reset.
proc fdi::drive_port {port net enable} {
  lassign [fdi::through_buffers [$port getNet]] tied driver
  if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 951 "[$port getName] is not tied off as the RTL leaves it"
  }
  set tie [$driver getInst]
  lassign [$tie getLocation] x y
  odb::dbInst_destroy $tie
  set block [ord::get_db_block]
  regsub -all {[\[\]]} [$port getName] {} name
  set gated [odb::dbNet_create $block ${name}_gated]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] ${name}_gate]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $gated
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_buffer]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $tied
  foreach inst [list $gate $buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# The gates take test_mode behind its port buffer
set test_mode_net ""
foreach iterm [[[$block findBTerm test_mode] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    set test_mode_net [[$inst findITerm Y] getNet]
  }
}
if {$test_mode_net eq ""} {
  utl::error FLW 954 "test_mode has no port buffer"
}
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
set index 0
foreach chain $chains {
  if {![llength $chain]} {
    utl::error FLW 952 "scan chain $index has no flops"
  }
  if {[dict exists $first_stages [[lindex $chain end] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
  }
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    fdi::link $inst $net
    set net [[$inst findITerm QN] getNet]
    puts $report "$index [$inst getName]"
  }
  fdi::drive_port [$block findBTerm "scan_out\[$index\]"] $net $test_mode_net
  utl::info FLW 953 "scan chain $index: [llength $chain] flops"
  incr index
}
close $report
