# CLOCK TREE
# The flow sources the mode file again once the tree is built, with
# ::clock_tree_built set, so that port budgets count from the built tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# BOUNDARY
# Views for the top level are written without the driving cell, because
# write_timing_model would count it into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty is a typical view only, so its delays get 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# CONVERTER
set converter_inputs [get_ports {conv_valid conv_data[*]}]
set_input_delay {*}$clk_edge -max 450 $converter_inputs
set_input_delay {*}$clk_edge -min 0 $converter_inputs

# PASS-THROUGH
set_input_delay {*}$clk_edge -max 550 [get_ports tx_in[*]]
set_input_delay {*}$clk_edge -min 0 [get_ports tx_in[*]]
set_output_delay {*}$clk_edge -max 550 [get_ports tx_out[*]]
set_output_delay {*}$clk_edge -min 0 [get_ports tx_out[*]]

# STREAMS
set stream_inputs [get_ports sub*_ready]
set stream_outputs [get_ports {sub*_valid sub*_data[*] sub*_tag[*] sub*_last}]
set_input_delay {*}$clk_edge -max 400 $stream_inputs
set_input_delay {*}$clk_edge -min 0 $stream_inputs
set_output_delay {*}$clk_edge -max 400 $stream_outputs
set_output_delay {*}$clk_edge -min 0 $stream_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_edge -max 4000 $apb_inputs
set_input_delay {*}$pclk_edge -min 0 $apb_inputs
set_output_delay {*}$pclk_edge -max 4000 $apb_outputs
set_output_delay {*}$pclk_edge -min 0 $apb_outputs

# SCAN CHAINS
# Chains 0 to 14 shift on clk and chain 15 on pclk
set clk_chain_inputs [get_ports {scan_in[14:0]}]
set clk_chain_outputs [get_ports {scan_out[14:0]}]
set_input_delay {*}$clk_edge -max 2000 $clk_chain_inputs
set_input_delay {*}$clk_edge -min 0 $clk_chain_inputs
set_output_delay {*}$clk_edge -max 2000 $clk_chain_outputs
set_output_delay {*}$clk_edge -min 0 $clk_chain_outputs
set_input_delay {*}$pclk_edge -max 2000 [get_ports scan_in[15]]
set_input_delay {*}$pclk_edge -min 0 [get_ports scan_in[15]]
set_output_delay {*}$pclk_edge -max 2000 [get_ports scan_out[15]]
set_output_delay {*}$pclk_edge -min 0 [get_ports scan_out[15]]

# CROSSINGS
# clk and pclk are asynchronous. Every path between them ends at the first
# flop of a two-flop synchronizer (request, acknowledge, core ready) or at a
# register that a synchronized level enables (request address, data and
# direction, response data and error). Each is bounded to one core period
# without clock latency, so held data settles before the synchronized level
# can use it, and hold between the two clocks has no meaning.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# RESETS
# rst_n and presetn assert without a clock and reach only the clear pins of
# their reset synchronizers. Release is synchronized there, so the reset
# flight is bounded like a crossing and has no removal check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
