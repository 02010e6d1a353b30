# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode selects scan_clk at the root of all four trees, opens every clock gate and shifts every
# chain. scan_mode also holds each synchronized reset released, which keeps the reset clamps on the wu
# and ring outputs open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128 */fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128 */fakeram7_256x256 */fakeram_256x64}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# SCAN PORTS
# The tester changes scan_in between 1 and 3 ns after the edge and samples scan_out 3 ns before the
# next one, which leaves these hops free of hold repair.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 1000 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS AND RESETS
# The neighbours hold the functional pins and the resets steady while the chains shift, so they are
# asynchronous to scan_clk here. They are bounded to one scan_clk period and have no hold check.
set static_inputs [get_ports {fb_data* fb_valid fb_frame fb_ant_sel* dl_in_data* wu_ready ring_in_data* ring_in_valid rst_core_n rst_fb_n rst_ring_n}]
set static_outputs [get_ports {dl_out_data* wu_data* wu_valid ring_out_data* ring_out_valid}]
set_max_delay 10000 -ignore_clock_latency -from $static_inputs
set_false_path -hold -from $static_inputs
set_max_delay 10000 -ignore_clock_latency -to $static_outputs
set_false_path -hold -to $static_outputs
