name,figure,value
chengde_fdi,bench_frame_interval_cycles,16
chengde_fdi,bench_latency_cycles,36
chengde_fdi,bench_latency_spread_cycles,0
chengde_fdi,cell_area_um2,9374.11
chengde_fdi,core_area_um2,19327.1
chengde_fdi,die_area_um2,20579.6
chengde_fdi,excepted_endpoints,332
chengde_fdi,exceptions,11
chengde_fdi,hold_slack_ns,0.009965
chengde_fdi,max_delays_ns,1
chengde_fdi,period_ns,1
chengde_fdi,power_mw,66.8268
chengde_fdi,setup_slack_ns,0.032853
chengde_fdi,synth_cells,56113
chengde_fdi,timed_endpoints,46579
chengde_fdi,wire_length_um,324333
chengde_fdi_1100,bench_frame_interval_cycles,16
chengde_fdi_1100,bench_latency_cycles,36
chengde_fdi_1100,bench_latency_spread_cycles,0
chengde_fdi_1100,cell_area_um2,9911.85
chengde_fdi_1100,core_area_um2,19327.1
chengde_fdi_1100,die_area_um2,20579.6
chengde_fdi_1100,excepted_endpoints,332
chengde_fdi_1100,exceptions,11
chengde_fdi_1100,hold_slack_ns,0.005641
chengde_fdi_1100,max_delays_ns,0.909
chengde_fdi_1100,period_ns,0.909
chengde_fdi_1100,power_mw,73.5964
chengde_fdi_1100,setup_slack_ns,0.018842
chengde_fdi_1100,synth_cells,56113
chengde_fdi_1100,timed_endpoints,46579
chengde_fdi_1100,wire_length_um,353633
chengde_fdi_rehearsal,bench_frame_interval_cycles,16
chengde_fdi_rehearsal,bench_latency_cycles,36
chengde_fdi_rehearsal,bench_latency_spread_cycles,0
chengde_fdi_rehearsal,cell_area_um2,9374.11
chengde_fdi_rehearsal,core_area_um2,19327.1
chengde_fdi_rehearsal,die_area_um2,20579.6
chengde_fdi_rehearsal,excepted_endpoints,332
chengde_fdi_rehearsal,exceptions,11
chengde_fdi_rehearsal,hold_slack_ns,0.009307
chengde_fdi_rehearsal,max_delays_ns,1
chengde_fdi_rehearsal,period_ns,1
chengde_fdi_rehearsal,power_mw,66.8273
chengde_fdi_rehearsal,setup_slack_ns,0.032154
chengde_fdi_rehearsal,synth_cells,56113
chengde_fdi_rehearsal,timed_endpoints,46581
chengde_fdi_rehearsal,wire_length_um,324346
