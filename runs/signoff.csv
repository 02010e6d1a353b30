name,figure,value
ssbm,bench_post_cycles,5075
ssbm,cell_area_um2,17562.1
ssbm,core_area_um2,61156.5
ssbm,die_area_um2,66917
ssbm,excepted_endpoints,4190
ssbm,exceptions,28
ssbm,hold_slack_ns,0.004642
ssbm,max_delays_ns,17
ssbm,period_ns,1
ssbm,power_mw,117.034
ssbm,setup_slack_ns,0.034193
ssbm,synth_cells,119122
ssbm,timed_endpoints,94225
ssbm,wire_length_um,845485
