# Trial synthesis of the FFT alone at the slow corner with LVT cells.
set root [file normalize [file join [file dirname [info script]] .. .. ..]]
set out $::env(FFT_BUILD)
set sources {}
foreach name {fdi_fft_pkg fdi_fft_twiddle fdi_fft_sdf_stage fdi_fft_rotator fdi_fft_cross fdi_fft} {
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
yosys read_slang {*}$sources --top fdi_fft
yosys hierarchy -check -top fdi_fft

# KEPT REGISTERS
# The keep of a replicated register is on its wire, so it is copied to the flop behind it.
yosys proc
yosys select -set kept w:* a:keep %i %ci1 t:*dff* %i
yosys setattr -set keep 1 @kept
yosys tee -o $out/kept.txt select -count @kept

# MAPPING
yosys synth -top fdi_fft -flatten -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
yosys rename -wire
yosys dfflibmap {*}$liberty_args {*}$dont_use
yosys opt
if {[info exists ::env(ABC_SPEED)]} {
  # The stock flow's delay script, with its driver and load
  set constraints [open $out/abc.constr w]
  puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
  puts $constraints "set_load 3.898"
  close $constraints
  yosys abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D 1000 -constr $out/abc.constr {*}$liberty_args {*}$dont_use
} else {
  yosys abc -D 1000 {*}$liberty_args {*}$dont_use
}
yosys opt_clean -purge
yosys tee -o $out/cells.txt stat {*}$liberty_args
yosys write_verilog -noattr $out/fdi_fft.v
