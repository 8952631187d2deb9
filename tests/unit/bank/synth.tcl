# UNIT SYNTHESIS
yosys -import

set top $::env(UNIT_TOP)
set build $::env(UNIT_BUILD)
set libraries [lsort [glob $build/lib/*.lib]]
set sequential [lsearch -inline -glob $libraries *SEQ*]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

foreach library $libraries {
  read_liberty -lib $library
}
read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

read_slang --top $top \
  rtl/fdi_clock_gate.sv \
  rtl/fdi_sram_2p.sv \
  rtl/fdi_bank_port.sv \
  rtl/fdi_bank.sv \
  rtl/fdi_router.sv
hierarchy -check -top $top

# Replicated lookup registers carry (* keep *) on their wires, and the keep
# must reach the flops so that opt_merge leaves them apart.
yosys proc
select -set kept w:* a:keep %i %ci1 t:*dff* %i
setattr -set keep 1 @kept
tee -o $build/${top}_kept.txt select -count @kept

synth -top $top -flatten
yosys rename -wire -suffix _reg {t:$_*DFF*}

# MAPPING
set dff_args [list -liberty $sequential]
foreach cell $dont_use {
  lappend dff_args -dont_use $cell
}
dfflibmap {*}$dff_args
opt

set abc_args [list -D 1000]
foreach library $libraries {
  lappend abc_args -liberty $library
}
foreach cell $dont_use {
  lappend abc_args -dont_use $cell
}
abc {*}$abc_args
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

set stat_args {}
foreach library $libraries {
  lappend stat_args -liberty $library
}
tee -o $build/${top}_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr $build/${top}.v
