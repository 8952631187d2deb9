# SCAN ORDER ON THE BUILT TREE
# A scan link has no logic between QN and SI, so its hold slack is the
# clock skew between the two flops less a few picoseconds. Stitched by
# location before the tree, 2,492 links took 3,621 hold buffers in
# signoff-8 (runs/recovery-0.rst). The chains are stitched again here, leaf
# by leaf: each chain takes whole leaves in order of x and splits at most
# one, so that nearly every link joins two flops of one leaf buffer. Every
# chain keeps its clock, its ports and its length from placement.
set block [ord::get_db_block]

proc fdi::scan_centre {inst} {
  set box [$inst getBBox]
  return [list [fdi::microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [fdi::microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc fdi::scan_leaf {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Flops in a tour from the one nearest (x, y), each to its nearest neighbour
proc fdi::scan_tour {flops x y} {
  set left {}
  foreach flop $flops {
    lappend left [list $flop {*}[fdi::scan_centre $flop]]
  }
  set tour {}
  while {[llength $left]} {
    set best 0
    set best_gap Inf
    set index 0
    foreach entry $left {
      set gap [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$gap < $best_gap} {
        set best $index
        set best_gap $gap
      }
      incr index
    }
    lassign [lindex $left $best] flop x y
    lappend tour $flop
    set left [lreplace $left $best $best]
  }
  return $tour
}

# CHAINS FROM PLACEMENT
set lengths [dict create]
set members [dict create]
set stream [open $::env(REPORTS_DIR)/3_scan_chains.txt]
foreach line [split [read $stream] "\n"] {
  if {$line eq ""} {
    continue
  }
  if {![regexp {^(\d+) (\S+)$} $line -> index name]} {
    utl::error FLW 989 "unread line in 3_scan_chains.txt: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 990 "scan flop $name of chain $index is not in the design"
  }
  dict incr lengths $index
  dict lappend members $index $inst
}
close $stream
set chain_count [dict size $lengths]

# The net into each chain, from scan_in, is the one at its first flop's SI
set chain_inputs [dict create]
dict for {index flops} $members {
  dict set chain_inputs $index [[[lindex $flops 0] findITerm SI] getNet]
}

# A flop whose D comes straight from a flop of the other clock is the first
# stage of a synchronizer, where no chain may end.
proc fdi::first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      if {![dict exists $::scan_clock [$driver getName]]} {
        return 0
      }
      return [expr {[fdi::scan_clock_of $driver] ne [fdi::scan_clock_of $inst]}]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc fdi::scan_clock_of {inst} {
  return [dict get $::scan_clock [$inst getName]]
}

# LEAVES
# The clk chains share their flops by leaf; the pclk chain keeps its own.
set pclk_chain [expr {$chain_count - 1}]
set ::scan_clock [dict create]
dict for {index flops} $members {
  foreach flop $flops {
    dict set ::scan_clock [$flop getName] [expr {$index == $pclk_chain ? "pclk" : "clk"}]
  }
}
set groups [dict create]
dict for {index flops} $members {
  if {$index == $pclk_chain} {
    continue
  }
  foreach flop $flops {
    dict lappend groups [fdi::scan_leaf $flop] $flop
  }
}
set leaves {}
dict for {leaf flops} $groups {
  set x 0.0
  foreach flop $flops {
    set x [expr {$x + [lindex [fdi::scan_centre $flop] 0]}]
  }
  lappend leaves [list [expr {$x / [llength $flops]}] $leaf]
}

# Whole leaves in order of x fill each chain to its length; a leaf that
# overflows gives its western flops to this chain and the rest to the next.
set queue {}
foreach entry [lsort -real -index 0 $leaves] {
  set leaf [lindex $entry 1]
  set sorted {}
  foreach flop [dict get $groups $leaf] {
    lappend sorted [list [lindex [fdi::scan_centre $flop] 0] $flop]
  }
  foreach item [lsort -real -index 0 $sorted] {
    lappend queue [list $leaf [lindex $item 1]]
  }
}
set chains [dict create]
set position 0
for {set index 0} {$index < $pclk_chain} {incr index} {
  set length [dict get $lengths $index]
  dict set chains $index [lrange $queue $position [expr {$position + $length - 1}]]
  incr position $length
}
if {$position != [llength $queue]} {
  utl::error FLW 992 "scan order placed $position of [llength $queue] clk flops"
}
set pclk_entries {}
foreach flop [dict get $members $pclk_chain] {
  lappend pclk_entries [list [fdi::scan_leaf $flop] $flop]
}
dict set chains $pclk_chain $pclk_entries

# ORDER WITHIN A CHAIN
# Leaves behind different clock gates differ most in latency, so a chain
# takes the leaves of one gate's branch together. The branches go from
# south to north by their mean y, the leaves of a branch by their own y,
# and the flops of a leaf in a nearest-neighbour tour.
proc fdi::chain_order {entries start_x start_y} {
  set block [ord::get_db_block]
  set by_leaf [dict create]
  foreach entry $entries {
    dict lappend by_leaf [lindex $entry 0] [lindex $entry 1]
  }
  set branches [dict create]
  dict for {leaf flops} $by_leaf {
    set y 0.0
    foreach flop $flops {
      set y [expr {$y + [lindex [fdi::scan_centre $flop] 1]}]
    }
    set y [expr {$y / [llength $flops]}]
    set branch [fdi::branch_of [$block findInst $leaf]]
    dict lappend branches $branch [list $y $leaf [llength $flops]]
  }
  set branch_order {}
  dict for {branch leaves} $branches {
    set sum 0.0
    set count 0
    foreach leaf $leaves {
      lassign $leaf y name size
      set sum [expr {$sum + $y * $size}]
      incr count $size
    }
    lappend branch_order [list [expr {$sum / $count}] $branch]
  }
  set order {}
  set x $start_x
  set y $start_y
  foreach branch [lsort -real -index 0 $branch_order] {
    foreach leaf [lsort -real -index 0 [dict get $branches [lindex $branch 1]]] {
      set tour [fdi::scan_tour [dict get $by_leaf [lindex $leaf 1]] $x $y]
      lappend order {*}$tour
      lassign [fdi::scan_centre [lindex $tour end]] x y
    }
  }
  return $order
}

# STITCHING
set report [open $::env(REPORTS_DIR)/4_scan_chains.txt w]
set old_si [dict create]
set links 0
set same_leaf 0
for {set index 0} {$index < $chain_count} {incr index} {
  set net [dict get $chain_inputs $index]
  set start [lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0]
  set box [$start getBBox]
  set order [fdi::chain_order [dict get $chains $index] \
    [fdi::microns [$box xMin]] [fdi::microns [$box yMin]]]
  if {[fdi::first_stage [lindex $order end]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  set previous ""
  foreach flop $order {
    set si [$flop findITerm SI]
    dict set old_si [[$si getNet] getName] 1
    $si disconnect
    $si connect $net
    if {$previous ne ""} {
      incr links
      if {[fdi::scan_leaf $previous] eq [fdi::scan_leaf $flop]} {
        incr same_leaf
      }
    }
    set net [[$flop findITerm QN] getNet]
    set previous $flop
    puts $report "$index [$flop getName]"
  }
  set gate [$block findInst "scan_out${index}_gate"]
  if {$gate eq "NULL"} {
    utl::error FLW 993 "scan_out\[$index\] has no gate"
  }
  set a [$gate findITerm A]
  dict set old_si [[$a getNet] getName] 1
  $a disconnect
  $a connect $net
  utl::info FLW 994 "scan chain $index: [llength $order] flops"
}
close $report
utl::info FLW 995 "scan links $links, within one leaf $same_leaf"

# Buffers that fed only old links are left without loads
set removed 0
set nets [dict keys $old_si]
while {[llength $nets]} {
  set nets [lassign $nets name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend nets [$input getName]
  }
}
utl::info FLW 996 "buffers left without loads by the new links removed: $removed"
