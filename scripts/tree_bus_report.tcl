source flow/common.tcl
suppress_message STA 1212

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/eco/6_final.odb"}]
set parasitics_dir [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "build/signoff/ssbm/parasitics"}]
set case_file [expr {[info exists ::env(CASE)] ? "$::env(CASE)/edit.tcl" : ""}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS TT FF}}]
set trees {clk_core clk_fb clk_dl clk_ring}
set latency_max 350.0
set skew_max 80.0
set bus_groups {dl_in dl_hop dl_out}

# The functional mode's constraints as sign-off reads them, from its configuration.
set sdc_files [exec python3 -c {
import sys, tomllib
config = tomllib.load(open("signoff/ssbm.toml", "rb"))
print(" ".join(next(mode["sdc"] for mode in config["mode"] if mode["name"] == "func")))
}]

# EVERY CORNER IN ITS OWN SESSION
# The corner sessions print rows that are parsed here. Any other line, apart from
# the tool's own info and warning messages, fails the report, so a row that has
# changed its form is never read as a figure.
if {![info exists ::env(CORNER)]} {
  set row_patterns {
    tree {^tree (\S+) (\S+) sinks (\d+) mean (\S+) max (\S+) skew (\S+) (ok|MISS)$}
    rank {^rank (\S+) (\S+) registers (\d+) mean (\S+) early (\S+) late (\S+)$}
    hop {^hop (\S+) (\S+) endpoints (\d+) (\d+) setup (\S+) hold (\S+) (ok|MISS)$}
  }
  set failed 0
  set tables {}
  foreach corner $corners {
    set ::env(CORNER) $corner
    set start [clock milliseconds]
    set status [catch {exec openroad -no_splash -no_init -exit -threads $threads [info script] 2>@1} output]
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    if {$status} {
      regsub {\n?child process exited abnormally$} $output "" output
    }
    set rows [dict create tree {} rank {} hop {}]
    foreach line [split $output \n] {
      if {$line eq "" || [regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line]} continue
      if {[regexp {^case: } $line]} {
        puts $line
        continue
      }
      if {[regexp {^FAIL } $line]} {
        puts $line
        set failed 1
        continue
      }
      set parsed 0
      dict for {kind pattern} $row_patterns {
        set fields [regexp -inline $pattern $line]
        if {[llength $fields]} {
          dict lappend rows $kind [lrange $fields 1 end]
          set parsed 1
          break
        }
      }
      if {!$parsed} {
        puts "FAIL $corner: unparsed line: $line"
        set failed 1
      }
    }
    if {$status} {
      puts "FAIL $corner: the corner session ended with an error"
      set failed 1
    }
    if {[llength [dict get $rows tree]] != [llength $trees] || [llength [dict get $rows hop]] != [llength $bus_groups] \
        || [llength [dict get $rows rank]] != 2} {
      puts "FAIL $corner: expected [llength $trees] trees, 2 ranks and [llength $bus_groups] hops, read\
        [llength [dict get $rows tree]], [llength [dict get $rows rank]] and [llength [dict get $rows hop]]"
      set failed 1
    }
    dict set tables $corner [list $rows $seconds]
  }
  unset ::env(CORNER)

  # TABLES
  set hop_names {dl_in "dl_in_data to rank 1" dl_hop "rank 1 to rank 2" dl_out "rank 2 to dl_out_data"}
  foreach corner $corners {
    lassign [dict get $tables $corner] rows seconds
    puts ""
    puts [format "%s corner, [file tail $db_file] with [file tail $parasitics_dir]/$corner.spef and %s, %.0f s" \
      $corner $sdc_files $seconds]
    puts [format "  %-10s %6s %10s %10s %10s  %s" tree sinks "mean (ps)" "max (ps)" "skew (ps)" "limit 350 / 80 ps"]
    foreach row [dict get $rows tree] {
      lassign $row tree - sinks mean maximum skew verdict
      puts [format "  %-10s %6d %10.1f %10.1f %10.1f  %s" $tree $sinks $mean $maximum $skew $verdict]
      if {$verdict ne "ok"} { set failed 1 }
    }
    puts [format "  %-24s %9s %10s %10s %10s" "clk_dl at the ranks" registers "mean (ps)" "early (ps)" "late (ps)"]
    foreach row [dict get $rows rank] {
      lassign $row rank - count mean early late
      puts [format "  %-24s %9d %10.1f %10.1f %10.1f" "rank $rank" $count $mean $early $late]
    }
    puts [format "  %-24s %9s %10s %10s" "antenna bus" endpoints "setup (ps)" "hold (ps)"]
    set slack [dict create]
    foreach row [dict get $rows hop] {
      lassign $row group - setup_count hold_count setup hold verdict
      puts [format "  %-24s %9s %10.1f %10.1f  %s" [dict get $hop_names $group] $setup_count/$hold_count $setup $hold $verdict]
      if {$verdict ne "ok"} { set failed 1 }
      dict set slack $group [list $setup $hold]
    }

    # The clk_dl skew that each port hop absorbs, counted as the neighbour's
    # arrival at its registers less this block's mean at the rank. A later
    # neighbour costs setup on the way in and hold on the way out.
    if {[dict exists $slack dl_in] && [dict exists $slack dl_out]} {
      lassign [dict get $slack dl_in] setup hold
      puts [format "  %-24s %+9.1f to %+.1f ps" "skew allowed, beamformer" [expr {-$hold}] $setup]
      lassign [dict get $slack dl_out] setup hold
      puts [format "  %-24s %+9.1f to %+.1f ps" "skew allowed, DPD" [expr {-$setup}] $hold]
    }
  }
  puts ""
  puts [expr {$failed ? "tree_bus_report: FAIL" : "tree_bus_report: PASS"}]
  exit $failed
}

