source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
source flow/common.tcl
set_thread_count $threads

proc fail {text} {
  puts "scan_passages: FAIL, $text"
  exit 1
}

# INPUTS
# The latest database of the flow unless DB names one. SPEF is read where the
# routed database has one, and placement parasitics are estimated otherwise.
if {[info exists ::env(DB)]} {
  set db_file $::env(DB)
} else {
  set db_file ""
  foreach stage {6_final 5_route 4_cts 3_place} {
    if {[file exists $build_dir/$stage.odb]} {
      set db_file $build_dir/$stage.odb
      break
    }
  }
  if {$db_file eq ""} {
    fail "no database in $build_dir"
  }
}
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $db_file].spef"}]
set sdc_file constraints/shift.sdc
set required [list $db_file $sdc_file]
if {[info exists ::env(SPEF)]} {
  lappend required $spef_file
}
foreach file $required {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
set case_file ""
if {[info exists ::env(CASE)]} {
  set case_file $::env(CASE)/edit.tcl
  if {![file exists $case_file]} {
    fail "$case_file is missing"
  }
}

# FF is the corner the plan names for shift hold, and SS and TT are reported
# beside it, since the trees' insertion delays and their differences grow at SS.
# The kit's FF RVT library has XOR, XNOR and HA arcs that its SS and TT ones
# lack (STA-1111). A chain hop passes only buffers and inverters, so no passage
# uses them.
set corners {FF SS TT}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $db_file
set block [ord::get_db_block]

# CELL CLASSES
proc master_of {inst} {
  return [[$inst getMaster] getName]
}

set passing_cells [dict create]
proc passes_signal {inst} {
  global passing_cells
  set master [master_of $inst]
  if {![dict exists $passing_cells $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set passes [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    dict set passing_cells $master $passes
  }
  return [dict get $passing_cells $master]
}

proc scan_input {inst} {
  set master [master_of $inst]
  if {[string match SDFH* $master]} {
    return SI
  }
  if {[string match DLL* $master]} {
    return D
  }
  return ""
}

proc scan_output {inst} {
  return [expr {[string match SDFH* [master_of $inst]] ? "QN" : "Q"}]
}

# TREES
# A cell's tree is the first instance above its clock pin that is neither a
# buffer, an inverter nor a clock gate, so gated branches join their root.
set tree_of_net [dict create]
proc tree_of {inst} {
  global tree_of_net
  set start [[$inst findITerm CLK] getNet]
  if {$start eq "NULL"} {
    return ""
  }
  if {[dict exists $tree_of_net [$start getName]]} {
    return [dict get $tree_of_net [$start getName]]
  }
  set net $start
  set root ""
  while {$root eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root "port [$net getName]"
      break
    }
    set gate [$driver getInst]
    if {[string match ICG* [master_of $gate]]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[passes_signal $gate]} {
      set net [[$gate findITerm A] getNet]
    } else {
      regsub {[./][^./]*$} [$gate getName] "" root
    }
    if {$net eq "NULL"} {
      set root "undriven"
    }
  }
  dict set tree_of_net [$start getName] $root
  return $root
}

# Scan inputs reached from a net through buffers and inverters, and any
# scan_out port on the way.
proc next_in_chain {net} {
  set found {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq [scan_input $inst]} {
        lappend found $inst
      } elseif {[passes_signal $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return [list $found $ports]
}

# TIMING
# OpenSTA passes no edge through a clock gate whose SE is held at 1, so
# scan_en is freed again to keep the gated branches timed. A case edits the
# design here, before the chains are walked.
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
if {[file exists $spef_file]} {
  # ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
  set parasitics "SPEF [file tail $spef_file]"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
if {$case_file ne ""} {
  puts "scan_passages: case $case_file"
  source $case_file
}

# CHAINS
set chain_count 16
set passages {}
set problems {}
set cells_walked 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set previous ""
  set position 0
  set visited [dict create]
  while {1} {
    lassign [next_in_chain $net] found ports
    if {[llength $found] > 1} {
      lappend problems "chain $chain forks after position $position into [llength $found] scan inputs"
      break
    }
    if {![llength $found]} {
      if {"scan_out\[$chain\]" ni $ports} {
        lappend problems "chain $chain ends after position $position without reaching scan_out\[$chain\]"
      }
      break
    }
    set inst [lindex $found 0]
    if {[dict exists $visited [$inst getName]]} {
      lappend problems "chain $chain loops back to [$inst getName]"
      break
    }
    dict set visited [$inst getName] 1
    incr position
    incr cells_walked
    set tree [tree_of $inst]
    if {$tree eq "" || [string match port* $tree] || $tree eq "undriven"} {
      lappend problems "[$inst getName] has no clock tree ($tree)"
    } elseif {$previous ne "" && $tree ne [tree_of $previous]} {
      lappend passages [list $chain $position $previous $inst]
    }
    set previous $inst
    set net [[$inst findITerm [scan_output $inst]] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $chain stops at [$inst getName], whose output is unconnected"
      break
    }
  }
}
puts "scan_passages: $db_file, $chain_count chains, $cells_walked scan cells, [llength $passages] passages between trees"

# CLOCKS
# Before the clock tree exists every tree is ideal and the slack shows the data
# path alone.
set clock_tree_built 0
foreach tree_net [dict keys $tree_of_net] {
  set driver [[$block findNet $tree_net] getFirstOutput]
  if {$driver ne "NULL" && [passes_signal [$driver getInst]]} {
    set clock_tree_built 1
    break
  }
}
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set clocks [expr {$clock_tree_built ? "propagated" : "ideal, no clock tree in the database"}]

# REPORT
set roots {u_core_clock_mux clk_core u_fb_clock_mux clk_fb u_dl_clock_mux clk_dl u_ring_clock_mux clk_ring}
proc tree_label {tree} {
  global roots
  return [expr {[dict exists $roots $tree] ? [dict get $roots $tree] : $tree}]
}

set out_dir [expr {[info exists ::env(SIMCHECKS_DIR)] ? $::env(SIMCHECKS_DIR) : "build/simchecks"}]
file mkdir $out_dir
set report_file $out_dir/scan_passages.txt
if {$case_file ne ""} {
  set report_file $out_dir/scan_passages-[file tail [file dirname $case_file]].txt
}
if {[info exists ::env(REPORT)]} {
  set report_file $::env(REPORT)
  file mkdir [file dirname $report_file]
}
set channel [open $report_file w]
puts $channel "Scan chain passages between clock trees, shift mode"
puts $channel "Database [file tail $db_file], parasitics $parasitics, clocks $clocks"
puts $channel "Positions count scan cells from scan_in, lockup latches included. Hold slack in ps"
puts $channel "at each corner, FF first; a passage fails when any corner is negative or untimed."
puts $channel ""
set columns "%-5s %8s  %-9s %-9s %-22s %9s %9s %9s  %s"
puts $channel [format $columns chain position launch capture "lockup latch" "FF hold" "SS hold" "TT hold" "capturing cell"]
set worst [dict create]
set failures 0
foreach passage $passages {
  lassign $passage chain position from to
  set endpoint [get_pins "[$to getName]/[scan_input $to]"]
  set slacks {}
  set failed 0
  foreach corner $corners {
    set path_end [lindex [find_timing_paths -path_delay min -corner $corner -to $endpoint] 0]
    if {$path_end eq ""} {
      lappend slacks untimed
      set failed 1
      continue
    }
    set slack [expr {[$path_end slack] * 1e12}]
    lappend slacks [format %.1f $slack]
    if {$slack < 0} {
      set failed 1
    }
    if {![dict exists $worst $corner] || $slack < [dict get $worst $corner]} {
      dict set worst $corner $slack
    }
  }
  incr failures $failed
  set lockup [expr {[string match DLL* [master_of $from]] ? [$from getName] : "none"}]
  puts $channel [format $columns $chain $position [tree_label [tree_of $from]] [tree_label [tree_of $to]] \
    $lockup {*}$slacks [$to getName]]
}
if {![llength $passages]} {
  puts $channel "(no passage)"
}
foreach problem $problems {
  puts $channel "problem: $problem"
}

# VERDICT
set worst_text {}
foreach corner $corners {
  lappend worst_text [expr {[dict exists $worst $corner] ? [format "%.1f ps at %s" [dict get $worst $corner] $corner] : "none at $corner"}]
}
set worst_text [join $worst_text ", "]
if {[llength $problems]} {
  set verdict "FAIL, [llength $problems] chain problems"
} elseif {$failures} {
  set verdict "FAIL, $failures of [llength $passages] passages negative or untimed, worst $worst_text"
} else {
  set verdict "PASS, [llength $passages] passages, worst hold slack $worst_text"
}
puts $channel ""
puts $channel "scan_passages: $verdict"
close $channel
set channel [open $report_file]
puts -nonewline [read $channel]
close $channel
if {[string match FAIL* $verdict]} {
  puts "scan_passages: report in $report_file"
  exit 1
}
