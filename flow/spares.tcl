source $::env(FLOW_DIR)/setup.tcl

# SPARE CELLS
# Clusters of spare cells stand on a regular grid over the whole standard-cell
# area, so that a metal-only ECO finds every kind of spare within 20 um of any
# cell. They are placed after global placement, FIRM on legal sites, so that
# detailed placement, the tree and repair build around them, and before the
# chains are stitched, so that the spare flops join the chain of their place.
namespace eval fdi {
  variable spare_pitch 18.0                ;# at most, in x and y
  variable spare_reach 17.0                ;# cluster centre to any free site
  variable spare_keepout 2.16              ;# around each SRAM, halo included
  variable spare_row_width 2.9             ;# row of a cluster

  # Three rows of a cluster, each a list of role and cell
  variable spare_rows {
    {tielo TIELOx1 flop0 SDFHx1 flop1 SDFHx1}
    {tiehi TIEHIx1 nand0 NAND2x1 nand1 NAND2x1 aoi0 AOI22x1 oai0 OAI22x1 inv0 INVx1 inv1 INVx1}
    {buf0 BUFx2 nor0 NOR2x1 nor1 NOR2x1 xor0 XOR2x1 hold0 HB4xp67 hold1 HB4xp67 hold2 HB2xp67}
  }
  variable spare_high {nand0 nand1 aoi0}   ;# inputs on TIEHI, all others on TIELO
}

set block [ord::get_db_block]
set db [ord::get_db]
set ::fdi::spare_core [fdi::core_box]
lassign $::fdi::spare_core core_x0 core_y0 core_x1 core_y1
set site [[lindex [$block getRows] 0] getSite]
set ::fdi::spare_row_height [fdi::microns [$site getHeight]]
set ::fdi::spare_site_width [$site getWidth]

# BLOCKED AREA
# The SRAMs with their halo and pin keep-out, for the clusters, and with the
# halo alone, for the sites that the clusters must reach. A cluster also
# keeps two rows clear of the core's edges.
set ::fdi::spare_blocked {}
set halos {}
foreach sram [fdi::srams] {
  set box [$sram getBBox]
  lassign [list [fdi::microns [$box xMin]] [fdi::microns [$box yMin]] [fdi::microns [$box xMax]] [fdi::microns [$box yMax]]] x0 y0 x1 y1
  set keepout $::fdi::spare_keepout
  lappend ::fdi::spare_blocked [list [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]]
  lappend halos [list [expr {$x0 - 1.08}] [expr {$y0 - 1.08}] [expr {$x1 + 1.08}] [expr {$y1 + 1.08}]]
}

proc fdi::spare_free {x y} {
  variable spare_core
  variable spare_blocked
  variable spare_row_width
  variable spare_row_height
  lassign $spare_core core_x0 core_y0 core_x1 core_y1
  set half_x [expr {$spare_row_width / 2 + 0.5}]
  set half_y [expr {2 * $spare_row_height}]
  if {$x - $half_x < $core_x0 || $x + $half_x > $core_x1 || $y - $half_y < $core_y0 || $y + $half_y > $core_y1} {
    return 0
  }
  foreach box $spare_blocked {
    lassign $box x0 y0 x1 y1
    if {$x + $half_x > $x0 && $x - $half_x < $x1 && $y + $half_y > $y0 && $y - $half_y < $y1} {
      return 0
    }
  }
  return 1
}

# Nearest free point to (x, y) on a 0.5 um lattice, by Manhattan distance
proc fdi::spare_nearest_free {x y} {
  if {[fdi::spare_free $x $y]} {
    return [list $x $y]
  }
  for {set radius 1} {$radius <= 60} {incr radius} {
    for {set dx -$radius} {$dx <= $radius} {incr dx} {
      set dy [expr {$radius - abs($dx)}]
      foreach sign {-1 1} {
        set px [expr {$x + 0.5 * $dx}]
        set py [expr {$y + 0.5 * $sign * $dy}]
        if {[fdi::spare_free $px $py]} {
          return [list $px $py]
        }
      }
    }
  }
  utl::error FLW 1020 "no free place for a spare cluster near ($x, $y)"
}

# CLUSTER CENTRES
set columns [expr {int(ceil(($core_x1 - $core_x0) / $::fdi::spare_pitch))}]
set lines [expr {int(ceil(($core_y1 - $core_y0) / $::fdi::spare_pitch))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $lines}]
set centres {}
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$core_x0 + ($i + 0.5) * $pitch_x}]
    set y [expr {$core_y0 + ($j + 0.5) * $pitch_y}]
    lappend centres [fdi::spare_nearest_free $x $y]
  }
}

# A node moved out of the SRAM band can leave part of a channel beyond the
# reach. Free sites are sampled every micron, and a cluster goes to the
# farthest one until all are in reach.
set samples {}
for {set y [expr {$core_y0 + 0.5}]} {$y < $core_y1} {set y [expr {$y + 1.0}]} {
  for {set x [expr {$core_x0 + 0.5}]} {$x < $core_x1} {set x [expr {$x + 1.0}]} {
    set inside 0
    foreach box $halos {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend samples [list $x $y]
    }
  }
}
while 1 {
  set worst 0.0
  set worst_point {}
  foreach sample $samples {
    lassign $sample x y
    set near Inf
    foreach centre $centres {
      set gap [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$gap < $near} {
        set near $gap
      }
    }
    if {$near > $worst} {
      set worst $near
      set worst_point $sample
    }
  }
  if {$worst <= $::fdi::spare_reach} {
    break
  }
  lappend centres [fdi::spare_nearest_free {*}$worst_point]
}
set centres [lsort -real -index 1 [lsort -real -index 0 $centres]]
utl::info FLW 1021 [format "%d spare clusters on a %.2f x %.2f um grid, farthest free site %.1f um from a cluster centre" \
  [llength $centres] $pitch_x $pitch_y $worst]

