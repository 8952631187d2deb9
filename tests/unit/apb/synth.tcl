# Trial synthesis of the register path units at the slow corner with LVT cells.
set root [file normalize [file join [file dirname [info script]] .. .. ..]]
set out $::env(APB_BUILD)
set unit $::env(UNIT)
set sources {}
foreach name {fdi_sync fdi_clock_gate fdi_apb fdi_cdc_bridge fdi_regs} {
  lappend sources $root/rtl/$name.sv
}

# LIBRARIES
set libraries {}
foreach group {SIMPLE INVBUF AO OA SEQ} {
  lappend libraries [glob $out/lib/asap7sc7p5t_${group}_LVT_SS_*.lib]
}
set liberty_args {}
foreach library $libraries {
  lappend liberty_args -liberty $library
}
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*}

# ELABORATION
foreach library $libraries {
  yosys read_liberty -lib $library
}
yosys read_slang {*}$sources --top $unit
yosys hierarchy -check -top $unit

# MAPPING
yosys synth -top $unit -flatten
yosys dfflibmap {*}$liberty_args {*}$dont_use
yosys opt
yosys abc -D 1000 {*}$liberty_args {*}$dont_use
yosys opt_clean -purge
yosys tee -o $out/synth/$unit.cells.txt stat {*}$liberty_args
yosys write_verilog -noattr $out/synth/$unit.v
