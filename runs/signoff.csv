name,figure,value
ssbm,bench_post_cycles,5030
ssbm,cell_area_um2,17809.8
ssbm,core_area_um2,61156.5
ssbm,die_area_um2,66917
ssbm,excepted_endpoints,4042
ssbm,exceptions,24
ssbm,hold_slack_ns,0.002126
ssbm,max_delays_ns,11
ssbm,period_ns,1
ssbm,power_mw,118.986
ssbm,setup_slack_ns,-0.000409
ssbm,synth_cells,110801
ssbm,timed_endpoints,88028
ssbm,wire_length_um,846275
