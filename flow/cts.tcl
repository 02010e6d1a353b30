source flow/common.tcl
set_thread_count $threads
suppress_message STA 1212

# DESIGN AND CORNERS
read_db $build_dir/3_place.odb
define_corners slow fast
foreach lib [corner_libs SS] {
  read_liberty -corner slow $lib
}
foreach lib [corner_libs FF] {
  read_liberty -corner fast $lib
}

set cts_sdc constraints/func.sdc
read_sdc $cts_sdc
# scan_en stays free, as in placement, so that shift paths are repaired along with the functional ones.
unset_case_analysis [get_ports scan_en]

source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The platform's clock wire estimate is 51 ohm/um, against 19 on M5 where the trunks run.
set_wire_rc -clock -layer M5

set_dont_use [get_lib_cells $dont_use_cells]

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would put every SRAM on a macro tree of its own, clocked well
# ahead of the registers at its pins. Each SRAM clock pin is taken off its net here
# and hung on the leaf net of its own interface registers once the tree is built.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$lib_cell eq ""} continue
  foreach arc_set [$lib_cell timing_arc_sets] {
    if {[$arc_set role] ne "setup"} continue
    set clock_pin [[$arc_set from] name]
    dict lappend macro_clocks [list [$inst getName] $clock_pin] [[$arc_set to] name]
  }
}

set macro_roots {}
dict for {key data_pins} $macro_clocks {
  lassign $key inst_name clock_pin
  set iterm [[$block findInst $inst_name] findITerm $clock_pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  dict set macro_roots $key [list [$net getName] [lsort -unique $data_pins]]
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [dict size $macro_roots]"

# LOCKUP LATCHES OFF THE TREE
# Left on its net, a lockup latch makes the tree builder clone the clk_dl mux for
# it alone and balance the clone with a chain of delay buffers ahead of the mux.
# Each latch is taken off here and hung on a leaf once the tree is built.
set latch_roots {}
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  dict set latch_roots [$inst getName] [$net getName]
  $iterm disconnect
}
puts "Lockup latches taken off the tree: [dict size $latch_roots]"

# CLOCK GATES AND MUXES
# Each gate becomes the SLVT x4 cell of the same function, strong enough to drive
# the first level of its tree directly, so that the root buffer that the tree
# builder puts after each gate can go once the tree is built. The muxes become
# SLVT as well.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    $inst swapMaster $gate_master
  } elseif {[string match *clock_mux* [$inst getName]] && [string match AO22*_L $master]} {
    $inst swapMaster [[ord::get_db] findMaster [string range $master 0 end-1]SL]
  }
}

# CLK_DL MUX HELD
# The antenna bus ranks stand in bands about 260 um apart. Left free, the clk_dl mux was copied
# by the tree builder for the far band, the clock roots below then put the copy at the pin with a
# long trunk of its own, and the north rank was clocked about 110 ps ahead of the south one at
# SS. The tree builder copies no gate that is fixed, so the mux is held FIRM while the tree is
# built, and one tree then reaches both bands from a root halfway between them.
set dl_mux [$block findInst u_dl_clock_mux.u_clock_ao22]
$dl_mux setPlacementStatus FIRM

# CLOCK TREES
# The clock buffers are SLVT, because an LVT tree over the block's 19,000 clk_core
# sinks is about 45 ps slower at SS, which the 350 ps insertion limit cannot absorb.
# Dummy loads are left out, since the tree builder finds no physical master for
# its dummy cell here (CTS-0118).
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set root_buffer BUFx16f_ASAP7_75t_SL
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 60 \
  -dont_use_dummy_load \
  -repair_clock_nets
$dl_mux setPlacementStatus PLACED

