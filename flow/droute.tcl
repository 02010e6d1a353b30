source flow/common.tcl
set_thread_count 12

# Detailed routing runs in a session of its own, on the guides stored with the
# globally routed block, so that the timing data of the repair is not held in
# memory beside the router's.
read_db $build_dir/5_1_groute.odb

# GCELL GRID
# The router keeps every worker of a batch (up to 1,024 of them, each 7 GCells square) with its
# grid graph until the batch is written back. On the 0.57 um grid of global routing that held
# 26 MB a worker and peaked at 38 to 47 GB. Workers on a 1.14 um grid number 266 a batch: the
# first pass then peaked at 20 GB, took 24 minutes instead of 36 and left 3,371 markers instead
# of 27,347. Every guide edge of the finer grid lies inside a coarser GCell, so no guide is lost.
set grid [[ord::get_db_block] getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set step [expr {2 * ([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0])}]
$grid resetGrid
$grid addGridPatternX 0 [expr {($columns + 1) / 2}] $step
$grid addGridPatternY 0 [expr {($rows + 1) / 2}] $step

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