# ONE CORNER
set corner $::env(CORNER)
set spef_file $parasitics_dir/$corner.spef
foreach file [concat $db_file $spef_file $sdc_files $case_file] {
  if {![file exists $file]} {
    puts "FAIL $corner: cannot measure, $file is missing"
    exit 1
  }
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $db_file
set block [ord::get_db_block]

# Instance names hold dots and brackets, so the SPEF is read with its own divider.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef_file] 1]
sta::set_path_divider $divider
read_spef $spef_file
sta::set_path_divider /

set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
if {$case_file ne ""} {
  source $case_file
}

# CLOCK TREES
# Insertion delay is taken midway between early and late arrival at each
# register clock pin, as the port budgets count it. SRAM clock pins are no
# register sinks and are left out.
proc latencies {pins} {
  set found {}
  foreach pin $pins {
    if {[[[[lindex [sta::sta_to_db_pin $pin] 0] getInst] getMaster] isBlock]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} continue
    lappend found [expr {($late + $early) / 2.0}]
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

foreach tree $trees {
  set clock [get_clocks -quiet $tree]
  if {$clock eq ""} {
    puts "FAIL $corner $tree: no such clock in $sdc_files"
    continue
  }
  set values [latencies [all_registers -clock $clock -clock_pins -edge_triggered]]
  if {![llength $values]} {
    puts "FAIL $corner $tree: no register clock pin has a propagated arrival"
    continue
  }
  set maximum [tcl::mathfunc::max {*}$values]
  set skew [expr {$maximum - [tcl::mathfunc::min {*}$values]}]
  set verdict [expr {$maximum <= $latency_max && $skew <= $skew_max ? "ok" : "MISS"}]
  puts [format "tree %s %s sinks %d mean %.1f max %.1f skew %.1f %s" \
    $tree $corner [llength $values] [mean $values] $maximum $skew $verdict]
}

# ANTENNA BUS
# Rank 1 is found as the registers that dl_in_data reaches and rank 2 as those
# that drive dl_out_data, so the groups follow the netlist, not register names.
proc path_ends {group delay} {
  return [find_timing_paths -path_group $group -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
}

proc instance_of {pin} {
  return [get_full_name [$pin instance]]
}

group_path -name dl_in -from [get_ports dl_in_data*]
group_path -name dl_out -to [get_ports dl_out_data*]
set rank1 [lsort -unique [lmap end [path_ends dl_in max] {instance_of [get_property $end endpoint]}]]
set rank2 [lsort -unique [lmap end [path_ends dl_out max] {instance_of [get_property $end startpoint]}]]
if {![llength $rank1] || ![llength $rank2]} {
  puts "FAIL $corner: no path from dl_in_data or to dl_out_data, rank 1 has [llength $rank1] and rank 2 [llength $rank2] registers"
  exit 1
}
# Only the D pins of rank 2, since the scan chains also link the two ranks.
group_path -name dl_hop -from [get_cells $rank1] -to [get_pins [lmap cell $rank2 {string cat $cell /D}]]

foreach rank {1 2} cells [list $rank1 $rank2] {
  set values [latencies [get_pins [lmap cell $cells {string cat $cell /CLK}]]]
  if {![llength $values]} {
    puts "FAIL $corner: rank $rank has no clocked register"
    continue
  }
  puts [format "rank %d %s registers %d mean %.1f early %.1f late %.1f" $rank $corner [llength $values] \
    [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set width [llength [get_ports dl_in_data*]]
foreach group $bus_groups {
  set slacks {}
  set counts {}
  foreach delay {max min} {
    set ends [path_ends $group $delay]
    lappend counts [llength [lsort -unique [lmap end $ends {get_full_name [get_property $end endpoint]}]]]
    lappend slacks [expr {[llength $ends] ? [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]] * 1e12 : "none"}]
  }
  if {[lindex $counts 0] != $width || [lindex $counts 1] != $width} {
    puts "FAIL $corner $group: [join $counts { and }] timed endpoints for setup and hold, against $width bus bits"
    continue
  }
  lassign $slacks setup hold
  set verdict [expr {$setup >= 0 && $hold >= 0 ? "ok" : "MISS"}]
  puts [format "hop %s %s endpoints %d %d setup %.1f hold %.1f %s" $group $corner {*}$counts $setup $hold $verdict]
}
exit 0
