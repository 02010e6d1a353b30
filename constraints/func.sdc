# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_fb -period 8138 [get_ports clk_fb]
create_clock -name clk_dl -period 2034.5 [get_ports clk_dl]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 244.2 [get_clocks clk_fb]
set_clock_uncertainty -setup 61.1 [get_clocks clk_dl]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the test pins low: every tree runs on its own clock and no flop shifts.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128 */fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128 */fakeram7_256x256 */fakeram_256x64}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# observation bus, clk_fb
set outside [at_mean_arrival clk_fb]
set_input_delay {*}$outside -max 3300 [get_ports {fb_data* fb_valid fb_frame fb_ant_sel*}]
set_input_delay {*}$outside -min 3300 [get_ports {fb_data* fb_valid fb_frame fb_ant_sel*}]

# antenna bus, clk_dl
set outside [at_mean_arrival clk_dl]
set_input_delay {*}$outside -max 900 [get_ports dl_in_data*]
set_input_delay {*}$outside -min 900 [get_ports dl_in_data*]
set_output_delay {*}$outside -max 900 [get_ports dl_out_data*]
set_output_delay {*}$outside -min 900 [get_ports dl_out_data*]

# weight updates, clk_core
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 450 [get_ports wu_ready]
set_input_delay {*}$outside -min 450 [get_ports wu_ready]
set_output_delay {*}$outside -max 450 [get_ports {wu_data* wu_valid}]
set_output_delay {*}$outside -min 450 [get_ports {wu_data* wu_valid}]

# The clamp on wu_data and wu_valid opens on the release edge of u_core_rst_sync, and the port
# registers are cleared on that edge or earlier, so the release never changes what the beamformer
# takes. What counts is the assertion, which reaches the pins from the clear of the same flop and has
# no clock. The bound leaves 550 ps after the output budget. The timer does not pass the clear arc,
# so the path is timed from the flop.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_core_rst_sync.release2_q*] -to [get_ports {wu_data* wu_valid}]
set_false_path -hold -from [get_cells u_core_rst_sync.release2_q*] -to [get_ports {wu_data* wu_valid}]

# register ring, clk_ring
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 5000 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$outside -min 5000 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$outside -max 5000 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$outside -min 5000 [get_ports {ring_out_data* ring_out_valid}]

# The ring clamp is bounded from u_ring_rst_sync in the same way. The bound adds the 5 ns output
# budget to 1 ns for the clamp itself.
set_max_delay 6000 -ignore_clock_latency -from [get_cells u_ring_rst_sync.release2_q*] -to [get_ports {ring_out_data* ring_out_valid}]
set_false_path -hold -from [get_cells u_ring_rst_sync.release2_q*] -to [get_ports {ring_out_data* ring_out_valid}]

# RESETS
# The three resets are asynchronous and reach only the clear pins of their rst_sync flops, whose release
# is retimed by the second flop. The path is bounded to one clk_core period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fb_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fb_n rst_ring_n}]

# SCAN PORTS
# scan_in reaches only SI pins, which scan_en holds unselected here, and scan_out only follows the last
# flop of each chain. Both are asynchronous to every functional clock and are bounded like the resets.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Where a chain passes between trees, its lockup latch drives the SI pin of a flop on another clock.
# scan_en leaves that pin unselected here, so the path is a crossing that carries nothing, bounded
# like the others.
set_max_delay 1000 -ignore_clock_latency -from [get_cells scan_chain*_lockup*]
set_false_path -hold -from [get_cells scan_chain*_lockup*]

# CROSSINGS
# Gray pointers and reset handshake registers enter the first stage of a sync_2ff, which has no reset,
# so every path into it comes from another clock. Each crossing involves clk_core, so the bound is one
# clk_core period. A hold miss there is only a capture one edge later, which the handshakes allow for.
set_max_delay 1000 -ignore_clock_latency -to [get_pins *stage1_q*/D]
set_false_path -hold -to [get_pins *stage1_q*/D]

# A crossing FIFO word is read under the synchronized write pointer, at least two read edges after the
# write. Its paths from the storage registers to the read clock are bounded to one clk_core period and
# have no hold check. The storage registers' own hold loop on the write clock stays timed.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_descriptor_fifo.mem_q* u_request_fifo.mem_q*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_descriptor_fifo.mem_q* u_request_fifo.mem_q*}] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_settings_fifo.mem_q*] -to [get_clocks clk_fb]
set_false_path -hold -from [get_cells u_settings_fifo.mem_q*] -to [get_clocks clk_fb]
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_response_fifo.mem_q*] -to [get_clocks clk_ring]
set_false_path -hold -from [get_cells u_response_fifo.mem_q*] -to [get_clocks clk_ring]
