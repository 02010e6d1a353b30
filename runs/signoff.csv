name,figure,value
ssbm,bench_post_cycles,5046
ssbm,cell_area_um2,17939.2
ssbm,core_area_um2,61022.5
ssbm,die_area_um2,66776.8
ssbm,excepted_endpoints,4042
ssbm,exceptions,24
ssbm,hold_slack_ns,-0.015168
ssbm,max_delays_ns,11
ssbm,period_ns,1
ssbm,power_mw,119.07
ssbm,setup_slack_ns,-0.024849
ssbm,synth_cells,110046
ssbm,timed_endpoints,88052
ssbm,wire_length_um,844539
