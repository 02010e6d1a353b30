# Writes the global-route usage of each GCell on M4 to M7 from the guides of a
# globally routed database, for the picture of the region around the macros.
set db_file $::env(DB)
set out_file $::env(OUT)
set adjustments {M4 0.2 M5 0.2 M6 0.2 M7 0.2}
read_db $db_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# GCELL GRID
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
if {$step <= 0 || [llength $xs] < 2 || [llength $ys] < 2} {
  error "groute_usage_map: no GCell grid in $db_file"
}
set columns [llength $xs]
set rows [llength $ys]

# DEMAND
# One unit for each net whose guide covers the GCell on the layer.
array set demand {}
set guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {![dict exists $adjustments $layer]} {
      continue
    }
    set box [$guide getBox]
    set x0 [expr {[$box xMin] / $step}]
    set x1 [expr {min(([$box xMax] - 1) / $step, $columns - 1)}]
    set y0 [expr {[$box yMin] / $step}]
    set y1 [expr {min(([$box yMax] - 1) / $step, $rows - 1)}]
    for {set x $x0} {$x <= $x1} {incr x} {
      for {set y $y0} {$y <= $y1} {incr y} {
        incr demand($layer,$x,$y)
      }
    }
    incr guides
  }
}
if {$guides == 0} {
  error "groute_usage_map: $db_file has no guides on M4 to M7"
}

# BLOCKED TRACKS
# Supply shapes and macro obstructions on the layer take the tracks they cover.
array set blocked {}
proc block_box {layer box} {
  global step columns rows blocked
  set x0 [expr {max([$box xMin] / $step, 0)}]
  set x1 [expr {min(([$box xMax] - 1) / $step, $columns - 1)}]
  set y0 [expr {max([$box yMin] / $step, 0)}]
  set y1 [expr {min(([$box yMax] - 1) / $step, $rows - 1)}]
  for {set x $x0} {$x <= $x1} {incr x} {
    for {set y $y0} {$y <= $y1} {incr y} {
      set cx0 [expr {max([$box xMin], $x * $step)}]
      set cx1 [expr {min([$box xMax], ($x + 1) * $step)}]
      set cy0 [expr {max([$box yMin], $y * $step)}]
      set cy1 [expr {min([$box yMax], ($y + 1) * $step)}]
      if {$cx1 > $cx0 && $cy1 > $cy0} {
        set key $layer,$x,$y
        if {![info exists blocked($key)]} {
          set blocked($key) 0.0
        }
        set blocked($key) [expr {$blocked($key) + double($cx1 - $cx0) * ($cy1 - $cy0) / ($step * $step)}]
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {[dict exists $adjustments $layer]} {
        block_box $layer $sbox
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set layers {}
  foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    if {[dict exists $adjustments $layer] && $layer ni $layers} {
      lappend layers $layer
    }
  }
  # The macros' obstructions fill their outline on each layer that they block.
  foreach layer $layers {
    block_box $layer [$inst getBBox]
  }
}

# CAPACITY AND USAGE
set channel [open $out_file w]
puts $channel "step_um [ord::dbu_to_microns $step] columns $columns rows $rows"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel [format "macro %s %d %d %d %d" [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set overflow 0
dict for {layer adjustment} $adjustments {
  set tech_layer [$tech findLayer $layer]
  set tracks [expr {double($step) / [$tech_layer getPitch]}]
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set key $layer,$x,$y
      set free [expr {1.0 - min(1.0, [info exists blocked($key)] ? $blocked($key) : 0.0)}]
      set capacity [expr {$tracks * (1.0 - $adjustment) * $free}]
      set used [expr {[info exists demand($key)] ? $demand($key) : 0}]
      if {$used > $capacity + 0.5} {
        incr overflow
      }
      puts $channel [format "gcell %s %d %d %d %.1f" $layer $x $y $used $capacity]
    }
  }
}
close $channel
puts "groute_usage_map: $guides guides, $overflow GCell layers above their estimated capacity"