# CLOCK ROOTS AT THEIR PINS
# The tree builder pulls each clock mux to the middle of its sinks, and the port
# then drives a long wire into a weak AO22. Each mux goes back beside its pin and
# drives the trunk through one strong buffer. A repeater that the tree builder's
# net repair put on that long wire would then stand beside the pin and shorten
# nothing: in the first run with half-drive cells one such BUFx6f added 16 ps
# ahead of every clk_core sink. Each is removed, and the port drives its mux.
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 2.0]
foreach port {clk_core clk_fb clk_dl clk_ring} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set repeater [[lindex $loads 0] getInst]
    if {![string match BUF* [[$repeater getMaster] getName]]} break
    set repeated_net [[$repeater findITerm Y] getNet]
    foreach iterm [$repeated_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    puts "$port drives its mux without [$repeater getName]"
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $repeated_net
  }
  while {1} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
      }
    }
    $inst setLocation $x $y
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  set trunk [[$inst findITerm Y] getNet]
  insert_buffer -buffer_cell $root_buffer -net [get_nets [$trunk getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkroot_$port -net_name clkroot_net_$port
}
estimate_parasitics -placement
repair_clock_nets

# GATE ROOTS
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads [lmap iterm [$gated_net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
  if {[llength $loads] != 1} continue
  set root [[lindex $loads 0] getInst]
  if {![string match BUF* [[$root getMaster] getName]]} continue
  set root_net [[$root findITerm Y] getNet]
  foreach iterm [$root_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $gated_net
    }
  }
  puts "[$inst getName] drives its tree without [$root getName]"
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
}

# GATE LEVEL
# Below the core clock's root the tree builder builds an H-tree over the four clock
# gates, whose first level only splits them in pairs, and then pads each gate's
# branch with delay buffers anyway. That level added 28 ps to the correlator's and
# channelizer's gates, the latest branches, in run P11. Each buffer of the level
# whose loads are all gates or delay buffers is removed, and the root drives them.
set level_count 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_1_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  set driver [$input_net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_0_* [[$driver getInst] getName]]} continue
  set output_net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output_net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
  set others [lmap iterm $loads {
    set name [[$iterm getInst] getName]
    expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] || [string match delaybuf* $name] ? [continue] : $iterm}
  }]
  if {[llength $others] || ![llength $loads]} continue
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  puts "[$inst getName] removed, [llength $loads] loads on [$input_net getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr level_count
}
puts "Gate level buffers removed: $level_count"

# STRAY SINKS
# A register that the tree builder hangs on a branching net, between buffers, is
# clocked one level early. Each one moves to the nearest leaf below that net.
proc leaves_below {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
        incr buffers
      }
    }
    if {!$buffers} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      incr buffers
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
      lappend registers $iterm
    }
  }
  if {!$buffers || ![llength $registers]} continue
  set leaves [leaves_below $net]
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best_distance inf
    foreach leaf $leaves {
      lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_leaf $leaf
      }
    }
    $iterm disconnect
    $iterm connect $best_leaf
    puts "[[$iterm getInst] getName] moved from [$net getName] to [$best_leaf getName]"
  }
}

# WIDE LEAVES
# Some leaf clusters of the tree builder span 70 um, which leaves 19 ps of wire
# behind the leaf buffer and over 60 ps of slew at its farthest clock pins at TT.
# Such a leaf is halved along its longer side, and the second half gets a copy of
# the leaf buffer, fed from the same net.
proc compare_location {axis first second} {
  return [expr {[lindex [[$first getInst] getLocation] $axis] - [lindex [[$second getInst] getLocation] $axis]}]
}

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc is_register_clock {iterm} {
  return [expr {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK"
    && ![string match ICG* [[[$iterm getInst] getMaster] getName]]}]
}

set wide_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
  set registers [lmap iterm $loads { expr {[is_register_clock $iterm] ? $iterm : [continue]} }]
  if {[llength $registers] < 2 || [llength $registers] != [llength $loads]} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] > [ord::microns_to_dbu 50.0]} {
    lappend wide_leaves [list $driver $registers [expr {[$box dx] >= [$box dy] ? 0 : 1}]]
  }
}

set split_count 0
foreach entry $wide_leaves {
  lassign $entry driver registers axis
  set sorted [lsort -command [list compare_location $axis] $registers]
  set half [expr {[llength $sorted] / 2}]
  set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$split_count]
  set copy_net [odb::dbNet_create $block clknet_split_$split_count]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm [lrange $sorted $half end] {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation {*}[centre [lrange $sorted $half end]]
  $copy setPlacementStatus PLACED
  $driver setLocation {*}[centre [lrange $sorted 0 $half-1]]
  incr split_count
}
puts "Wide leaves split: $split_count"

