source [file join [file dirname [info script]] mutants.tcl]

set build $::env(BUILD)
set level $::env(RESET_LEVEL)
file mkdir $build

# DESIGN
yosys read_slang {*}$::env(RTL_FILES) tests/unit/apb/icg_cell.sv formal/fakeregfile_128x64_free.sv \
  --top chengde_fdi --keep-hierarchy
yosys hierarchy -top chengde_fdi
yosys delete {t:$scopeinfo}

# MUTANT
yosys copy {fdi_conv_in$chengde_fdi.u_conv_in} conv_in_mutant
force_reset conv_in_mutant beat_valid $level
yosys copy chengde_fdi chengde_fdi_mutant
yosys chtype -set conv_in_mutant chengde_fdi_mutant/u_conv_in

# FRONT END
# The converter registers, the framer, its clock gate with the enable
# terms and the registers, which hold the framer's enable, cut out of each
# top level. Every other signal into them is free.
foreach top {chengde_fdi chengde_fdi_mutant} {
  yosys select -set front_end "$top/c:u_conv_in" "$top/c:u_framer" "$top/c:u_fft_gate" "$top/c:u_regs" \
    "$top/w:fft_clock_enable" {%ci*:+$or,$not,$buf} {t:*} %i %u %u %u %u
  yosys submod -name ${top}_front_end @front_end
}

# MITER
yosys miter -equiv -flatten -make_assert chengde_fdi_front_end chengde_fdi_mutant_front_end miter
yosys hierarchy -top miter
yosys delete {t:$scopeinfo}
zero_start
yosys setundef -zero
yosys opt_clean
yosys stat
yosys write_rtlil [file join $build miter.il]
