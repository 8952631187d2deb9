set block [ord::get_db_block]
namespace eval rev1 {}

# Revision 1 in spare cells. Every input of the new logic is a register of
# the base, taken by name at its QN, which holds the complement of the RTL
# value. The new logic joins the base at the D pins of rsp_err and
# response[8], at the loads of the saturation flag, and at the apb_prdata[12]
# port.

# REGISTERS
# A flop by its register's name, ahead of the cell type that synthesis appends
proc rev1::register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set register [lindex [split [string map {\\ {}} [$inst getName]] "\$"] 0]
    if {$register eq $name && [$inst findITerm QN] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1070 "register $name matches [llength $found] flops"
  }
  return [lindex $found 0]
}

proc rev1::pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1071 "[$inst getName]/$pin is open"
  }
  return [$net getName]
}

# SPARES
# A function takes the nearest free spare of the kinds that can give it: a
# NAND2 also from the OAI22 and a NOR2 from the AOI22, whose unused inputs
# stay on their ties (TIELO and TIEHI). A cluster gives at most four gates:
# with eight or nine gates of one cluster in use, the pins crowd M2 around
# it, and the 1.1 GHz grade's route stalled at 101 violations there.
set rev1::kinds {
  nand {{nand A B} {oai A1 B1}}
  nor  {{nor A B} {aoi A1 B1}}
  inv  {{inv A}}
  buf  {{buf A}}
  aoi  {{aoi A1 A2 B1 B2}}
  oai  {{oai A1 A2 B1 B2}}
}
set rev1::used {}
set rev1::gates {}
set rev1::cluster_gates 4

proc rev1::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean place of the drivers of the input nets and of the given cells
proc rev1::anchor {nets cells} {
  set block [ord::get_db_block]
  set points {}
  foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [rev1::centre [$iterm getInst]]
      }
    }
  }
  foreach inst $cells {
    lappend points [rev1::centre $inst]
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc rev1::gate {function inputs output {cells {}}} {
  lassign [rev1::anchor $inputs $cells] x y
  set best ""
  set nearest Inf
  foreach option [dict get $rev1::kinds $function] {
    set role [lindex $option 0]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp "^(spare_\\w+)_${role}\[0-9\]\$" [$inst getName] -> cluster] || ![fdi::eco_spare_free $inst]} {
        continue
      }
      if {[llength [lsearch -all -glob $rev1::gates "${cluster}_*"]] >= $rev1::cluster_gates} {
        continue
      }
      lassign [rev1::centre $inst] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best [list $inst [lrange $option 1 end]]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 1072 "no free spare for a $function"
  }
  lassign $best inst pins
  foreach pin $pins net $inputs {
    fdi::eco_connect [$inst findITerm $pin] $net
  }
  fdi::eco_connect [$inst findITerm Y] $output
  lappend rev1::used [$inst getName]
  lappend rev1::gates [$inst getName]
  puts [format "  %-4s %-22s at %.1f um from its anchor" $function [$inst getName] [fdi::microns $nearest]]
  return $inst
}

# INPUTS
set address {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address [rev1::pin_net [rev1::register "u_apb.req_addr\[$bit\]"] QN]
}
set write_n [rev1::pin_net [rev1::register u_apb.req_write] QN]
set data8_n [rev1::pin_net [rev1::register "u_apb.req_wdata\[8\]"] QN]
set request_n [rev1::pin_net [rev1::register u_cdc_bridge.u_req.q] QN]
set saturation_n [rev1::pin_net [rev1::register u_fft.saturation] QN]
set error_register [rev1::register u_regs.rsp_err]
set bit8_register [rev1::register "u_regs.response\[8\]"]

# Synthesis recodes the handshake state one-hot: state[0] is SETTLE (set by
# the core reset), state[1] MAP_WRITE, state[2] IDLE and state[3] MAP_READ.
set idle_n [rev1::pin_net [rev1::register "u_regs.state\[2\]"] QN]

# core_ready copies the core reset every cycle, so its D is core_rst_n
set core_reset_n [rev1::pin_net [rev1::register u_regs.core_ready] D]

# MASK REGISTER
# A free spare flop on the ungated clk trunk. CTRL[8] sits with the other
# CTRL bits behind the register file's clock gate, whose enable is open
# whenever a write is performed, so a flop on clk that reloads its own value
# outside the CTRL write is the same register.
lassign [rev1::anchor {} [list $bit8_register $error_register]] x y
set mask ""
set nearest Inf
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_flop\d$} [$inst getName]]} {
    continue
  }
  set d [[$inst findITerm D] getNet]
  if {$d eq "NULL" || ![string match spare_*_low [$d getName]] || [fdi::eco_clock_root [$inst findITerm CLK]] ne "clk"} {
    continue
  }
  lassign [rev1::centre $inst] cx cy
  set distance [expr {abs($cx - $x) + abs($cy - $y)}]
  if {$distance < $nearest} {
    set nearest $distance
    set mask $inst
  }
}
if {$mask eq ""} {
  utl::error FLW 1073 "no free spare flop on the ungated clk trunk"
}
lappend rev1::used [$mask getName]
puts [format "saturation_mask on %s, %.1f um from the register file's response" [$mask getName] [fdi::microns $nearest]]

# QN keeps its scan link to the next flop of the chain and gains the loads
set mask_n [rev1::pin_net $mask QN]

