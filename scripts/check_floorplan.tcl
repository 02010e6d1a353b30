set misses {}
proc miss {text} {
  lappend ::misses $text
}

# TARGETS
set utilization_target 0.53
set utilization_tolerance 0.01
set aspect_max 1.2
set die_area_max 67000.0
set top_signal_layer 7
set supply_layers {M8 M9}
set rail_layers_allowed {M1 M2}
set chains_required 16
set halo_min 1.9
set channel_min 10.0

# SETTINGS
namespace eval settings {
  source $::env(SETTINGS)
}
if {abs($settings::target_utilization - $utilization_target) > $utilization_tolerance} {
  miss "settings: utilization $settings::target_utilization, target $utilization_target"
}
foreach layer [concat $settings::signal_layers $settings::clock_layers] {
  if {![regexp {^M(\d)$} $layer -> level] || $level > $top_signal_layer} {
    miss "settings: routing layer $layer outside M1 to M$top_signal_layer"
  }
}
if {[lsort $settings::strap_layers] ne $supply_layers} {
  miss "settings: supply straps on $settings::strap_layers, not $supply_layers"
}
foreach layer $settings::rail_layers {
  if {$layer ni $rail_layers_allowed} {
    miss "settings: cell rail on $layer"
  }
}
if {$settings::chain_count != $chains_required} {
  miss "settings: $settings::chain_count scan chains, not $chains_required"
}
if {$settings::macro_halo < $halo_min} {
  miss "settings: macro halo $settings::macro_halo um"
}
if {$settings::min_cell_channel < $channel_min || $settings::pin_channel < $settings::min_cell_channel} {
  miss "settings: channels of $settings::pin_channel um with cells from $settings::min_cell_channel um"
}

# DESIGN
set db_file $::env(DB)
if {[file extension $db_file] eq ".def"} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach lef [concat [glob $lef_dir/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] \
      [lmap macro {fakeregfile_64x64 fakeram_256x128 fakeram7_256x256 fakeram_256x64} {string cat $lef_dir/$macro.lef}]] {
    read_lef $lef
  }
  read_def $db_file
} else {
  read_db $db_file
}
set block [ord::get_db_block]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
# The outline is frozen: chip integration plans with it, so the die must equal the settings' die_size.
lassign $settings::die_size frozen_width frozen_height
if {$frozen_width * $frozen_height > $die_area_max} {
  miss [format "outline: frozen die %.3f x %.3f um is over %.0f um2" $frozen_width $frozen_height $die_area_max]
}
if {[$die xMin] != 0 || [$die yMin] != 0 || abs([um [$die dx]] - $frozen_width) > 0.0005 || abs([um [$die dy]] - $frozen_height) > 0.0005} {
  miss [format "outline: die %.3f x %.3f um differs from the frozen %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $frozen_width $frozen_height]
}
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if {$core_height > $aspect_max * $core_width + 0.01} {
  miss [format "outline: core %.2f x %.2f um is more than %.1f:1 taller than wide" $core_width $core_height $aspect_max]
}
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    lappend cells $inst
  }
}

# The starting utilization is taken from the floorplan when START_DB names it, since placement adds
# port buffers, tie cells and repair buffers.
set start_block $block
if {[info exists ::env(START_DB)]} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(START_DB)
  set start_block [[$start_db getChip] getBlock]
}
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set start_core [$start_block getCoreArea]
set utilization [expr {$used / ([um [$start_core dx]] * [um [$start_core dy]])}]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  miss [format "utilization: %.2f%% of the core, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_target}]]
}

# MACROS
set by_master [dict create]
foreach inst $macros {
  dict lappend by_master [[$inst getMaster] getName] $inst
}
set expected {fakeregfile_64x64 4 fakeram_256x128 8 fakeram7_256x256 1 fakeram_256x64 1}
dict for {master count} $expected {
  set found [expr {[dict exists $by_master $master] ? [llength [dict get $by_master $master]] : 0}]
  if {$found != $count} {
    miss "macros: $found $master, expected $count"
    dict set by_master $master {}
  }
}

