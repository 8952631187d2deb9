source [file join [file dirname [info script]] mutants.tcl]

set build $::env(BUILD)
set bit $::env(PHASE_BIT)
file mkdir $build

# DESIGN
yosys read_slang {*}$::env(RTL_FILES) tests/unit/apb/icg_cell.sv formal/fakeregfile_128x64_free.sv \
  --top chengde_fdi --keep-hierarchy
yosys hierarchy -top chengde_fdi

# MUTANT
# Each instance is a module of its own, so lane 1 is taken as elaborated.
set rotator {fdi_fft_rotator$chengde_fdi.u_fft.g_lane[1].u_lane_rotator}
yosys copy $rotator rotator
yosys copy $rotator rotator_mutant
invert_register_bit rotator_mutant phase $bit

# MITER
yosys miter -equiv -flatten rotator rotator_mutant miter
yosys delete {t:$scopeinfo}
yosys hierarchy -top miter
yosys memory_map
yosys opt_clean
yosys techmap
yosys opt -fast
yosys dffunmap
yosys aigmap
yosys setundef -zero
yosys opt_clean
yosys attrmap -remove init
yosys splitnets -driver
yosys zinit -all
yosys stat
yosys write_aiger -map [file join $build miter.map] [file join $build miter.aig]
