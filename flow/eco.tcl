source flow/common.tcl
set_thread_count $threads
suppress_message STA 1212

set eco_dir $build_dir/eco
file mkdir $eco_dir

# ROUTED DESIGN AND ITS PARASITICS
read_db $build_dir/6_final.odb
define_corners slow fast
foreach lib [corner_libs SS] {
  read_liberty -corner slow $lib
}
foreach lib [corner_libs FF] {
  read_liberty -corner fast $lib
}
# Sign-off's own extraction of this database, which adds the via resistance, is read
# where make has written it, since the ECO aims at sign-off's figures.
set parasitics_dir [expr {[info exists ::env(PARASITICS_DIR)] ? $::env(PARASITICS_DIR) : "$build_dir/eco_parasitics/parasitics"}]
foreach {corner kit_corner} {slow SS fast FF} {
  set spef $parasitics_dir/$kit_corner.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/6_final.odb]} {
    set spef $build_dir/6_final.spef
  }
  puts "$corner parasitics from $spef"
  read_spef -corner $corner $spef
}

set eco_sdc constraints/func.sdc
set ::clock_tree_built 1
read_sdc $eco_sdc
# scan_en stays free, as in placement, so that shift paths are repaired along with the functional ones.
unset_case_analysis [get_ports scan_en]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use_cells]

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "before the ECO: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Sign-off must see at least 10 ps of setup slack, so the block is repaired whenever
# routed setup is below that, even where nothing violates yet. Delay cells that
# flow/eco_shift.tcl asked for also call for the repair (flow/eco_decision.tcl).
# ECO_SETUP_AIM sets another aim, only to exercise the repair on a routed block whose
# setup is already above 10 ps (run P14); make signoff leaves it unset.
source flow/eco_decision.tcl
set setup_aim 10.0
if {[info exists ::env(ECO_SETUP_AIM)]} {
  set setup_aim [expr {double($::env(ECO_SETUP_AIM))}]
}
puts [format "setup aim %.1f ps" $setup_aim]
set channel [open $eco_dir/shift_hold.txt]
set shift_cells [string length [string trim [read $channel]]]
close $channel
if {![eco_needs_repair $setup_before $hold_before $shift_cells $setup_aim]} {
  puts [format "setup at or above %.1f ps and no hold miss, the routed database is kept as it is" $setup_aim]
  file copy -force $build_dir/6_final.odb $eco_dir/5_route.odb
  file delete $eco_dir/5_1_groute.odb
  exit
}

# CELLS BEFORE THE ECO
# Each cell's master and place, and the net on each of its pins, so that the nets of a
# cell whose pins were reconnected are found as well as those of a new, resized or
# moved cell.
proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    dict set pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}
set block [ord::get_db_block]
set before {}
set before_pins {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  dict set before_pins [$inst getName] [pin_nets $inst]
}

# REPAIR
remove_fillers
global_route -start_incremental

# FAR CLOCK SINKS
# The tree builder can leave a register on a leaf whose buffer stands far away, and
# the wire then breaks the 60 ps clock slew limit at TT (u_channelizer.oscillator.
# octant_address[3]_reg, 79 um from its leaf and 72 ps in run P7, against 20 to 33 ps
# on the rest of that leaf). A register whose clock pin sees more than 65 ps at SS
# moves to the nearest leaf below the same gate or root, or gets a buffer halfway
# where its own leaf is the nearest.
proc branch_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|DLL|DHL)} [[$inst getMaster] getName]]
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set registers 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[is_register [$iterm getInst]]} {
      incr registers
    } else {
      incr buffers
    }
  }
  if {$registers && !$buffers} {
    dict lappend leaves [branch_root $net] $net
  }
}