# Pins sit on the west edge in R0, so MY faces them east, towards the logic.
foreach inst [dict get $by_master fakeregfile_64x64] {
  if {[$inst getOrient] ne "MY"} {
    miss "macros: FIFO [$inst getName] is [$inst getOrient], not MY"
  }
  if {[um [[$inst getBBox] xMin]] > [um [$core xMin]] + $channel_min} {
    miss "macros: FIFO [$inst getName] is not at the west edge"
  }
}
set bank [lmap name [lsort -dictionary [lmap inst [dict get $by_master fakeram_256x128] {$inst getName}]] {$block findInst $name}]
foreach inst $bank index {0 1 2 3 4 5 6 7} {
  set wanted [expr {$index % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $wanted} {
    miss "macros: symbol SRAM $index [$inst getName] is [$inst getOrient], not $wanted"
  }
}
if {[llength $bank] == 8} {
  for {set pair 0} {$pair < 8} {incr pair 2} {
    set gap [um [expr {[[[lindex $bank [expr {$pair + 1}]] getBBox] xMin] - [[[lindex $bank $pair] getBBox] xMax]}]]
    if {$gap < $settings::min_cell_channel} {
      miss "macros: pin channel of $gap um between symbol SRAMs $pair and [expr {$pair + 1}]"
    }
  }
  if {[[[lindex $bank 0] getBBox] yMin] < [[[lindex $bank 4] getBBox] yMax]} {
    miss "macros: ping row is not above the pong row"
  }
}
foreach master {fakeram7_256x256 fakeram_256x64} {
  foreach inst [dict get $by_master $master] {
    if {[$inst getOrient] ne "R0"} {
      miss "macros: [$inst getName] is [$inst getOrient], not R0"
    }
    foreach other $bank {
      if {[[$inst getBBox] xMin] < [[$other getBBox] xMax]} {
        miss "macros: [$inst getName] is not east of the symbol bank"
        break
      }
    }
  }
}
foreach inst [dict get $by_master fakeram_256x64] {
  if {[[$inst getBBox] yMin] < ([$core yMin] + [$core yMax]) / 2} {
    miss "macros: weight SRAM is not in the north-east"
  }
}

# KEEP-OUTS
# No cell within the halo of a macro, and none in a gap narrower than the channel minimum between
# two macros or between a macro and the core edge.
set keepouts {}
set halo [ord::microns_to_dbu $halo_min]
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] "halo of [$inst getName]"]
}
set narrow [ord::microns_to_dbu $channel_min]
set edges [list [list [$core xMin] [$core yMin] [$core xMin] [$core yMax] "west edge"] \
  [list [$core xMax] [$core yMin] [$core xMax] [$core yMax] "east edge"] \
  [list [$core xMin] [$core yMin] [$core xMax] [$core yMin] "south edge"] \
  [list [$core xMin] [$core yMax] [$core xMax] [$core yMax] "north edge"]]
set boxes $edges
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}
foreach a $boxes {
  lassign $a ax0 ay0 ax1 ay1 aname
  foreach b $boxes {
    lassign $b bx0 by0 bx1 by1 bname
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$bx0 >= $ax1 && $bx0 - $ax1 < $narrow && $y1 > $y0} {
      lappend keepouts [list $ax1 $y0 $bx0 $y1 "gap between $aname and $bname"]
    }
    set x0 [expr {max($ax0, $bx0)}]
    set x1 [expr {min($ax1, $bx1)}]
    if {$by0 >= $ay1 && $by0 - $ay1 < $narrow && $x1 > $x0} {
      lappend keepouts [list $x0 $ay1 $x1 $by0 "gap between $aname and $bname"]
    }
  }
}
set intruders [dict create]
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach area $keepouts {
    lassign $area x0 y0 x1 y1 what
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      dict lappend intruders $what [$inst getName]
    }
  }
}
dict for {what names} $intruders {
  miss "keep-out: [llength $names] cells in the $what, such as [lindex $names 0]"
}

