set target_utilization 0.60
set die_size {100.0 140.0}
set signal_layers {M2 M8}
set clock_layers {M4 M9}
set rail_layers {M1 M2}
set strap_layers {M6 M7}
set chain_count 8
set macro_halo 0.5
set min_cell_channel 6.0
set pin_channel 6.0
set sync_first_pattern *.stage1_q*
