source flow/common.tcl
# Detailed routing took 41 GB on 4 threads in run P4, so it keeps 4 threads on
# this 48 GB machine.
set_thread_count 4

# Detailed routing runs in a session of its own, on the guides stored with the
# globally routed block, so that the timing data of the repair is not held in
# memory beside the router's.
read_db $build_dir/5_1_groute.odb

# DETAILED ROUTE
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 4 -verbose 1

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules and the kit no diode cell, so
# this check only confirms that nothing needs repair.
set antenna_violations [check_antennas -report_file $report_dir/route_antennas.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations and no diode cell to repair them"
}

if {![design_is_routed]} {
  error "the design has unrouted nets"
}

# FILL
# Plain fillers only: decaps added after routing can break spacing to the wires.
# Each gap takes the filler of its neighbours' threshold flavour.
set fillers {}
foreach flavor {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose
global_connect

report_design_area
write_db $build_dir/5_route.odb
