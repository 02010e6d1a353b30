name,figure,value
ssbm,bench_post_cycles,5075
ssbm,cell_area_um2,19118.5
ssbm,core_area_um2,61156.5
ssbm,die_area_um2,66917
ssbm,excepted_endpoints,4190
ssbm,exceptions,28
ssbm,hold_slack_ns,0.004805
ssbm,max_delays_ns,17
ssbm,period_ns,1
ssbm,power_mw,118.946
ssbm,setup_slack_ns,0.038949
ssbm,synth_cells,121635
ssbm,timed_endpoints,94225
ssbm,wire_length_um,871592
