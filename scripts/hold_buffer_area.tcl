source flow/common.tcl

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/6_final.odb"}]
set case_file [expr {[info exists ::env(CASE)] ? "$::env(CASE)/edit.tcl" : ""}]
set budget 0.10

foreach file [concat $db_file $case_file] {
  if {![file exists $file]} {
    puts "hold_buffer_area: FAIL, cannot measure: $file is missing"
    exit 1
  }
}
read_db $db_file
set block [ord::get_db_block]
if {$case_file ne ""} {
  source $case_file
}

# Timing repair names every hold buffer it inserts holdN. The shift-mode stage
# names its leftovers hold_shiftN and its scan_clk buffers, which balance the
# trees for shift hold, scan_clk_delayN. The ECO stage names its own hold_ecoN
# and its shift-hold delay cells shift_ecoN.
set groups {hold hold_shift scan_clk_delay hold_eco shift_eco}
set group_count [dict create]
set group_area [dict create]
foreach group $groups {
  dict set group_count $group 0
  dict set group_area $group 0.0
}
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^([a-z_]+?)[0-9]+$} [$inst getName]  -> group] && $group in $groups} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr group_count $group
    dict set group_area $group [expr {[dict get $group_area $group] + $area}]
  }
}
if {$cell_area == 0.0} {
  puts "hold_buffer_area: FAIL, cannot measure: no standard cells in $db_file"
  exit 1
}

set share [expr {$hold_area / $cell_area}]
set verdict [expr {$share > $budget ? "FAIL" : "PASS"}]
set summary [format "hold_buffer_area: %d buffers, %.1f um2 of %.1f um2 standard-cell area, %.2f%% (budget %.0f%%)" \
  $hold_count $hold_area $cell_area [expr {100 * $share}] [expr {100 * $budget}]]

# REPORT
if {[info exists ::env(REPORT)]} {
  set channel [open $::env(REPORT) w]
  puts $channel "Hold buffers in the routed database"
  puts $channel "Database [file tail $db_file], standard cells without taps, fill and macros"
  puts $channel ""
  puts $channel [format "%-18s %8s %12s" "instance names" cells "area (um2)"]
  foreach group $groups {
    puts $channel [format "%-18s %8d %12.1f" ${group}N [dict get $group_count $group] [dict get $group_area $group]]
  }
  puts $channel [format "%-18s %8d %12.1f" total $hold_count $hold_area]
  puts $channel ""
  puts $channel [format "Standard-cell area %.1f um2. Hold buffers take %.2f%%, against the %.0f%% booked in the floorplan." \
    $cell_area [expr {100 * $share}] [expr {100 * $budget}]]
  puts $channel ""
  puts $channel "$summary"
  puts $channel "hold_buffer_area: $verdict"
  close $channel
}

puts $summary
puts "hold_buffer_area: $verdict"
exit [expr {$verdict eq "FAIL"}]
