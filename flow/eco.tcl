source $::env(FLOW_DIR)/setup.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# From flow/eco_extract.tcl, run in a session of its own: extraction in this
# session would rewrite the wires that this session saves.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# STAGE MAP
# The stage balance check owns the map, so both judge the same registers.
set spread_ps 0
set resets {}
set stages {}
foreach line [split [exec python3 $::env(PROJECT_ROOT)/scripts/check_stage_balance.py --stages] "\n"] {
  set words [split [string trim $line]]
  switch -- [lindex $words 0] {
    spread { set spread_ps [lindex $words 1] }
    resets { set resets [lrange $words 1 end] }
    default { dict set stages [lindex $words 0] [lrange $words 1 end] }
  }
}
if {$spread_ps <= 0 || [dict size $stages] == 0} {
  error "FLW-0981 no stage map from check_stage_balance.py"
}

# The target leaves this much of the spread for the sign-off extraction and
# for hold buffers that the twins do not affect.
set margin_ps 25.0
set hold_floor_ps 20.0
set slvt_cap_pct 28.0
set rounds 8

proc fdi::matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc fdi::stage_of {pin_name} {
  set register [lindex [split $pin_name "$"] 0]
  dict for {stage patterns} $::stages {
    if {[fdi::matches $register $patterns]} {
      return $stage
    }
  }
  return ""
}

# Paths into the staged registers at SS, the reset synchronizers' aside
proc fdi::stage_paths {slack_max {per_endpoint 4}} {
  set found {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
                      -endpoint_path_count $per_endpoint -unique_paths_to_endpoint -slack_max $slack_max] {
    set start [get_full_name [get_property $path_end startpoint]]
    if {[fdi::matches $start $::resets]} {
      continue
    }
    set stage [fdi::stage_of [get_full_name [get_property $path_end endpoint]]]
    if {$stage ne ""} {
      lappend found [list $stage [get_property $path_end slack] $path_end [get_property $path_end endpoint]]
    }
  }
  return $found
}

proc fdi::worst_by_stage {} {
  set worst {}
  set ::worst_endpoint {}
  foreach entry [fdi::stage_paths 1000] {
    lassign $entry stage slack path_end endpoint
    if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
      dict set worst $stage $slack
      dict set ::worst_endpoint $stage $endpoint
    }
  }
  return $worst
}

proc fdi::slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

proc fdi::report_stages {title worst} {
  puts "$title"
  foreach stage [dict keys $::stages] {
    if {![dict exists $worst $stage]} {
      error "FLW-0982 no path into $stage"
    }
    puts [format "  %-18s %7.1f ps" $stage [dict get $worst $stage]]
  }
}

set hold_before [get_property [lindex [find_timing_paths -path_delay min -scenes fast -group_path_count 1] 0] slack]
puts [format "worst hold slack at FF before the ECO %.1f ps" $hold_before]

# SLVT TWINS
# Timing repair stops once a path meets the clock, so the FFT stages keep
# slower logic than the router stages (193.7 ps apart in signoff-5). The LVT
# cells on the FFT's slow paths take their SLVT twins until every stage lies
# within the balance target of the fastest. A twin has the footprint, pins
# and routing of its original, so no wire changes and only the GDS is
# written again.
set before [fdi::worst_by_stage]
fdi::report_stages "stage slack at SS before the ECO" $before
set target [expr {max(0.0, [tcl::mathfunc::max {*}[dict values $before]]) - $spread_ps + $margin_ps}]
puts [format "target %.1f ps, SLVT share %.1f%%" $target [fdi::slvt_share]]