# LEAF GROUPS
# The tree builder stops splitting an H-tree on the mean count of sinks per branch,
# so a dense corner's last branch net can drive many leaf buffers over a long wire
# (22 over 173 um for the free clk_core registers in the north-east, 54 ps later
# than the rest at SS). The leaf buffers of each such net are grouped within 40 um,
# and each group beyond the first gets a copy of the net's driver, fed from the
# driver's own input, so that no level is added. A driver or copy more than 50 um
# from its group stands halfway, to halve the wire's delay.
proc leaf_groups {iterms} {
  set xs [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= 8 && $width + $height <= [ord::microns_to_dbu 40.0]} {
    return [list $iterms]
  }
  set sorted [lsort -command [list compare_location [expr {$width >= $height ? 0 : 1}]] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 $half-1]] [leaf_groups [lrange $sorted $half end]]]
}

proc is_leaf_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[is_register_clock $iterm]} { return 1 }
  }
  return 0
}

# FAR LEAVES
# The tree builder hangs a few leaf clusters on a last-level tap 120 to 150 um away, such as the
# channelizer's oscillator registers and the west end of the correlator's estimate history, which
# came 40 to 50 ps later than their trees' mean at SS. repair_clock_nets then put a repeater beside
# one such tap, where it shortens no wire. Those repeaters are removed, and a leaf more than 50 um
# from its tap moves to the nearest tap of the same tree and level when that is 20 um nearer.
proc location_distance {first second} {
  lassign [$first getLocation] first_x first_y
  lassign [$second getLocation] second_x second_y
  return [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]
}

