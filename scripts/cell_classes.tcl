# Cell classes of a saved database (CLASS_ODB), one line an instance, into
# CLASS_OUT: instance, cell, class, detail, area in um2. Fill, decap and
# tap cells are left out, as the sign-off's placed_cells leaves them out.
# Hold-repair chains go to CLASS_OUT.chains: first buffer, number of
# buffers, their cells, the driver of the chain and its sinks, and the path
# class. Read by scripts/cell_classes.py.
#
# Classes
#   macro            the SRAMs
#   flop             scan flops and the reset synchronizers' flops
#   clock_gate       ICG cells
#   clock_tree       the tree builder's buffers, inverters and dummy loads,
#                    and the clock root buffers
#   hold             hold-repair buffers (repair_timing -hold names them hold*)
#   port_buffer      the flow's input and output buffers
#   repair_buffer    setup and design-repair buffers and gates of the resizer
#   scan             the scan_out gates and buffers of flow/scan_stitch.tcl
#   flop_inverter    an inverter whose input is a flop's QN
#   tie              tie cells
#   logic            the rest
namespace eval fdi {}
read_db $::env(CLASS_ODB)
set block [ord::get_db_block]

proc fdi::area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc fdi::is_flop {inst} {
  return [regexp {^(SDFH|DFF|SDFL|DHL|DLL)} [[$inst getMaster] getName]]
}

proc fdi::driver_iterm {net} {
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

proc fdi::input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc fdi::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc fdi::class {inst} {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} { return macro }
  if {[fdi::is_flop $inst]} { return flop }
  if {[string match ICG* $cell]} { return clock_gate }
  if {[regexp {^(clkbuf_|clkload|delaybuf_|clk_root$|pclk_root$)} $name]} { return clock_tree }
  if {[string match hold* $name]} { return hold }
  if {[regexp {^(input|output)\d+$} $name]} { return port_buffer }
  if {[regexp {^(rebuffer|split|wire|place|max_|load_slew|delay|clone|gate|fanout|buffer)\d} $name]} { return repair_buffer }
  if {[regexp {^scan_out\d+_(gate|buffer)$} $name]} { return scan }
  if {[string match TIE* $cell]} { return tie }
  if {[string match INV* $cell]} {
    set driver [fdi::driver_iterm [fdi::input_net $inst]]
    if {$driver ne "" && [fdi::is_flop [$driver getInst]]} {
      return flop_inverter
    }
  }
  return logic
}

# What a net feeds: flop D, flop SI, SRAM pin, output port, or logic.
proc fdi::sink_kind {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} { return sram }
  if {[fdi::is_flop $inst]} {
    if {$pin eq "SI"} { return si }
    if {$pin eq "D"} { return d }
    return flop_other
  }
  if {[regexp {^output\d+$} [$inst getName]]} { return port }
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    set kinds {}
    foreach next [fdi::sinks [fdi::output_net $inst]] {
      lappend kinds {*}[fdi::sink_kind $next]
    }
    return [lsort -unique $kinds]
  }
  return logic
}

proc fdi::sinks {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc fdi::net_kinds {net} {
  set kinds {}
  foreach iterm [fdi::sinks $net] {
    lappend kinds {*}[fdi::sink_kind $iterm]
  }
  if {[llength [$net getBTerms]]} {
    lappend kinds port
  }
  return [lsort -unique $kinds]
}

# Source of a net, through buffers other than hold buffers: a flop, an
# SRAM, an input port or logic.
proc fdi::source_kind {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return input_port }
    set driver [fdi::driver_iterm $net]
    if {$driver eq ""} { return none }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} { return sram }
    if {[fdi::is_flop $inst]} { return flop }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return logic }
    set net [fdi::input_net $inst]
  }
  return none
}

set out [open $::env(CLASS_OUT) w]
set classes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}
      || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set class [fdi::class $inst]
  set detail ""
  if {$class eq "flop_inverter"} {
    set detail [join [fdi::net_kinds [fdi::output_net $inst]] +]
  }
  dict set classes [$inst getName] $class
  puts $out [join [list [$inst getName] [$master getName] $class $detail [format %.5f [fdi::area $inst]]] \t]
}
close $out

# HOLD CHAINS
# A chain starts at a hold buffer whose input is not driven by a hold
# buffer, and takes in every hold buffer behind it.
set out [open $::env(CLASS_OUT).chains w]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set in [fdi::input_net $inst]
  set driver [fdi::driver_iterm $in]
  if {$driver ne "" && [string match hold* [[$driver getInst] getName]]} {
    continue
  }
  set members {}
  set cells {}
  set ends {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue member]
    lappend members [$member getName]
    lappend cells [regsub {_ASAP7_75t_\w+$} [[$member getMaster] getName] {}]
    foreach iterm [fdi::sinks [fdi::output_net $member]] {
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        lappend queue $load
      } else {
        lappend ends "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [[fdi::output_net $member] getBTerms] {
      lappend ends [$bterm getName]
    }
  }
  if {$driver eq ""} {
    set from [[lindex [$in getBTerms] 0] getName]
  } else {
    set from "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
  set source [fdi::source_kind $in]
  set sinks {}
  foreach end $ends {
    set pin [lindex [split $end /] end]
    set load [$block findInst [join [lrange [split $end /] 0 end-1] /]]
    if {$load eq "NULL"} {
      lappend sinks port
    } else {
      lappend sinks {*}[fdi::sink_kind [$load findITerm $pin]]
    }
  }
  set sinks [lsort -unique $sinks]
  if {$source eq "input_port"} {
    set path from_input
  } elseif {"port" in $sinks} {
    set path to_output
  } elseif {$source eq "flop" && $sinks eq "si"} {
    set path scan_link
  } else {
    set path functional
  }
  puts $out [join [list [$inst getName] [llength $members] [join $cells ,] $from $source \
    [join $sinks +] $path [join $ends " "]] \t]
}
close $out
