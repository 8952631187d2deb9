# Names of the selected objects, one a line
proc selected {pattern} {
  set list_file [file join $::build select.txt]
  yosys tee -q -o $list_file select -list {*}$pattern
  set channel [open $list_file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set names {}
  foreach line $lines {
    lappend names [lindex [split $line /] end]
  }
  return $names
}

# Hold the reset condition of the register on WIRE at LEVEL (1 loses the
# reset, 0 holds the register in it). The condition is the select of the
# multiplexer in front of the register's D pin, which must be core_rst_n.
proc force_reset {module wire level} {
  yosys opt_clean $module
  yosys select -set flop "$module/w:$wire" %ci1 {t:$dff} %i
  yosys select -set reset_mux @flop {%ci1:+$dff[D]} %ci1 {t:$mux} %i
  yosys select -assert-count 1 @flop
  yosys select -assert-count 1 @reset_mux
  yosys select -assert-count 1 @reset_mux {w:*core_rst_n} {%co1:+$mux[S]} %i
  set mux [lindex [selected @reset_mux] 0]
  yosys mutate -mode const$level -module $module -cell $mux -port S -portbit 0
}

# Invert bit BIT of the Q pin of the register on WIRE, for every reader
proc invert_register_bit {module wire bit} {
  yosys select -set flop "$module/w:$wire" %ci1 {t:$dff} %i
  yosys select -assert-count 1 @flop
  set flop [lindex [selected @flop] 0]
  yosys mutate -mode inv -module $module -cell $flop -port Q -portbit $bit
}

# Every register, latch and memory word at zero in the first step, as in the
# sign-off's proofs. The clocks are turned into logic here, so that the
# sampling registers that this adds start at zero as well.
proc zero_start {} {
  yosys memory_map
  yosys opt_clean
  yosys clk2fflogic
  yosys attrmap -remove init
  yosys zinit -all
}