# ACCESS DECODE
# perform with an address below 0x008: ctrl, status, frame and ID
puts "access decode"
rev1::gate nand [lrange $address 2 3] rev1_address_23
rev1::gate nand [lrange $address 4 5] rev1_address_45
rev1::gate nand [lrange $address 6 7] rev1_address_67
rev1::gate nand [lrange $address 8 9] rev1_address_89
rev1::gate nor {rev1_address_23 rev1_address_45} rev1_low_25
rev1::gate nor {rev1_address_67 rev1_address_89} rev1_low_69
rev1::gate nand {rev1_low_25 rev1_low_69} rev1_high_29
rev1::gate nor [list $idle_n $request_n] rev1_perform
rev1::gate inv rev1_perform rev1_perform_n
rev1::gate nor {rev1_perform_n rev1_high_29} rev1_access

# FRAME AND ID WRITES
# Both addresses have bit 1 set. Their write completes without an error.
puts "frame and ID writes"
set error_old [rev1::pin_net $error_register D]
rev1::gate nor [list $write_n [lindex $address 1]] rev1_write_a1
rev1::gate nand {rev1_access rev1_write_a1} rev1_frame_write_n
rev1::gate nand [list $error_old rev1_frame_write_n] rev1_error_n [list $error_register]
rev1::gate inv rev1_error_n rev1_error [list $error_register]
fdi::eco_connect [$error_register findITerm D] rev1_error

# CTRL WRITE
puts "CTRL write"
rev1::gate nand [lrange $address 0 1] rev1_address_01
rev1::gate nor [list $write_n rev1_address_01] rev1_write_ctrl_bits
rev1::gate nand {rev1_access rev1_write_ctrl_bits} rev1_ctrl_load_n
rev1::gate inv rev1_ctrl_load_n rev1_ctrl_load

# The AOI22 of complements gives the true mux: data8 on a load, else mask
rev1::gate aoi [list rev1_ctrl_load $data8_n rev1_ctrl_load_n $mask_n] rev1_mask_held [list $mask]
rev1::gate nand [list rev1_mask_held $core_reset_n] rev1_mask_next_n [list $mask]
rev1::gate inv rev1_mask_next_n rev1_mask_next [list $mask]
fdi::eco_connect [$mask findITerm D] rev1_mask_next

# CTRL READ
# The read data of an access gives way to a map read and to the end of a map
# write, which load response later in the same cycle, so the mask bit is
# added only where neither does.
puts "CTRL read"
set bit8_old [rev1::pin_net $bit8_register D]
set map_read_n [rev1::pin_net [rev1::register "u_regs.state\[3\]"] QN]
set map_write_n [rev1::pin_net [rev1::register "u_regs.state\[1\]"] QN]
set map_done_n [rev1::pin_net [rev1::register u_router.map_wr_done] QN]
rev1::gate inv $write_n rev1_write
rev1::gate nor {rev1_write rev1_address_01} rev1_read_ctrl_bits
rev1::gate nand {rev1_access rev1_read_ctrl_bits} rev1_ctrl_read_n
rev1::gate oai [list $map_write_n $map_done_n $map_read_n $map_read_n] rev1_map_load [list $bit8_register]
rev1::gate nor {rev1_ctrl_read_n rev1_map_load} rev1_ctrl_read [list $bit8_register]
rev1::gate inv rev1_ctrl_read rev1_ctrl_read_only_n [list $bit8_register]
rev1::gate nor [list rev1_ctrl_read_only_n $mask_n] rev1_mask_read [list $bit8_register]
rev1::gate nor [list $bit8_old rev1_mask_read] rev1_bit8_n [list $bit8_register]
rev1::gate inv rev1_bit8_n rev1_bit8 [list $bit8_register]
fdi::eco_connect [$bit8_register findITerm D] rev1_bit8

# SATURATION
# The flag's functional loads take saturation and not mask, in the same
# complement polarity. Its scan link stays.
puts "saturation"
set saturation_loads {}
foreach iterm [[$block findNet $saturation_n] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
    lappend saturation_loads $iterm
  }
}
if {![llength $saturation_loads]} {
  utl::error FLW 1074 "the saturation flag has no functional load"
}
set load_cells [lmap iterm $saturation_loads { $iterm getInst }]
rev1::gate inv $saturation_n rev1_saturation $load_cells
rev1::gate nand [list rev1_saturation $mask_n] rev1_saturation_kept_n $load_cells
foreach iterm $saturation_loads {
  fdi::eco_connect $iterm rev1_saturation_kept_n
}

# ID[12]
# The port was tied low. It now follows apb_prdata[10], which only an ID
# read sets, from the net in front of that port's output buffer.
puts "ID revision bit"
set port [$block findBTerm {apb_prdata[12]}]
set port_net [$port getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    fdi::eco_connect $iterm ""
  }
}
set buffer_net ""
foreach iterm [[[$block findBTerm {apb_prdata[10]}] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer_net [rev1::pin_net [$iterm getInst] A]
  }
}
if {$buffer_net eq ""} {
  utl::error FLW 1075 "apb_prdata\[10\] has no output buffer"
}
rev1::gate buf [list $buffer_net] [$port_net getName]

utl::info FLW 1076 "[llength $rev1::used] spare cells used by the change"
