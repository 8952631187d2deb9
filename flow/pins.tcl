source $::env(FLOW_DIR)/setup.tcl

# TRACKS
# Pins sit on their layer's routing tracks, as the platform's track file sets them.
set tracks {
  M4 {0.012 0.048 0.024}
  M5 {0.012 0.048 0.024}
  M6 {0.016 0.064 0.032}
  M7 {0.016 0.064 0.032}
}
set pin_length 0.24

lassign [fdi::die_box] die_x0 die_y0 die_x1 die_y1
lassign [fdi::core_box] core_x0 core_y0 core_x1 core_y1
set band [fdi::band]
set placed [dict create]

proc fdi::pin {name layer edge position} {
  upvar 1 placed placed tracks tracks pin_length pin_length
  upvar 1 die_x0 die_x0 die_y0 die_y0 die_x1 die_x1 die_y1 die_y1
  lassign [dict get $tracks $layer] offset pitch width
  set position [fdi::snap $position $pitch $offset]
  set key "$layer $edge $position"
  if {[dict exists $placed $key]} {
    utl::error FLW 910 "$name would share a track with [dict get $placed $key]"
  }
  dict set placed $key $name
  switch $edge {
    west  { set location [list [expr {$die_x0 + $pin_length / 2}] $position] ; set size [list $pin_length $width] }
    east  { set location [list [expr {$die_x1 - $pin_length / 2}] $position] ; set size [list $pin_length $width] }
    south { set location [list $position [expr {$die_y0 + $pin_length / 2}]] ; set size [list $width $pin_length] }
    north { set location [list $position [expr {$die_y1 - $pin_length / 2}]] ; set size [list $width $pin_length] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

# Spread names evenly over a span, the first at the low end
proc fdi::spread {names low high} {
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set result {}
  set index 0
  foreach name $names {
    lappend result $name [expr {$low + ($index + 0.5) * $step}]
    incr index
  }
  return $result
}

proc fdi::bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# PASS-THROUGH
# Bit pairs share a height on M4 and M6, and tx_out[i] faces tx_in[i], so
# every bit crosses the block on one straight track pair.
set tx_bottom [expr {$core_y1 - $fdi::tx_span}]
set slot [expr {$fdi::tx_span / 160}]
for {set i 0} {$i < 320} {incr i} {
  set layer [expr {$i % 2 ? "M6" : "M4"}]
  set y [expr {$core_y1 - ($i / 2 + 0.5) * $slot}]
  fdi::pin "tx_in\[$i\]" $layer west $y
  fdi::pin "tx_out\[$i\]" $layer east $y
}

# CLOCKS AND RESETS
# Just below the pass-through, which puts clk near the west centre.
set y [expr {$tx_bottom - 1.0}]
foreach name {clk rst_n pclk presetn} {
  fdi::pin $name M4 west $y
  set y [expr {$y - 0.96}]
}

# APB
set apb {apb_psel apb_penable apb_pwrite apb_pready apb_pslverr}
set apb [concat $apb [fdi::bus apb_paddr 12] [fdi::bus apb_pwdata 32] [fdi::bus apb_prdata 32]]
set apb_top [expr {$y - 1.0}]
foreach {name y} [fdi::spread $apb [expr {$apb_top - 0.384 * [llength $apb]}] $apb_top] {
  fdi::pin $name M4 west $y
}

# STREAMS
# Each stream leaves above the channel of its SRAM pair, where its output
# stage is placed.
set s 0
foreach pair [dict get $band pairs] {
  set names [concat [fdi::bus sub${s}_data 56] [fdi::bus sub${s}_tag 8] \
    [list sub${s}_last sub${s}_valid sub${s}_ready]]
  set low [expr {[dict get $pair channel_x0] + 1.0}]
  set high [expr {[dict get $pair channel_x1] - 1.0}]
  foreach {name x} [fdi::spread $names $low $high] {
    fdi::pin $name M5 north $x
  }
  incr s
}

# CONVERTER
set core_centre [expr {($core_x0 + $core_x1) / 2}]
set names [concat [list conv_valid] [fdi::bus conv_data 64]]
foreach {name x} [fdi::spread $names [expr {$core_centre - 16.0}] [expr {$core_centre + 16.0}]] {
  fdi::pin $name M5 south $x
}

# TEST
# Chain i of the core clock runs from scan_in[i] on the south edge to
# scan_out[i] right above it, so stitching by location gives short chains.
# The APB clock's chain keeps to the west end, where its registers are.
set chain_width [expr {($core_x1 - $core_x0) / 15}]
for {set i 0} {$i < 15} {incr i} {
  set x [expr {$core_x0 + ($i + 0.5) * $chain_width}]
  fdi::pin "scan_in\[$i\]" M7 south $x
  fdi::pin "scan_out\[$i\]" M7 north $x
}
fdi::pin "scan_in\[15\]" M7 south [expr {$core_x0 + 1.0}]
fdi::pin "scan_out\[15\]" M7 north [expr {$core_x0 + 1.0}]
fdi::pin scan_en M5 south [expr {$core_x0 + 4.0}]
fdi::pin test_mode M5 south [expr {$core_x0 + 5.0}]

# Every signal port must have a place here
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 911 "port [$bterm getName] has no place in the pin plan"
  }
}