set repeater_count 0
foreach inst [$block getInsts] {
  if {![string match max_length* [$inst getName]] && ![string match wire* [$inst getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  if {[$input_net getSigType] ne "CLOCK" || [$input_net getFirstOutput] eq "NULL"} continue
  if {[location_distance $inst [[$input_net getFirstOutput] getInst]] > [ord::microns_to_dbu 10.0]} continue
  set output_net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output_net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
  if {[llength [lmap iterm $loads { expr {[is_leaf_buffer [$iterm getInst]] ? [continue] : $iterm} }]]} continue
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  puts "[$inst getName] removed beside [[[$input_net getFirstOutput] getInst] getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr repeater_count
}

proc tap_level {net} {
  set depth 0
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [list [$driver getName] $depth]
    }
    incr depth
    set net [[$driver findITerm A] getNet]
  }
  return [list none $depth]
}

set leaf_buffers [lmap inst [$block getInsts] { expr {[is_leaf_buffer $inst] ? $inst : [continue]} }]
set taps {}
foreach leaf $leaf_buffers {
  set tap_net [[$leaf findITerm A] getNet]
  dict set taps [tap_level $tap_net] [$tap_net getName] $tap_net
}

set moved_count 0
foreach leaf $leaf_buffers {
  set input [$leaf findITerm A]
  set tap_net [$input getNet]
  set distance [location_distance $leaf [[$tap_net getFirstOutput] getInst]]
  if {$distance <= [ord::microns_to_dbu 50.0]} continue
  set best_distance $distance
  set best_net $tap_net
  foreach candidate [dict values [dict get $taps [tap_level $tap_net]]] {
    set candidate_distance [location_distance $leaf [[$candidate getFirstOutput] getInst]]
    if {$candidate_distance < $best_distance} {
      set best_distance $candidate_distance
      set best_net $candidate
    }
  }
  if {$best_distance > $distance - [ord::microns_to_dbu 20.0]} continue
  $input disconnect
  $input connect $best_net
  puts "[$leaf getName] moved from [$tap_net getName] to [$best_net getName], [format %.1f [ord::dbu_to_microns $best_distance]] um in place of [format %.1f [ord::dbu_to_microns $distance]] um"
  incr moved_count
}
puts "Far leaves: $repeater_count repeaters removed, $moved_count leaves moved"

# A leaf still more than 100 um from its tap is fed from the point of its tree, at any
# depth, whose predicted arrival comes nearest the tree's mean leaf arrival. The
# prediction is the point's arrival plus 29 ps and 0.5 ps/um for the two BUFx16f
# segments that then reach the leaf, as measured on the far leaves of run P11 at SS.
set ::clock_tree_built 1
read_sdc $cts_sdc
estimate_parasitics -placement

proc output_arrival {net} {
  set driver [$net getFirstOutput]
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

set tree_points {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {![string match BUF* $master] && ![string match ICG* $master]} continue
  if {[is_leaf_buffer $driver]} continue
  set root [lindex [tap_level $net] 0]
  if {[string match ICG* $master]} { set root [$driver getName] }
  dict lappend tree_points $root $net
}

set leaf_buffers [lmap inst [$block getInsts] { expr {[is_leaf_buffer $inst] ? $inst : [continue]} }]
set leaf_arrivals {}
foreach leaf $leaf_buffers {
  dict lappend leaf_arrivals [lindex [tap_level [[$leaf findITerm A] getNet]] 0] [output_arrival [[$leaf findITerm Y] getNet]]
}

set refed_count 0
foreach leaf $leaf_buffers {
  set input [$leaf findITerm A]
  set tap_net [$input getNet]
  if {[location_distance $leaf [[$tap_net getFirstOutput] getInst]] <= [ord::microns_to_dbu 100.0]} continue
  set root [lindex [tap_level $tap_net] 0]
  if {![dict exists $tree_points $root]} continue
  set arrivals [dict get $leaf_arrivals $root]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
  set arrival [output_arrival [[$leaf findITerm Y] getNet]]
  set best_error [expr {abs($arrival - $mean)}]
  set best_net ""
  foreach candidate [dict get $tree_points $root] {
    set distance [ord::dbu_to_microns [location_distance $leaf [[$candidate getFirstOutput] getInst]]]
    set predicted [expr {[output_arrival $candidate] + 29.0 + 0.5 * $distance}]
    if {abs($predicted - $mean) < $best_error - 15.0} {
      set best_error [expr {abs($predicted - $mean)}]
      set best_net $candidate
    }
  }
  if {$best_net eq ""} continue
  $input disconnect
  $input connect $best_net
  puts "[$leaf getName] fed from [$best_net getName], predicted [format %.1f [expr {$mean + 0.0}]] ps tree mean, [format %.1f $arrival] ps before"
  incr refed_count
}
puts "Far leaves fed from earlier points: $refed_count"

set parent_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set leaf_inputs [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" && [is_leaf_buffer [$iterm getInst]] ? $iterm : [continue]} }]
  if {[llength $leaf_inputs]} {
    lappend parent_nets [list $net $leaf_inputs]
  }
}

proc group_place {group x0 y0} {
  lassign [centre $group] x y
  if {abs($x - $x0) + abs($y - $y0) > [ord::microns_to_dbu 50.0]} {
    set x [expr {($x + $x0) / 2}]
    set y [expr {($y + $y0) / 2}]
  }
  return [list $x $y]
}

proc group_distance {x0 y0 group} {
  lassign [centre $group] x y
  return [expr {abs($x - $x0) + abs($y - $y0)}]
}

set group_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set group_count 0
foreach entry $parent_nets {
  lassign $entry net leaf_inputs
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set groups [lsort -command [list apply {{x0 y0 first second} {
    expr {[group_distance $x0 $y0 $first] - [group_distance $x0 $y0 $second]}
  }} $driver_x $driver_y] [leaf_groups $leaf_inputs]]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]

  # A gate or a net with other loads keeps its driver, and every group gets a buffer.
  set copies [expr {[string match BUF* [[$driver getMaster] getName]] && [llength $loads] == [llength $leaf_inputs]}]
  if {$copies} {
    $driver setLocation {*}[group_place [lindex $groups 0] $driver_x $driver_y]
    set groups [lrange $groups 1 end]
    set master [$driver getMaster]
    set input_net [[$driver findITerm A] getNet]
  } else {
    set master $group_master
    set input_net $net
  }
  foreach group $groups {
    set buffer [odb::dbInst_create $block $master clkbuf_group_$group_count]
    set group_net [odb::dbNet_create $block clknet_group_$group_count]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $group_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $group_net
    }
    $buffer setLocation {*}[group_place $group $driver_x $driver_y]
    $buffer setPlacementStatus PLACED
    incr group_count
  }
}
puts "Leaf group buffers: $group_count on [llength $parent_nets] nets"

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin is fed beside the leaf of the nearest register that drives
# one of its inputs. A leaf qualifies only if buffers alone lead back to the pin's
# old net, so that no SRAM moves behind a clock gate.
proc through_buffers {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} { return $driver }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc reaches_root {net root_name} {
  while {$net ne "NULL"} {
    if {[$net getName] eq $root_name} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set cell [lindex [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]] 0]
    if {$cell eq "" || ![$cell is_buffer]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set sram_count 0
dict for {key entry} $macro_roots {
  lassign $key inst_name clock_pin
  lassign $entry root_name data_pins
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $clock_pin]
  lassign [$iterm getAvgXY] found x y
  set best_net [$block findNet $root_name]
  set best_distance inf
  foreach pin_name $data_pins {
    set driver [through_buffers [[$macro findITerm $pin_name] getNet]]
    if {$driver eq "NULL"} continue
    set clock_iterm [[$driver getInst] findITerm CLK]
    if {$clock_iterm eq "NULL"} continue
    set leaf [$clock_iterm getNet]
    if {![reaches_root $leaf $root_name]} continue
    lassign [$driver getAvgXY] found register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $leaf
    }
  }
  set leaf_driver [[$best_net getFirstOutput] getInst]
  if {[$best_net getName] eq $root_name || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    puts "WARNING: $inst_name/$clock_pin found no register leaf and joins [$best_net getName]"
    $iterm connect $best_net
    continue
  }

  # The SRAM gets a leaf buffer of its own beside its registers' leaf and fed from
  # the same branch, which then carries no extra wire. Placed at the SRAM's pin, it
  # took the branch across the bank and slowed the leaves there by 60 ps.
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_sram_$sram_count]
  set branch [odb::dbNet_create $block clknet_sram_$sram_count]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
  [$buffer findITerm Y] connect $branch
  $buffer setLocation {*}[$leaf_driver getLocation]
  $buffer setPlacementStatus PLACED
  # Where the leaf lies more than 15 um from the pin, the branch ends in a second
  # buffer at the pin, since the wire alone left 114 ps of slew at the SRAM clock
  # pins at TT (run P5), against 60 ps for a clock pin in ASAP7.
  lassign [$leaf_driver getLocation] leaf_x leaf_y
  if {abs($leaf_x - $x) + abs($leaf_y - $y) > [ord::microns_to_dbu 15.0]} {
    set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL] clkbuf_sram_pin_$sram_count]
    set pin_net [odb::dbNet_create $block clknet_sram_pin_$sram_count]
    $pin_net setSigType CLOCK
    [$pin_buffer findITerm A] connect $branch
    [$pin_buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
    set macro_box [$macro getBBox]
    set pin_x [expr {$x < [$macro_box xMin] + [$macro_box getDX] / 2 ? [$macro_box xMin] - [ord::microns_to_dbu 1.0] : [$macro_box xMax] + [ord::microns_to_dbu 0.2]}]
    $pin_buffer setLocation $pin_x $y
    $pin_buffer setPlacementStatus PLACED
    puts "$inst_name/$clock_pin fed by a buffer at its pin, [format %.1f [ord::dbu_to_microns [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]]] um from the leaf"
  } else {
    $iterm connect $branch
  }
  incr sram_count
  puts "$inst_name/$clock_pin beside the leaf [$best_net getName]"
}

