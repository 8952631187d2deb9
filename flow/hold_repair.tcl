# HOLD REPAIR WITH THE KIT'S HOLD BUFFERS
# The platform's dont-use pattern *xp* also bars HB1xp67 to HB4xp67, so hold
# was fixed with chains of BUFx2 (10,871 in signoff-8). The LVT hold buffers
# are freed for the hold pass alone: setup repair runs first without them,
# and they are barred again before anything else resizes. The stock helper
# keeps its margins and options, and is replaced here so that the repair
# after global routing is split the same way.
namespace eval fdi {
  # HB4xp67 adds 55 to 100 ps at SS. The hold pass keeps every path this
  # much setup slack, so that global routing and extraction do not take a
  # path that hold repair left near zero below it. A speed grade can ask
  # for more (HOLD_SETUP_MARGIN).
  variable hold_setup_margin 25.0
  if {[info exists ::env(HOLD_SETUP_MARGIN)]} {
    set hold_setup_margin $::env(HOLD_SETUP_MARGIN)
  }
}
# The stock helper is renamed into the fdi namespace, where its call of
# repair_timing would find any fdi::repair_timing first: no proc here may
# take that name.
if {[info commands ::fdi::stock_repair_timing] eq ""} {
  rename ::repair_timing_helper ::fdi::stock_repair_timing
}

# PORT BUFFERS
# An input port's hold is measured from the mean clock arrival, so most
# port registers need 10 to 40 ps more at FF (829 hold chains in
# signoff-8). The port buffer takes that delay itself: it becomes the
# smallest hold buffer that meets the margin, or the largest that keeps
# setup met, and the repair adds only what is still missing. This runs in
# the clock step alone: after global routing the swap leaves the router's
# parasitics inconsistent (EST-0104).
proc fdi::port_buffer_hold {margin_ps} {
  set block [ord::get_db_block]
  set masters {}
  foreach name {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    lappend masters [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^input\d+$} [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/Y]
    if {[get_property $pin slack_min] >= $margin_ps} {
      continue
    }
    set original [$inst getMaster]
    set kept $original
    foreach master $masters {
      $inst swapMaster $master
      if {[get_property $pin slack_max] < $::fdi::hold_setup_margin} {
        break
      }
      set kept $master
      if {[get_property $pin slack_min] >= $margin_ps} {
        break
      }
    }
    $inst swapMaster $kept
    if {$kept ne $original} {
      incr swapped
    }
  }
  utl::info FLW 998 "input port buffers swapped for hold buffers: $swapped"
}

proc fdi::split_repair {port_buffers args} {
  set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
  if {![llength $hold_cells]} {
    utl::error FLW 997 "no LVT hold buffers in the libraries"
  }
  fdi::stock_repair_timing -setup {*}$args
  unset_dont_use $hold_cells
  if {$port_buffers} {
    fdi::port_buffer_hold $::env(HOLD_SLACK_MARGIN)
  }
  fdi::stock_repair_timing -hold {*}$args -setup_margin $::fdi::hold_setup_margin
  set_dont_use $hold_cells
}

proc ::repair_timing_helper {args} {
  fdi::split_repair 0 {*}$args
}