set slew_limit 65.0
set far_nets {}
set far_buffers 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] <= $slew_limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![is_register [$iterm getInst]]} continue
  set net [$iterm getNet]
  set root [branch_root $net]
  if {![dict exists $leaves $root]} continue
  lassign [[$iterm getInst] getLocation] x y
  set best_net $net
  set best_distance inf
  foreach other [dict get $leaves $root] {
    lassign [[[$other getFirstOutput] getInst] getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $other
    }
  }
  if {$best_net eq $net} {
    # No other leaf lies nearer, so the wire gets a buffer halfway.
    lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set middle [list [ord::dbu_to_microns [expr {($leaf_x + $x) / 2}]] [ord::dbu_to_microns [expr {($leaf_y + $y) / 2}]]]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins $pin -location $middle \
      -buffer_name clkbuf_far$far_buffers -net_name clknet_far$far_buffers
    [$iterm getNet] setSigType CLOCK
    puts "[[$iterm getInst] getName] gets a buffer halfway to its leaf [$net getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away"
    incr far_buffers
    continue
  }
  $iterm disconnect
  $iterm connect $best_net
  dict set far_nets [$net getName] $net
  dict set far_nets [$best_net getName] $best_net
  puts "[[$iterm getInst] getName] moved from [$net getName] to [$best_net getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from its buffer"
}

# SHIFT HOLD
# The delay cells that flow/eco_shift.tcl found for the shift hold misses go in again
# here, pin by pin, ahead of the functional repair, which then sees them.
set channel [open $eco_dir/shift_hold.txt]
set index 0
foreach line [split [string trim [read $channel]] \n] {
  if {$line eq ""} continue
  lassign $line pin cells
  for {set cell 0} {$cell < $cells} {incr cell} {
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins $pin] \
      -buffer_name shift_eco$index -net_name shift_eco_net$index
    incr index
  }
}
close $channel
puts "shift hold delay cells: $index"

repair_design
# The reroute took back 4 ps in run P8, 6 ps in P9 and 9.9 ps in the release 1.0 run, so
# setup is repaired to the 10 ps aim plus that cost. Pins are not swapped: this session
# times the nets that a swap moves with estimated wires. In run P14 eight of the 16 swaps
# lay on the correlator's s6_z_power4[4] to s7_power_sum[34] path, which this session then
# read at +52.4 ps and sign-off's extraction, after the reroute, at +29.8 ps, against
# +40.7 ps before the ECO.
set reroute_cost 10.0
repair_timing -setup -setup_margin [expr {$setup_aim + $reroute_cost}] -repair_tns 100 -skip_pin_swap -verbose
unset_dont_use [get_lib_cells */HB*]
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin -verbose

# Hold repair can leave a few endpoints in each round (RSZ-0064). Each of them gets
# one delay cell in front of its pin.
set leftover 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -slack_max 0] {
  set pin [get_full_name [$path_end pin]]
  if {[get_property [get_pins $pin] direction] ne "input"} continue
  insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins [get_pins $pin] \
    -buffer_name hold_eco$leftover -net_name hold_eco_net$leftover
  incr leftover
}
puts "leftover hold endpoints given a delay cell: $leftover"

puts [format "after the repair: setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# LEGALIZATION OF NEW AND RESIZED CELLS
# Unchanged cells are locked, so that only new and resized cells move. Only the cells
# locked here are released afterwards, so cells that the flow holds stay held.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
# The wires of every net on a new, resized or moved cell, and of every net that was
# connected to or taken from a pin of a cell in its place, are destroyed, so the router
# connects them again from scratch.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $far_nets {
  dict set touched $name $net
}
# A cell in its place: the nets that changed on one of its pins, and the nets that they
# replaced there. Most of them are already on the list through a new cell.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_pins $name]} continue
  dict for {pin net_name} [pin_nets $inst] {
    set old_name [expr {[dict exists $before_pins $name $pin] ? [dict get $before_pins $name $pin] : ""}]
    if {$old_name eq $net_name} continue
    foreach changed_name [list $old_name $net_name] {
      if {$changed_name eq "" || [dict exists $touched $changed_name]} continue
      set net [$block findNet $changed_name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $changed_name $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $changed] new or resized cells, [dict size $touched] nets rerouted"

global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt

# Detailed routing runs in a session of its own (flow/droute.tcl on this folder), so
# that the parasitics and timing data of the repair are not held in memory beside the
# router's. In this session it peaked at 47 GB, the whole machine, in run P8.
write_db $eco_dir/5_1_groute.odb
