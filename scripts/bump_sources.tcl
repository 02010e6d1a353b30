# Writes the bump source points of the [power] table in signoff/ssbm.toml from
# the power grid: bumps on a 50 um grid for each supply, centred on the die,
# VSS shifted by 25 um in x and y, 16 um pads. Every M9 strap of the bump's net
# under a pad gets points at -6, -2, 2 and 6 um from the pad centre.
source flow/common.tcl
read_db [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/2_floorplan.odb"}]
set block [ord::get_db_block]

# BUMPS
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set pad 16.0
set bumps {}
for {set m -12} {$m <= 12} {incr m} {
  for {set n -12} {$n <= 12} {incr n} {
    set x [expr {$die_width / 2 + 25.0 * $m}]
    set y [expr {$die_height / 2 + 25.0 * $n}]
    if {$x < 0 || $x > $die_width || $y < 0 || $y > $die_height} continue
    if {$m % 2 == 0 && $n % 2 == 0} {
      lappend bumps VDD $x $y
    } elseif {$m % 2 != 0 && $n % 2 != 0} {
      lappend bumps VSS $x $y
    }
  }
}

# POINTS ON THE STRAPS
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box getDY] <= [$box getDX]} continue
      lappend straps [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  set lines {}
  foreach {bump_net bump_x bump_y} $bumps {
    if {$bump_net ne $net_name} continue
    set points {}
    foreach strap $straps {
      lassign $strap x bottom top
      if {abs($x - $bump_x) > $pad / 2} continue
      foreach offset {-6 -2 2 6} {
        set y [expr {$bump_y + $offset}]
        if {$y < $bottom || $y > $top} continue
        lappend points [format {["M9", %.2f, %.2f]} $x $y]
      }
    }
    if {[llength $points]} {
      lappend lines "  [join $points {, }],"
    }
  }
  puts "sources.$net_name = \["
  puts [join $lines "\n"]
  puts "\]"
}