# PINS
# Each signal pin must be on its interface's side and exactly where the floorplan's pin rules put
# it, on the same edge, layer and track.
set sides {
  {fb_data* fb_valid fb_frame fb_ant_sel* clk_fb rst_fb_n} west
  {dl_in_data* wu_data* wu_valid wu_ready clk_core rst_core_n clk_dl} north
  {dl_out_data*} south
  {ring_* clk_ring rst_ring_n scan_*} east
}
# The bad case under PIN_CASE edits the database here, since CASE belongs to the rank-band check
# that runs after this section.
if {[info exists ::env(PIN_CASE)]} {
  source $::env(PIN_CASE)/edit.tcl
}
source flow/pin_rules.tcl
if {[catch {pin_plan $block $settings::wu_span $settings::macro_halo} result]} {
  set result [list {} [list "cannot be applied: $result"]]
}
lassign $result plan problems
foreach problem $problems {
  miss "pins: rule $problem"
}

set pin_x [dict create]
set off_rule {}
set shapes [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {patterns edge} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set bpins [$bterm getBPins]
  if {$side eq "" || ![llength $bpins]} {
    miss "pins: $name has no side or no pin"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set on [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
    south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
  if {![dict get $on $side]} {
    miss "pins: $name is not on the $side edge"
  }
  if {[regexp {^M(\d)$} $layer -> level] && $level > $top_signal_layer} {
    miss "pins: $name is on $layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set pin_x $name $x

  if {![dict size $plan]} continue
  if {![dict exists $plan $name]} {
    miss "pins: $name is covered by no rule"
    continue
  }
  lassign [dict get $plan $name] rule_edge rule_layer rule_position rule
  set edge [lindex [dict keys [dict filter $on value 1]] 0]
  set position [expr {$edge in {north south} ? $x : $y}]
  if {$edge ne $rule_edge || $layer ne $rule_layer || $position != $rule_position} {
    lappend off_rule [format "%s is at %s %s %.3f um, rule %s puts it at %s %s %.3f um" $name \
      [expr {$edge eq "" ? "no edge" : $edge}] $layer [um $position] $rule $rule_edge $rule_layer [um $rule_position]]
  }
}
foreach text [lrange $off_rule 0 19] {
  miss "pins: $text"
}
if {[llength $off_rule] > 20} {
  miss "pins: [expr {[llength $off_rule] - 20}] more pins off their rules"
}

# Pin shapes on one layer, supply straps included, keep the layer's spacing.
set crowded {}
dict for {layer boxes} $shapes {
  set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
  set boxes [lsort -integer -index 0 $boxes]
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] ax0 ay0 ax1 ay1 aname
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] bx0 by0 bx1 by1 bname
      if {$bx0 >= $ax1 + $spacing} break
      if {$by0 < $ay1 + $spacing && $ay0 < $by1 + $spacing && $aname ne $bname} {
        lappend crowded "$aname and $bname on $layer"
      }
    }
  }
}
if {[llength $crowded]} {
  miss "pins: [llength $crowded] pairs closer than their layer's spacing, such as [lindex $crowded 0]"
}

set misplaced {}
for {set bit 0} {$bit < 512} {incr bit} {
  set above "dl_in_data\[$bit\]"
  set below "dl_out_data\[$bit\]"
  if {![dict exists $pin_x $above] || ![dict exists $pin_x $below] || [dict get $pin_x $above] != [dict get $pin_x $below]} {
    lappend misplaced $below
  }
}
if {[llength $misplaced]} {
  miss "pins: [llength $misplaced] dl_out_data bits are not directly below their dl_in_data bit, such as [lindex $misplaced 0]"
}
set dl_east [tcl::mathfunc::max 0 {*}[lmap {name x} $pin_x {expr {[string match dl_in_data* $name] ? $x : 0}}]]
foreach {name x} $pin_x {
  if {[string match wu_* $name] && $x < $dl_east} {
    miss "pins: $name is not at the east end of the north edge"
  }
}

