source flow/common.tcl

set views_dir $::env(VIEWS_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set result_file $::env(RESULT)
set sdc_file $views_dir/${design_name}_${mode}_$corner.sdc
set netlist_file $views_dir/$design_name.v
set spef_file $views_dir/$design_name.spef

proc fail {text} {
  puts "handoff_sdc_check: FAIL, $text"
  exit 1
}

foreach file [list $sdc_file $netlist_file $spef_file] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# PLAIN SESSION
# Kit libraries and macro views of the corner, the hand-off netlist and SPEF,
# and the hand-off SDC alone: no flow script and no sign-off helper.
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $design_name
if {[catch {read_sdc $sdc_file} message]} {
  fail "$sdc_file does not read: $message"
}
read_spef $spef_file

# CLOCKS
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin arrival_max_rise] eq "-INF" && [get_property $pin arrival_max_fall] eq "-INF"} {
    incr unclocked
  }
}
if {$unclocked} {
  fail "no clock reaches $unclocked register clock pins in $mode at $corner"
}

# WORST PATHS
# Every endpoint, then the output ports alone, whose budgets are the ones
# resolved to numbers.
set channel [open $result_file w]
puts $channel "mode $mode"
puts $channel "corner $corner"
foreach {check side endpoints} [list setup max {} hold min {} output_setup max [all_outputs] output_hold min [all_outputs]] {
  set options [list -path_delay $side -sort_by_slack]
  if {[llength $endpoints]} {
    lappend options -to $endpoints
  }
  set path_end [lindex [find_timing_paths {*}$options] 0]
  if {$path_end eq ""} {
    close $channel
    fail "no $check path in $mode at $corner"
  }
  set slack [expr {[$path_end slack] * 1e12}]
  set from [get_full_name [get_property $path_end startpoint]]
  set to [get_full_name [get_property $path_end endpoint]]
  puts $channel [format "%s_ps %.2f" $check $slack]
  puts $channel "${check}_path $from -> $to"
  puts [format "handoff_sdc_check: %s %s %s %.2f ps, %s -> %s" $mode $corner $check $slack $from $to]
}
close $channel