# LOCKUP LATCHES ON THEIR TREES' LEAVES
# Each latch joins the nearest leaf of its own tree. The leaf of the flop that
# feeds it can lie across the block, since the latch is placed by the flop that
# it feeds, and that wire left a 700 ps slew at the latch.
dict for {latch_name root_name} $latch_roots {
  set latch [$block findInst $latch_name]
  lassign [$latch getLocation] x y
  set best_net [$block findNet $root_name]
  set best_distance inf
  set best_leaf ""
  foreach leaf [leaves_below $best_net] {
    set registers [lmap iterm [$leaf getITerms] { expr {[[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]} }]
    if {![llength $registers]} continue
    lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_leaf $leaf
    }
  }
  if {$best_leaf ne ""} {
    set best_net $best_leaf
    # The latch moves beside its leaf's buffer: its clock wire from a leaf across the
    # block gave 353 ps of slew at the latch (run P5), over Liberty's 320 ps, while
    # its data wires carry shift paths with microseconds of setup slack.
    $latch setLocation {*}[[[$best_leaf getFirstOutput] getInst] getLocation]
  }
  [$latch findITerm CLK] connect $best_net
  puts "$latch_name on [$best_net getName]"
}

detailed_placement

# BRANCH BALANCE
# The tree builder pads the earlier of a clock's branches (each gate and the free
# registers) with delay buffers, but only coarsely, and by its own estimate. Here
# the branch with the latest register loses its padding, one delay buffer at a
# time, as long as the clock's skew of late arrivals at SS stays within 60 ps or
# does not grow.
set ::clock_tree_built 1
read_sdc $cts_sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

