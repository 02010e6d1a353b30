name,figure,value
ssbm,bench_post_cycles,5036
ssbm,cell_area_um2,18054.4
ssbm,core_area_um2,61156.5
ssbm,die_area_um2,66917
ssbm,excepted_endpoints,4042
ssbm,exceptions,24
ssbm,hold_slack_ns,0.004754
ssbm,max_delays_ns,11
ssbm,period_ns,1
ssbm,power_mw,118.477
ssbm,setup_slack_ns,0.029596
ssbm,synth_cells,112831
ssbm,timed_endpoints,91660
ssbm,wire_length_um,830040
