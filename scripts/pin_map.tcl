source flow/common.tcl

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/eco/6_final.odb"}]
if {![file exists $db_file]} {
  puts "pin_map: FAIL, $db_file is missing"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set die [$block getDieArea]

# EDGE AND LAYER OF EVERY PIN
# A bus is listed once per edge and layer, with its bit range, its span along
# the edge and the pitch of its bits where that is even.
set groups [dict create]
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend unplaced $name
    continue
  }
  # The supply pins are the M9 straps of the grid, which the bumps land on.
  if {[$bterm getSigType] in {POWER GROUND}} {
    set shapes [concat {*}[lmap bpin $bpins {$bpin getBoxes}]]
    set layers [lsort -unique [lmap shape $shapes {[$shape getTechLayer] getName}]]
    dict lappend groups [list "top" [join $layers ,] $name] [list "" [llength $shapes]]
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set along [ord::dbu_to_microns [expr {$edge in {north south} ? $x : $y}]]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend groups [list $edge $layer $bus] [list $bit $along]
  } else {
    dict lappend groups [list $edge $layer $name] [list "" $along]
  }
}

# Ordered by edge, then by the first position along it.
set order {}
foreach key [dict keys $groups] {
  set first [lindex [lsort -real [lmap bit [dict get $groups $key] {lindex $bit 1}]] 0]
  lappend order [list [lindex $key 0] $first $key]
}
set keys [lmap entry [lsort -index 0 [lsort -real -index 1 $order]] {lindex $entry 2}]

puts [format "%-6s %-5s %-22s %5s  %s" edge layer port pins "position along the edge (um)"]
foreach key $keys {
  lassign $key edge layer port
  set bits [dict get $groups $key]
  if {$edge eq "top"} {
    puts [format "%-6s %-5s %-22s %5d  %s" $edge $layer $port [lindex $bits 0 1] "shapes over the die"]
    continue
  }
  set bits [lsort -real -index 1 $bits]
  set positions [lmap bit $bits {lindex $bit 1}]
  set first [lindex $positions 0]
  set last [lindex $positions end]
  if {[lindex $bits 0 0] ne ""} {
    set numbers [lsort -integer [lmap bit $bits {lindex $bit 0}]]
    set port "$port\[[lindex $numbers end]:[lindex $numbers 0]\]"
  }
  if {[llength $positions] == 1} {
    set where [format "%.3f" $first]
  } else {
    set steps [lsort -real -unique [lmap a [lrange $positions 0 end-1] b [lrange $positions 1 end] {format %.3f [expr {$b - $a}]}]]
    set where [format "%.3f to %.3f" $first $last]
    if {[llength $steps] == 1} {
      append where ", pitch [lindex $steps 0]"
    }
  }
  puts [format "%-6s %-5s %-22s %5d  %s" $edge $layer $port [llength $bits] $where]
}

# Every port must have a pin shape, since the chip routes to it.
if {[llength $unplaced]} {
  puts "pin_map: FAIL, [llength $unplaced] ports without a pin: [lrange $unplaced 0 9]"
  exit 1
}
puts "pin_map: [llength [$block getBTerms]] ports"