proc branch_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend nets [[[$iterm getInst] findITerm GCLK] getNet]
      } else {
        incr registers
      }
    }
    if {$registers} {
      lappend pins {*}[get_pins -of_objects [get_nets [$net getName]] -filter "direction == input && lib_pin_name == CLK"]
    }
  }
  return $pins
}

# The padding of a branch is the chain of the tree builder's delay buffers just
# ahead of its input, each driving the next alone.
proc padding {input} {
  set chain {}
  set driver [[$input getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match delaybuf* [[$driver getInst] getName]]} {
    lappend chain [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $chain
}

set branch_inputs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set branch_inputs $inst [list [$inst findITerm CLK] [branch_pins [[$inst findITerm GCLK] getNet]]]
  } elseif {[string match clkbuf_regs_0_* $name]} {
    dict set branch_inputs $inst [list [$inst findITerm A] [branch_pins [[$inst findITerm Y] getNet]]]
  }
}

proc arrival_range {pins} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc spread {ranges} {
  set lows [lmap {branch range} $ranges { lindex $range 0 }]
  set highs [lmap {branch range} $ranges { lindex $range 1 }]
  return [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
}

set delay_step 16.0
set skew_limit 60.0
for {set round 1} {$round <= 8} {incr round} {
  set ranges {}
  dict for {branch entry} $branch_inputs {
    dict set ranges $branch [arrival_range [lindex $entry 1]]
  }
  puts "balance round $round: [lmap {branch range} $ranges { format "%s %.1f-%.1f" [$branch getName] {*}$range }]"
  set latest [lindex [lsort -real -decreasing -stride 2 -index {1 1} $ranges] 0]
  set input [lindex [dict get $branch_inputs $latest] 0]
  set trial $ranges
  dict set trial $latest [lmap value [dict get $ranges $latest] { expr {$value - $delay_step} }]
  if {![llength [padding $input]] || [spread $trial] > max($skew_limit, [spread $ranges])} break
  set delay [lindex [padding $input] 0]
  set delay_net [[$delay findITerm Y] getNet]
  $input disconnect
  $input connect [[$delay findITerm A] getNet]
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $delay_net
  estimate_parasitics -placement
}
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement

report_clock_skew > $report_dir/cts_skew_before_repair.txt
report_worst_slack -max
report_worst_slack -min

# CTS_REPAIR=0 leaves the repair out, for trials on the tree alone.
if {![info exists ::env(CTS_REPAIR)] || $::env(CTS_REPAIR)} {
  # Setup is repaired to 40 ps here, since global route's estimate read 30 to 60 ps worse than
  # this stage's on the same paths in the 1.1 trial runs, and the block should reach global
  # route with margin of its own.
  set setup_margin 40
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

  # The HB delay cells fall under the platform's *xp* bar, so they are freed for hold repair.
  # Hold is repaired with 10 ps to spare, since flat timing at the chip level reads a
  # block's hold a few ps worse than the block alone.
  unset_dont_use [get_lib_cells */HB*]
  set hold_margin 10
  repair_timing -hold -hold_margin $hold_margin -verbose

  # A repair that resizes a rank register or port buffer leaves it overlapping its neighbour,
  # so the bands are packed again before legalization.
  source flow/rank_bands.tcl
  detailed_placement
  check_placement -verbose
}

# REPORTS
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.txt
report_clock_latency > $report_dir/cts_latency.txt
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 > $report_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/cts_hold.txt
report_design_area

global_connect
write_db $build_dir/4_cts.odb
