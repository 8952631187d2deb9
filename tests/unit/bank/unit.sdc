# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty 30 [get_clocks clk]

# SRAM
# The SRAM view is typical only, so its read is taken 10% slower.
set_timing_derate -late -cell_delay 1.1 [get_lib_cells fakeregfile_128x64/fakeregfile_128x64]

# INTERFACES
# Unit inputs come from flops of the neighbouring unit, and the stream
# ports carry the block's 400 ps budget.
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_delay 60 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
set_load 2 [all_outputs]
if {[llength [get_ports -quiet sub_ready]] > 0} {
  set_input_delay 400 -clock clk [get_ports sub_ready]
  set_output_delay 400 -clock clk [get_ports {sub_valid sub_data* sub_tag* sub_last}]
}
