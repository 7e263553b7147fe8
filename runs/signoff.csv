name,figure,value
hsr_part,bench_blocks_per_cycle,1.9027
hsr_part,bench_cycles,27028
hsr_part,bench_single_tile_blocks_per_cycle,1.9217
hsr_part,cell_area_um2,5275.38
hsr_part,core_area_um2,13822.2
hsr_part,die_area_um2,14340.2
hsr_part,excepted_endpoints,192
hsr_part,exceptions,8
hsr_part,hold_slack_ns,0.008325
hsr_part,max_delays_ns,1
hsr_part,period_ns,1
hsr_part,power_mw,103.043
hsr_part,setup_slack_ns,0.014361
hsr_part,synth_cells,28153
hsr_part,timed_endpoints,31718
hsr_part,wire_length_um,231600
hsr_top,bench_blocks_per_cycle,1.9027
hsr_top,bench_cycles,27028
hsr_top,bench_single_tile_blocks_per_cycle,1.9217
hsr_top,cell_area_um2,4884.49
hsr_top,core_area_um2,116549
hsr_top,die_area_um2,118029
hsr_top,excepted_endpoints,108
hsr_top,exceptions,8
hsr_top,hold_slack_ns,0.009685
hsr_top,max_delays_ns,1
hsr_top,period_ns,1
hsr_top,power_mw,635.674
hsr_top,setup_slack_ns,0.024202
hsr_top,synth_cells,21307
hsr_top,timed_endpoints,29898
hsr_top,wire_length_um,421997
