# Static drop of one rail of a routed database at another clock: the
# instance powers of a sign-off power run (DROP_POWER, its instances.tsv)
# have their internal and switching parts scaled by DROP_SCALE, each SRAM
# takes DROP_MACRO_MW on top, as the sign-off's drop analysis adds the
# limits' SRAM power, and the supply is ideal at the block's M9 pins. With DROP_M5_PITCH the grid is
# built again first with that M5 pitch (flow/pdn.tcl). A projection, not a
# check: the rail's worst drop and its place go to DROP_OUT.
# Run in the ORFS environment of a build, with FLOW_DIR set.
read_db $::env(DROP_ODB)
if {[info exists ::env(DROP_M5_PITCH)] && $::env(DROP_M5_PITCH) ne ""} {
  set ::env(PDN_M5_PITCH) $::env(DROP_M5_PITCH)
  pdngen -ripup
  source $::env(FLOW_DIR)/pdn.tcl
  pdngen
}
source $::env(FLOW_DIR)/final.tcl

# INSTANCE POWER
set scale $::env(DROP_SCALE)
set stream [open $::env(DROP_POWER)]
gets $stream header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "FLW-1011 unexpected power table header: $header"
}
set block [ord::get_db_block]
set total 0.0
set count 0
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # The database keeps the brackets of names escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "FLW-1012 no instance $name in $::env(DROP_ODB)"
  }
  set watts [expr {$scale * ($internal + $switching) + $leakage}]
  if {[[$inst getMaster] isBlock]} {
    set watts [expr {$watts + 1e-3 * $::env(DROP_MACRO_MW)}]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
  incr count
}
close $stream
utl::info FLW 1013 [format "%d instances, %.2f mW at scale %.4f" $count [expr {1e3 * $total}] $scale]

# DROP
set net $::env(DROP_NET)
foreach supply [$block getNets] {
  switch [$supply getSigType] {
    POWER { set_pdnsim_net_voltage -net [$supply getName] -voltage 0.7 }
    GROUND { set_pdnsim_net_voltage -net [$supply getName] -voltage 0 }
  }
}
set voltages $::env(DROP_OUT).voltage.csv
analyze_power_grid -net $net -voltage_file $voltages

set worst 0.0
set place ""
set csv [open $voltages]
gets $csv
while {[gets $csv line] >= 0} {
  lassign [split $line ,] instance terminal layer x y volts
  set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
  if {$drop > $worst} {
    set worst $drop
    set place "$instance at ($x, $y) um"
  }
}
close $csv
set out [open $::env(DROP_OUT) w]
puts $out [format "%s worst drop %.2f mV, %.2f%% of 0.7 V, %s" $net [expr {1e3 * $worst}] [expr {100 * $worst / 0.7}] $place]
close $out
puts [exec cat $::env(DROP_OUT)]
