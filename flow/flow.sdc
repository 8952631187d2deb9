# The flow reads a copy of this file from its results folder, so the mode
# file is sourced by its path in the project.
source $::env(FUNC_SDC)

# FANOUT
# Only the flow limits fanout, so that repair splits wide nets. One BUFx10
# fed 91 loads of a bank's written-half record across the bank, and the
# routed net came out 18 ps over the 320 ps slew limit at FF.
set_max_fanout 32 [current_design]
