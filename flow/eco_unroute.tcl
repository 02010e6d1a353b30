# Takes the wires off every net of one cell in the ECO's globally routed block, and routes
# those nets globally again, so that the detailed router connects them from scratch.
# The detailed router can stop on a pin of an unchanged cell whose net keeps its old wire
# (DRT-1231, no access point), and a net routed afresh gets an access point of its own.
source flow/common.tcl
set_thread_count $threads
read_db $build_dir/5_1_groute.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The router writes the cell's name as the database holds it, brackets escaped.
set pin_name $::env(PIN)
set cut [string last / $pin_name]
set inst [$block findInst [string range $pin_name 0 $cut-1]]
if {$inst eq "NULL"} {
  error "eco_unroute: no cell [string range $pin_name 0 $cut-1]"
}
global_route -start_incremental
set count 0
foreach iterm [$inst getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr count
  }
}
global_route -end_incremental
puts "eco_unroute: [$inst getName], $count nets taken off for $pin_name"
write_db $build_dir/5_1_groute.odb
