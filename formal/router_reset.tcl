source [file join [file dirname [info script]] mutants.tcl]

set build $::env(BUILD)
set level $::env(RESET_LEVEL)
file mkdir $build

# READERS OF BC_START
# The banks must read bc_start in exactly eight cells: the data input of the
# reset multiplexer of each clear register (core_rst_n ? bc_start : 0) and
# the AND with running in each loss check. The proof below covers these two
# uses alone.
yosys read_slang {*}$::env(RTL_FILES) tests/unit/apb/icg_cell.sv formal/fakeregfile_128x64_free.sv \
  --top chengde_fdi
yosys hierarchy -top chengde_fdi
yosys opt_clean
yosys select -set readers {w:u_router.bc_start} %co1 {t:*} %i
yosys select -assert-count 8 @readers
yosys select -assert-count 4 {w:u_router.bc_start} {%co1:+$mux[B]} {w:core_rst_n} {%co1:+$mux[S]} %i {t:$mux} %i
yosys select -assert-count 4 {w:u_bank*.running} %co1 @readers {t:$and} %i %i
yosys design -reset

# DESIGN
yosys read_slang {*}$::env(RTL_FILES) tests/unit/apb/icg_cell.sv formal/fakeregfile_128x64_free.sv \
  formal/fdi_router_reset_formal.sv --top fdi_router_reset_formal
yosys hierarchy -top fdi_router_reset_formal
yosys opt_clean

# MUTANT
force_reset fdi_router_reset_formal u_mutant.bc_start $level
yosys opt_clean

zero_start
yosys write_rtlil [file join $build model.il]
