source $::env(FLOW_DIR)/setup.tcl

# The platform estimates clock wires at 51 ohm/um, nearly three times the M5
# that the clock routes mostly on, which makes the tree builder buffer too
# often. The tree is sized for M5 instead.
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# An SRAM clock pin loads 25 fF. Behind an ICGx1 that took 150 ps at SS and
# clocked each SRAM 130 ps after its write registers, so its 50 ps hold drew
# five buffers on every input. ICGx4 drives it in about a third of the time.
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set sized 0
foreach sram [fdi::srams] {
  foreach pin {rclk wclk} {
    set net [[$sram findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
        $gate swapMaster $sram_gate_master
        incr sized
      }
    }
  }
}
if {$sized != 16} {
  utl::error FLW 960 "expected 16 SRAM clock gates, sized $sized"
}
utl::info FLW 961 "SRAM clock gates sized to [$sram_gate_master getName]: $sized"
