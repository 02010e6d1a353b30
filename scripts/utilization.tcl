source flow/common.tcl

set start_db [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$build_dir/2_floorplan.odb"}]
set final_db [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/6_final.odb"}]
set case_file [expr {[info exists ::env(CASE)] ? "$::env(CASE)/edit.tcl" : ""}]
set start_tolerance 0.01
set final_max 0.65

proc utilization {db_file case_file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $db_file
  set block [[$db getChip] getBlock]
  if {$case_file ne ""} {
    source $case_file
  }
  set microns [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $microns / $microns}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  }
  odb::dbDatabase_destroy $db
  if {$core_area == 0.0} { return -1 }
  return [expr {$used / $core_area}]
}

# A starting miss listed in signoff/pending under floorplan_utilization is open, as in the floorplan
# check, and a listed row with no miss under it fails.
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
if {![file readable $pending_file]} {
  puts "utilization: FAIL, cannot read $pending_file"
  exit 1
}
set channel [open $pending_file]
set start_listed [regexp -line {^floorplan_utilization\s} [read $channel]]
close $channel

# Cells and SRAMs over the core, without taps and fill.
set failed 0
set open_misses 0
if {$case_file ne "" && ![file exists $case_file]} {
  puts "utilization: FAIL, $case_file is missing"
  exit 1
}
foreach {stage db_file} [list starting $start_db final $final_db] {
  if {![file exists $db_file]} {
    puts "utilization: FAIL, cannot measure the $stage utilization: $db_file is missing"
    set failed 1
    continue
  }
  set value [utilization $db_file $case_file]
  if {$value < 0} {
    puts "utilization: FAIL, $db_file has no core area"
    set failed 1
    continue
  }
  if {$stage eq "starting"} {
    set ok [expr {abs($value - $target_utilization) <= $start_tolerance}]
    set limit [format "%.0f%% +/- %.0f" [expr {100 * $target_utilization}] [expr {100 * $start_tolerance}]]
  } else {
    set ok [expr {$value <= $final_max}]
    set limit [format "at most %.0f%%" [expr {100 * $final_max}]]
  }
  set verdict [expr {$ok ? "ok" : "MISS"}]
  if {$stage eq "starting" && $start_listed} {
    if {$ok} {
      puts "utilization: floorplan_utilization is listed in $pending_file, but the start meets its target"
      set failed 1
    } else {
      set verdict "OPEN, listed in $pending_file"
      incr open_misses
      set ok 1
    }
  }
  puts [format "utilization %-8s %.1f%% (%s) %s" $stage [expr {100 * $value}] $limit $verdict]
  if {!$ok} { set failed 1 }
}
if {$failed} {
  puts "utilization: FAIL"
} elseif {$open_misses} {
  puts "utilization: OPEN"
} else {
  puts "utilization: PASS"
}
exit $failed