# SUPPLIES
# Straps only on M8 and M9 above the rails. The single-cut stacks leave small pads on the layers
# between, which carry no current along the layer.
set pad_max [ord::microns_to_dbu 1.0]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![llength [$net getSWires]]} {
    miss "supplies: $net_name has no grid"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer in $rail_layers_allowed || $layer in $supply_layers} {
        dict set layers $layer 1
      } elseif {max([$wire getDX], [$wire getDY]) > $pad_max} {
        miss "supplies: $net_name has a strap on $layer"
      }
    }
  }
  foreach layer [concat $rail_layers_allowed $supply_layers] {
    if {![dict exists $layers $layer]} {
      miss "supplies: $net_name has nothing on $layer"
    }
  }
}

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  miss "supplies: [llength $floating] supply pins on no net, such as [lindex $floating 0]"
}

# SCAN CHAINS
# Each chain is followed from scan_in through SI and the lockup latches to scan_out. A link may pass
# through buffers that repair added, and on a routed block through hold delay cells, so each step
# searches the buffer tree behind a net.
proc successor {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    set buffers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return [list flop $inst]
      }
      if {[string match DLL* $master] && $pin eq "D"} {
        return [list latch $inst]
      }
      if {[string match BUF* $master] || [string match HB* $master]} {
        lappend buffers [[$inst findITerm Y] getNet]
      }
    }
    lappend queue {*}$buffers
  }
  return {}
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
  if {[string match $settings::sync_first_pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    miss "scan: synchronizer first stage [$inst getName] is a scan flop"
  }
}
set chained 0
for {set index 0} {$index < $chains_required} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "scan: chain $index has no scan_in\[$index\]"
    continue
  }
  set net [$port getNet]
  set last ""
  set end ""
  set steps 0
  while {[llength [set next [successor $net]]]} {
    if {[incr steps] > $scan_flops + 1000} {
      miss "scan: chain $index runs in a loop"
      break
    }
    lassign $next kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {$kind eq "flop"} {
      set last $item
      incr chained
      set net [[$item findITerm QN] getNet]
    } else {
      set net [[$item findITerm Q] getNet]
    }
  }
  if {$end ne "scan_out\[$index\]"} {
    miss "scan: chain $index does not reach scan_out\[$index\]"
  }
  if {$last ne "" && [string match $settings::sync_first_pattern [$last getName]]} {
    miss "scan: chain $index ends on synchronizer first stage [$last getName]"
  }
}
if {$chained != $scan_flops || $scan_flops == 0} {
  miss "scan: $chained of $scan_flops scan flops are in chains"
}

source scripts/check_rank_bands.tcl

# PENDING
# A utilization miss listed in signoff/pending under floorplan_utilization is reported as open and
# does not fail the check, the way sign-off treats its own pending rows. A row with nothing under it
# is a miss.
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
if {![file readable $pending_file]} {
  puts "MISS pending: cannot read $pending_file"
  puts "FLOORPLAN CHECK FAILED: the pending list is missing"
  exit 1
}
set channel [open $pending_file]
set utilization_listed [regexp -line {^floorplan_utilization\s} [read $channel]]
close $channel

set open_misses {}
set utilization_missed 0
foreach text $misses {
  if {[string match "utilization:*" $text]} {
    set utilization_missed 1
    if {$utilization_listed} {
      lappend open_misses $text
    }
  }
}
set misses [lmap text $misses { expr {$text in $open_misses ? [continue] : $text} }]
if {$utilization_listed && !$utilization_missed} {
  miss "pending: floorplan_utilization is listed in $pending_file, but utilization meets its target"
}

# VERDICT
foreach text $open_misses {
  puts "OPEN $text (listed in $pending_file)"
}
if {[llength $misses]} {
  foreach text $misses {
    puts "MISS $text"
  }
  puts "FLOORPLAN CHECK FAILED: [llength $misses] misses"
  exit 1
}
if {[llength $open_misses]} {
  puts "FLOORPLAN CHECK OPEN: [llength $open_misses] miss listed in $pending_file"
  exit 0
}
puts [format "FLOORPLAN CHECK PASSED: core %.2f x %.2f um, utilization %.2f%%, %d macros, %d scan flops in %d chains" \
  $core_width $core_height [expr {100 * $utilization}] [llength $macros] $scan_flops $chains_required]