# The pclk cluster stands at the centre of the APB slave's flops
set sum_x 0.0
set sum_y 0.0
set count 0
foreach iterm [[[$block findBTerm pclk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [fdi::microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [fdi::microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 1022 "no pclk flop to place the pclk spare cluster by"
}
set apb_centre [fdi::spare_nearest_free [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

# ROW OCCUPANCY
# Sites of each row, and the fixed cells (taps) and macros on them
set ::fdi::spare_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::fdi::spare_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::fdi::spare_taken [dict create]
set row_step [fdi::dbu $::fdi::spare_row_height]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_step} {
    dict lappend ::fdi::spare_taken $y [list [$box xMin] [$box xMax]]
  }
}

# First free x at or after x in the row at row_y, for a cell of this width
proc fdi::spare_site {row_y x width} {
  variable spare_segments
  variable spare_taken
  variable spare_site_width
  if {![dict exists $spare_segments $row_y]} {
    return {}
  }
  set x [expr {$spare_site_width * int(ceil(double($x) / $spare_site_width))}]
  set spans [expr {[dict exists $spare_taken $row_y] ? [dict get $spare_taken $row_y] : {}}]
  for {set tries 0} {$tries < 200} {incr tries} {
    set clash 0
    foreach span $spans {
      lassign $span x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set clash 1
        set x [expr {$spare_site_width * int(ceil(double($x1) / $spare_site_width))}]
        break
      }
    }
    if {$clash} {
      continue
    }
    foreach segment [dict get $spare_segments $row_y] {
      lassign $segment x0 x1 orient
      if {$x >= $x0 && $x + $width <= $x1} {
        return [list $x $orient]
      }
    }
    return {}
  }
  return {}
}

# CLUSTERS
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set ::fdi::spare_scan_enable [[$inst findITerm SE] getNet]
    break
  }
}
set ::fdi::spare_report [open $::env(REPORTS_DIR)/3_spares.csv w]
puts $::fdi::spare_report "cluster,name,cell,clock,x,y,orient"

proc fdi::spare_cluster {prefix centre clock_net} {
  variable spare_rows
  variable spare_row_width
  variable spare_row_height
  variable spare_high
  variable spare_core
  variable spare_taken
  variable spare_scan_enable
  variable spare_report
  set block [ord::get_db_block]
  lassign $centre cx cy
  set middle [expr {int(floor(($cy - [lindex $spare_core 1]) / $spare_row_height))}]
  set ties [dict create]
  set placed {}
  foreach cells $spare_rows offset {-1 0 1} {
    set row_y [fdi::dbu [expr {[lindex $spare_core 1] + ($middle + $offset) * $spare_row_height}]]
    set x [fdi::dbu [expr {$cx - $spare_row_width / 2}]]
    foreach {role cell} $cells {
      set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
      if {$master eq "NULL"} {
        utl::error FLW 1023 "no master ${cell}_ASAP7_75t_L"
      }
      set site [fdi::spare_site $row_y $x [$master getWidth]]
      if {$site eq ""} {
        utl::error FLW 1024 "no free sites for $prefix$role at ($cx, $cy)"
      }
      lassign $site x orient
      set inst [odb::dbInst_create $block $master $prefix$role]
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      dict lappend spare_taken $row_y [list $x [expr {$x + [$master getWidth]}]]
      set x [expr {$x + [$master getWidth]}]
      lappend placed $role $inst
      if {[string match tie* $role]} {
        set net [odb::dbNet_create $block $prefix[expr {$role eq "tiehi" ? "high" : "low"}]]
        [$inst findITerm [expr {$role eq "tiehi" ? "H" : "L"}]] connect $net
        dict set ties $role $net
      }
    }
  }

  # Inputs on the cluster's ties, outputs open. The tie nets are named
  # spare_NN_high and spare_NN_low: a net named like its tie cell makes the
  # netlist unreadable and the SPEF ambiguous.
  foreach {role inst} $placed {
    if {[string match tie* $role]} {
      lappend ::fdi::spare_fixed $inst
    } elseif {[string match flop* $role]} {
      [$inst findITerm D] connect [dict get $ties tielo]
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $spare_scan_enable
      set output [odb::dbNet_create $block ${prefix}${role}_qn]
      [$inst findITerm QN] connect $output
      [$inst findITerm SI] connect $output
    } else {
      set tie [dict get $ties [expr {$role in $spare_high ? "tiehi" : "tielo"}]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie
        }
      }
      lappend ::fdi::spare_fixed $inst
    }
    set location [$inst getLocation]
    puts $spare_report [format "%s,%s,%s,%s,%.3f,%.3f,%s" [string trimright $prefix _] [$inst getName] \
      [[$inst getMaster] getName] [$clock_net getName] [fdi::microns [lindex $location 0]] \
      [fdi::microns [lindex $location 1]] [$inst getOrient]]
  }
  return [expr {[llength $placed] / 2}]
}

set ::fdi::spare_fixed {}
set spare_count 0
set index 0
set clock_net [[$block findBTerm clk] getNet]
foreach centre $centres {
  incr spare_count [fdi::spare_cluster [format "spare_%02d_" $index] $centre $clock_net]
  incr index
}
incr spare_count [fdi::spare_cluster spare_apb_ $apb_centre [[$block findBTerm pclk] getNet]]
close $::fdi::spare_report

# The gates and ties are dont_touch once on the supplies, since global_connect
# skips dont_touch cells
global_connect
foreach inst $::fdi::spare_fixed {
  $inst setDoNotTouch 1
}
utl::info FLW 1025 "$spare_count spare cells in [expr {[llength $centres] + 1}] clusters"
