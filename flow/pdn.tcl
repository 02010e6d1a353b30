source flow/common.tcl
set_thread_count $threads
read_db $build_dir/2_1_floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RING, RAILS AND STRAPS
# The M9 pairs stand 4 um apart on a 12 um pitch, placed so that one of each net crosses the FIFO
# column at the west edge, and every wider macro is crossed by both.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_ring -grid core -layers {M8 M9} -widths $strap_width -spacings 1.0 -core_offsets 1.2
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing 2.4 -pitch $strap_pitch -offset 2.6 -extend_to_core_ring

# Single-cut stacks from the rails to M9 leave the M3 to M7 tracks under the straps free, and the
# M8 to M9 arrays take a 0.114 um cut pitch, as the default pitch fails the GDS check.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACROS
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M9} -max_rows 1 -max_columns 1

pdngen

# M8 RAILS
# A wide M8 strap along the rows would cover rails of both nets and cut the other net's rails off
# from M9. So M8 is drawn as one 0.2 um rail over every M2 rail, 0.07 um from its neighbours, and
# each rail's stack to M9 already passes through it. pdngen takes no followpins on M8 (PDN-0194),
# hence the drawing by odb.
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set via89 [$tech findVia VIA89]
set half_width [expr {[ord::microns_to_dbu 0.2] / 2}]
set clearance [ord::microns_to_dbu 0.05]
set row_height [ord::microns_to_dbu 0.27]
set core [$block getCoreArea]

proc row_of {y} {
  global core row_height
  return [expr {int(round(double($y - [$core yMin]) / $row_height))}]
}

set rails [dict create]
set pads [dict create]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {"M8" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
          dict lappend pads [row_of $y] [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } elseif {[[$box getTechLayer] getName] eq "M8"} {
        dict lappend pads [row_of $y] [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        dict lappend rails $y [list $net_name [$box xMin] [$box xMax]]
      } elseif {[[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$box getDX]} {
        lappend straps [list $net_name [$box xMin] [$box xMax]]
      }
    }
  }
}

# An M8 rail also bridges each gap in its row (a macro, its halo or the core edge) when no other
# M8 shape lies within the clearance there, so the macro columns join the mesh. A bridge meets the
# M9 straps of its net through a row of V8 cuts at the 0.114 um pitch.
proc bridge_is_clear {net y x0 x1} {
  global pads half_width clearance
  set row [row_of $y]
  foreach near [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    if {![dict exists $pads $near]} continue
    foreach pad [dict get $pads $near] {
      lassign $pad pad_net left bottom right top
      if {$right <= $x0 - $clearance || $left >= $x1 + $clearance} continue
      if {$pad_net eq $net && $bottom >= $y - $half_width && $top <= $y + $half_width} continue
      if {$top > $y - $half_width - $clearance && $bottom < $y + $half_width + $clearance} {
        return 0
      }
    }
  }
  return 1
}

set cut_pitch [ord::microns_to_dbu 0.114]
set cut_margin [ord::microns_to_dbu 0.04]
set gaps 0
set bridges 0
set cuts 0
dict for {y segments} $rails {
  set net [lindex $segments 0 0]
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set spans {}
  set x [$core xMin]
  foreach segment [lsort -integer -index 1 $segments] {
    lassign $segment - x0 x1
    if {$x0 > $x} {
      lappend spans [list $x $x0 gap]
    }
    lappend spans [list $x0 $x1 rail]
    set x $x1
  }
  if {$x < [$core xMax]} {
    lappend spans [list $x [$core xMax] gap]
  }

  foreach span $spans {
    lassign $span x0 x1 kind
    if {$kind eq "gap"} {
      incr gaps
      if {![bridge_is_clear $net $y $x0 $x1]} continue
      incr bridges
      foreach strap $straps {
        lassign $strap strap_net left right
        if {$strap_net ne $net || $left < $x0 || $right > $x1} continue
        for {set cut [expr {$left + $cut_margin}]} {$cut <= $right - $cut_margin} {incr cut $cut_pitch} {
          odb::dbSBox_create $swire $via89 $cut $y STRIPE
          incr cuts
        }
      }
    }
    odb::dbSBox_create $swire $m8 $x0 [expr {$y - $half_width}] $x1 [expr {$y + $half_width}] FOLLOWPIN
  }
}
puts "M8 rails on [dict size $rails] rows, $bridges of $gaps gaps bridged, $cuts V8 cuts"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_floorplan.odb