set swapped {}
for {set round 1} {$round <= $rounds} {incr round} {
  # Only the worst path of an endpoint is expanded. OpenSTA crashed
  # expanding the further paths of -endpoint_path_count, and a slack query
  # while paths are held frees them, so the pins are named first.
  set outputs {}
  foreach entry [fdi::stage_paths $target 1] {
    foreach point [get_property [lindex $entry 2] points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        dict set outputs [get_full_name $pin] $pin
      }
    }
  }
  set candidates {}
  dict for {pin_name pin} $outputs {
    if {[catch {get_cells -of_objects $pin} inst]} {
      continue
    }
    set cell [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_L $cell] || [fdi::matches $cell {DHL* DLL* ICG*}]} {
      continue
    }
    # Hold buffers and clock cells keep their flavour, and of the registers
    # only the framer's and the FFT's change.
    set name [get_full_name $inst]
    if {[fdi::matches $name {hold* clkbuf* *_root}]} {
      continue
    }
    if {[fdi::matches $cell {DFF* SDF*}] && ![fdi::matches $name {u_fft.* u_framer.*}]} {
      continue
    }
    if {[get_property $pin slack_min] < $hold_floor_ps} {
      continue
    }
    dict set candidates $name [list $inst [string range $cell 0 end-1]SL]
  }
  if {[dict size $candidates] == 0} {
    puts "round $round: no LVT cell left on the paths below target"
    break
  }
  dict for {name swap} $candidates {
    lassign $swap inst twin
    replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    dict set swapped $name $swap
  }
  set worst [fdi::worst_by_stage]
  set low [tcl::mathfunc::min {*}[dict values $worst]]
  puts [format "round %d: %d cells to SLVT, %d in all, lowest stage %.1f ps, SLVT share %.1f%%" \
    $round [dict size $candidates] [dict size $swapped] $low [fdi::slvt_share]]
  if {[fdi::slvt_share] > $slvt_cap_pct} {
    error "FLW-0983 SLVT share above $slvt_cap_pct%"
  }
  if {$low >= $target} {
    break
  }
}

# HOLD
# A twin is faster at FF too. Where a hold path falls under the flow's hold
# margin and under the worst hold slack before the ECO, its swapped cells go
# back to LVT. Paths that were already under the margin stay as they were.
set hold_margin_ps [expr {min($::env(HOLD_SLACK_MARGIN), $hold_before)}]
for {set pass 1} {$pass <= 4} {incr pass} {
  set reverted 0
  set names {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $hold_margin_ps] {
    foreach point [get_property $path_end points] {
      if {![catch {get_cells -of_objects [get_property $point pin]} inst]} {
        dict set names [get_full_name $inst] 1
      }
    }
  }
  foreach name [dict keys $names] {
    if {[dict exists $swapped $name]} {
        lassign [dict get $swapped $name] inst twin
        replace_cell $inst [lindex [get_lib_cells */[string range $twin 0 end-2]L] 0]
        dict unset swapped $name
        incr reverted
    }
  }
  puts "hold pass $pass: $reverted cells back to LVT"
  if {$reverted == 0} {
    break
  }
}

# The ECO leaves hold at FF no worse than the flow's margin, or than the
# worst hold before it where that was lower. The flow's SDC leaves scan_en
# free, so the shift paths are among these.
set hold_after [get_property [lindex [find_timing_paths -path_delay min -scenes fast -group_path_count 1] 0] slack]
puts [format "worst hold slack at FF after the ECO %.1f ps (floor %.1f ps)" $hold_after $hold_margin_ps]
if {$hold_after < $hold_margin_ps - 0.05} {
  error "FLW-0984 hold at FF fell to $hold_after ps, under the floor of $hold_margin_ps ps"
}

set after [fdi::worst_by_stage]
fdi::report_stages "stage slack at SS after the ECO" $after
puts [format "%d cells to SLVT, SLVT share %.1f%%" [dict size $swapped] [fdi::slvt_share]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Worst path of each stage below the target, for the run record
dict for {stage slack} $after {
  if {$slack < $target} {
    puts "worst path of $stage"
    report_checks -path_delay max -scenes slow -to [dict get $worst_endpoint $stage] -fields {slew cap fanout}
  }
}

write_db $::env(RESULTS_DIR)/5_4_twin.odb
