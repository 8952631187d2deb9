#!/usr/bin/env tclsh
lassign $argv mode_file arrivals_file corner output
if {$output eq ""} {
  puts stderr "usage: handoff_sdc.tcl MODE_SDC ARRIVALS CORNER OUTPUT"
  exit 2
}
set helper /opt/signoff/sdc.tcl
set target "make views"
set generator [file normalize [info script]]

# ARRIVALS
# One line per clock: CLOCK pin PIN mean PS early PS late PS
set arrival [dict create]
set stream [open $arrivals_file]
foreach line [split [read $stream] \n] {
  if {[llength $line]} {
    dict set arrival [lindex $line 0] [lrange $line 1 end]
  }
}
close $stream

# RECORDER
# The mode file runs with every SDC command recorded instead of applied, and
# the record is written out as one file that needs no helper. A command not
# known here stops the generator.
set recorded {}
set queries [dict create]

proc site {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source" || ![dict exists $frame file]} {
      continue
    }
    set path [file normalize [dict get $frame file]]
    if {$path ne $::generator} {
      return [list $path [dict get $frame line]]
    }
  }
  error "no source line for an SDC command"
}

proc record {args} {
  lappend ::recorded [list [site] $args]
}

# Object queries stand for themselves in the output
proc query {args} {
  set text "\[[join [lmap word $args { list $word }] { }]\]"
  dict set ::queries $text 1
  return $text
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
                 all_inputs all_outputs all_clocks all_registers} {
  interp alias {} $command {} query $command
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                 set_clock_transition set_propagated_clock set_clock_groups set_case_analysis
                 set_driving_cell set_input_transition set_load set_timing_derate set_false_path
                 set_max_delay set_min_delay set_multicycle_path set_disable_timing set_max_fanout
                 set_max_transition set_max_capacitance} {
  interp alias {} $command {} record $command
}

# Port delays: the helper's words carry the clock, and the delay moves by
# the clock's arrival at the reference register, later for an input and
# earlier for an output. The timer takes the late arrival of a reference pin
# for -max and the early one for -min, at inputs and outputs alike, so the
# numbers do the same.
proc port_delay {command args} {
  set words {}
  set clock ""
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word eq "-mean_arrival_of"} {
      incr index
      set clock [lindex $args $index]
      if {![dict exists $::arrival $clock]} {
        error "no arrival of $clock in $::arrivals_file"
      }
      continue
    }
    lappend words $word
  }
  if {$clock ne ""} {
    set late [expr {"-min" ni $words}]
    set shift [dict get $::arrival $clock [expr {$late ? "late" : "early"}]]
    if {$command eq "set_output_delay"} {
      set shift [expr {-$shift}]
    }
    if {"-min" ni $words && "-max" ni $words} {
      error "$command: give -min and -max apart, they move by different arrivals"
    }
    set delay [expr {[llength $words] - 2}]
    set value [lindex $words $delay]
    if {![string is double -strict $value]} {
      error "$command: delay [list $value] is not a number"
    }
    lset words $delay [format %.1f [expr {$value + $shift}]]
  }
  lappend ::recorded [list [site] [concat [list $command] $words]]
}
interp alias {} set_input_delay {} port_delay set_input_delay
interp alias {} set_output_delay {} port_delay set_output_delay

# Bus subscripts such as scan_in[*] stay as written, as OpenSTA reads them
rename unknown tcl_unknown
proc unknown {args} {
  if {[llength $args] == 1 && [regexp {^(\*|\d+|\d+:\d+)$} [lindex $args 0]]} {
    return "\[[lindex $args 0]\]"
  }
  uplevel 1 [list tcl_unknown {*}$args]
}

proc at_mean_arrival {clock} {
  return [list -clock $clock -mean_arrival_of $clock]
}

rename source tcl_source
proc source {path} {
  if {[file normalize $path] eq [file normalize $::helper]} {
    return
  }
  uplevel #0 [list tcl_source $path]
}

# MODE FILE
# As sign-off reads it: the tree is built, and none of the flow's switches is set.
set ::clock_tree_built 1
foreach name {SDC_NO_DRIVERS SDC_TEST_PINS_FREE} {
  unset -nocomplain ::env($name)
}
source $mode_file

# COMMENTS
# A comment block is carried when a recorded command of its file follows it
# before the next block.
proc blocks {path} {
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  set found {}
  set start 0
  set number 0
  foreach line $lines {
    incr number
    if {[string match "#*" [string trim $line]]} {
      if {!$start} {
        set start $number
        set text {}
      }
      lappend text [string trim $line]
    } elseif {$start} {
      lappend found [list $start [expr {$number - 1}] $text]
      set start 0
    }
  }
  if {$start} {
    lappend found [list $start $number $text]
  }
  return $found
}

set lines_of [dict create]
foreach entry $recorded {
  lassign [lindex $entry 0] path line
  dict lappend lines_of $path $line
}
set carried [dict create]
dict for {path lines} $lines_of {
  set found [blocks $path]
  for {set index 0} {$index < [llength $found]} {incr index} {
    lassign [lindex $found $index] start end text
    set next [expr {$index + 1 < [llength $found] ? [lindex $found $index+1 0] : 1 << 30}]
    if {[llength [lmap line $lines { expr {$line > $end && $line < $next ? 1 : [continue]} }]]} {
      dict lappend carried $path [list $end $text]
    }
  }
}

# OUTPUT
proc word {text} {
  if {[dict exists $::queries $text]} {
    return $text
  }
  return [list $text]
}

set stream [open $output w]
puts $stream "# Generated by $target from [file tail $mode_file] at the $corner corner, for the final tree."
puts $stream "# Port delays are the mode's budgets counted from the clock arrival at a register near"
puts $stream "# the mean, late for -max and early for -min:"
dict for {clock values} $arrival {
  puts $stream "# $clock at [dict get $values pin], early [dict get $values early] ps, late [dict get $values late] ps."
}
set done [dict create]
foreach entry $recorded {
  lassign $entry where command
  lassign $where path line
  if {[dict exists $carried $path]} {
    set kept {}
    foreach block [dict get $carried $path] {
      lassign $block end text
      if {$end < $line && ![dict exists $done $path,$end]} {
        puts $stream ""
        puts $stream [join $text \n]
        dict set done $path,$end 1
      }
    }
  }
  puts $stream [join [concat [lindex $command 0] [lmap item [lrange $command 1 end] { word $item }]] { }]
}
close $stream
