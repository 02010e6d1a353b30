source flow/common.tcl

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/eco/6_final.odb"}]
set out_file [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build_dir/unit_map.tsv"}]
if {![file exists $db_file]} {
  puts "unit_map: FAIL, $db_file is missing"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]

# UNITS BY INSTANCE NAME
# The flat netlist keeps the RTL hierarchy only in the names of registers and
# of the cells that synthesis named after them. The plan's units are formed from
# the top-level instances, with the FFT apart from the rest of the symbol bank.
set unit_patterns {
  fft {^u_symbol_bank\.u_fft\.}
  bank {^u_symbol_bank\.}
  ingest {^(u_ingest|u_sample_fifo_write|g_sample_ram)[.\\]}
  reader {^(u_sample_fifo_read|u_reader)\.}
  channelizer {^u_channelizer\.}
  correlator {^(u_correlator|u_result_arbiter)\.}
  loop {^(u_loop_unit|u_weight_arbiter|u_wu_port)\.}
  ring {^(u_ring_node|u_reg_file|u_request_fifo|u_response_fifo|u_settings_fifo|u_settings_tx|u_descriptor_fifo)\.}
  antenna_bus {^u_dl_pipe\.}
  clocking {^(u_[a-z]+_clock_mux|u_[a-z]+_clock_gate|u_[a-z]+_rst_sync|u_[a-z]+_reset_tree|scan_chain[0-9]+_lockup)}
}

proc unit_of_name {name} {
  global unit_patterns
  foreach {unit pattern} $unit_patterns {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return ""
}

set unit [dict create]
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] ne "CORE"} continue
  lappend cells $inst
  set name [$inst getName]
  set found [unit_of_name $name]
  if {$found eq ""} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set found clocking
      }
    }
  }
  if {$found ne ""} {
    dict set unit $name $found
  }
}
set named [dict size $unit]

# UNNAMED CELLS
# Every other cell takes the unit of the nearest named cell, counted in nets,
# over signal nets of at most 24 pins, so that resets, scan enable and clocks
# carry no unit across the block.
set queue {}
foreach inst $cells {
  set name [$inst getName]
  if {[dict exists $unit $name] && [dict get $unit $name] ne "clocking"} {
    lappend queue $inst
  }
}
set visited [dict create]
while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    set own [dict get $unit [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set net_name [$net getName]
      if {[dict exists $visited $net_name]} continue
      dict set visited $net_name 1
      set pins [$net getITerms]
      if {[llength $pins] > 24} continue
      foreach pin $pins {
        set other [$pin getInst]
        set other_name [$other getName]
        if {[dict exists $unit $other_name] || [[$other getMaster] getType] ne "CORE"} continue
        dict set unit $other_name $own
        lappend next $other
      }
    }
  }
  set queue $next
}

# ANTENNA BUS WIRES
# Nets from the dl_in_data pins through buffers and inverters to rank 1, from
# rank 1 to rank 2 and from rank 2 to the dl_out_data pins.
set bus_nets {}
foreach bterm [$block getBTerms] {
  if {![string match dl_*_data* [$bterm getName]]} continue
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [lsearch -exact $bus_nets $net] >= 0} continue
    lappend bus_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match u_dl_pipe.* [$inst getName]] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] || [$other isInputSignal]} {
          lappend pending [$other getNet]
        }
      }
    }
  }
}
foreach inst $cells {
  if {![string match u_dl_pipe.rank1* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend bus_nets [$iterm getNet]
    }
  }
}

# MAP
proc microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [ord::dbu_to_microns $value]}]
}

set channel [open $out_file w]
puts $channel "die\t\t[join [microns [$block getDieArea]] \t]"
foreach inst $macros {
  puts $channel "macro\t[[$inst getMaster] getName]\t[join [microns [$inst getBBox]] \t]"
}
set counts [dict create]
foreach inst $cells {
  set name [$inst getName]
  set found [expr {[dict exists $unit $name] ? [dict get $unit $name] : "other"}]
  dict incr counts $found
  puts $channel "cell\t$found\t[join [microns [$inst getBBox]] \t]"
}
foreach net [lsort -unique $bus_nets] {
  puts $channel "bus\t[$net getName]\t[join [microns [$net getTermBBox]] \t]"
}
close $channel

puts "unit_map: [llength $cells] cells, $named named, [llength [lsort -unique $bus_nets]] antenna bus nets, written to $out_file"
dict for {name count} $counts {
  puts [format "unit_map: %-12s %6d cells" $name $count]
}
