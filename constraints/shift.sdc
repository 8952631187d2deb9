# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
# Scan shift: every scan mux selects SI, every clock gate is open and
# test_mode holds both synchronized resets released.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# SCAN CHAINS
# Chains 0 to 14 shift on clk and chain 15 on pclk
set core_chain_inputs [get_ports {scan_in[14:0]}]
set core_chain_outputs [get_ports {scan_out[14:0]}]
set_input_delay {*}$clk_edge -max 2000 $core_chain_inputs
set_input_delay {*}$clk_edge -min 0 $core_chain_inputs
set_output_delay {*}$clk_edge -max 2000 $core_chain_outputs
set_output_delay {*}$clk_edge -min 0 $core_chain_outputs
set_input_delay {*}$pclk_edge -max 2000 [get_ports scan_in[15]]
set_input_delay {*}$pclk_edge -min 0 [get_ports scan_in[15]]
set_output_delay {*}$pclk_edge -max 2000 [get_ports scan_out[15]]
set_output_delay {*}$pclk_edge -min 0 [get_ports scan_out[15]]
