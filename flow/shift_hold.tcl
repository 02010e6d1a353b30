source flow/common.tcl
set_thread_count $threads
suppress_message STA 1212

# DESIGN AND CORNERS
read_db $build_dir/4_cts.odb
define_corners slow fast
foreach lib [corner_libs SS] {
  read_liberty -corner slow $lib
}
foreach lib [corner_libs FF] {
  read_liberty -corner fast $lib
}

# SHIFT MODE
# In shift all four trees hang from scan_clk, so a crossing between two trees becomes a
# path inside one clock, with the difference of their insertion delays as skew. The
# functional constraints do not see it, since they time each crossing between two
# asynchronous clocks. The FIFO pointers into their synchronizers' first stages missed
# hold by 327 ps at SS in run P5, and scan_out[15] by 167 ps.
set shift_sdc constraints/shift.sdc
set ::clock_tree_built 1
read_sdc $shift_sdc

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use_cells]
estimate_parasitics -placement

# SCAN CLOCK AND MODE NETS
# The functional constraints leave scan_clk without a clock and scan_mode under case
# analysis, so no earlier repair buffers them. Each runs from its port to the four
# clock muxes at the corners of the block, which left 0.43 ns of slew at the muxes
# at SS in run P5, against 0.32 ns.
repair_clock_nets
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 1 [get_ports scan_mode]
detailed_placement
estimate_parasitics -placement

report_worst_slack -min
report_checks -path_delay min -group_path_count 5 > $report_dir/shift_hold_before.txt

# HOLD REPAIR
unset_dont_use [get_lib_cells */HB*]
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -verbose

# Hold repair can leave a few endpoints (RSZ-0064). Each of them gets one delay cell
# in front of its pin.
set leftover 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -slack_max 0] {
  set pin [get_full_name [$path_end pin]]
  if {[get_property [get_pins $pin] direction] ne "input"} continue
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_pins $pin] \
    -buffer_name hold_shift$leftover -net_name hold_shift_net$leftover
  incr leftover
}
puts "leftover hold endpoints given a delay cell: $leftover"
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -group_path_count 5 > $report_dir/shift_hold.txt
report_design_area

write_db $build_dir/4_shift.odb
