proc pin_plan {block wu_span halo} {
  set microns [$block getDbUnitsPerMicron]
  set problems {}

  # OUTLINE
  set die [$block getDieArea]
  set core [$block getCoreArea]
  foreach {name value} [list core_x0 [$core xMin] core_y0 [$core yMin] core_x1 [$core xMax] core_y1 [$core yMax]] {
    set $name [expr {double($value) / $microns}]
  }

  # TRACKS
  # Pins on the north and south edges stand on the layer's x tracks, those on the west and east
  # edges on its y tracks.
  set tracks [dict create]
  foreach grid [$block getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    if {[$grid getNumGridPatternsX]} {
      dict set tracks $layer x [lrange [$grid getGridPatternX 0] 0 2]
    }
    if {[$grid getNumGridPatternsY]} {
      dict set tracks $layer y [lrange [$grid getGridPatternY 0] 0 2]
    }
  }
  foreach layer {M5 M6} {
    if {![dict exists $tracks $layer]} {
      return [list {} [list "no $layer tracks"]]
    }
  }
  set track(M5) [expr {double([lindex [dict get $tracks M5 x] 2]) / $microns}]

  # MACROS
  set fifo_rams {}
  set weight_rams {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      fakeregfile_64x64 { lappend fifo_rams [$inst getName] }
      fakeram_256x64 { lappend weight_rams $inst }
    }
  }
  if {[llength $fifo_rams] != 4 || [llength $weight_rams] != 1} {
    return [list {} [list "[llength $fifo_rams] sample FIFO macros and [llength $weight_rams] weight SRAMs, expected 4 and 1"]]
  }
  foreach name [lsort -dictionary $fifo_rams] index {0 1 2 3} {
    set box [[$block findInst $name] getBBox]
    set fifo_y0($index) [expr {double([$box yMin]) / $microns}]
    set fifo_y1($index) [expr {double([$box yMax]) / $microns}]
  }
  set box [[lindex $weight_rams 0] getBBox]
  set weight_x0 [expr {double([$box xMin]) / $microns}]
  set weight_x1 [expr {double([$box xMax]) / $microns}]
  set weight_y0 [expr {double([$box yMin]) / $microns}]
  set dl_x0 [expr {$core_x0 + 2.0}]
  set dl_x1 [expr {$core_x1 - $wu_span - 2.0}]

  # PORTS
  set buses [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
      dict set buses $bus $bit [$bterm getName]
    } else {
      dict set buses [$bterm getName] "" [$bterm getName]
    }
  }

  # RULES
  # Ports run in the order given, buses in ascending bit order, from south to north or from west to
  # east. From and to bound the run along the edge in um (- for open). Low starts on the first track
  # at or above from, high ends on the last track at or below to, and center centres the run between
  # them. A fit pitch is the widest whole number of tracks that fits the run.
  set rules {
    antenna_in        north M5 center fit   {$dl_x0} {$dl_x1}
      {dl_in_data}
    antenna_out       south M5 center fit   {$dl_x0} {$dl_x1}
      {dl_out_data}
    core_clocks       north M5 low    {$step(antenna_in)} {$first(antenna_in) + 254 * $step(antenna_in) + 2 * $track(M5)} -
      {clk_dl clk_core rst_core_n}
    weight_updates    north M5 center 0.240 {$weight_x0} {$weight_x1}
      {wu_valid wu_ready wu_data}
    feedback_0        west  M6 center 0.384 {$fifo_y0(0)} {$fifo_y1(0)}
      {fb_data[0:63]}
    feedback_1        west  M6 center 0.384 {$fifo_y0(1)} {$fifo_y1(1)}
      {fb_data[64:127]}
    feedback_2        west  M6 center 0.384 {$fifo_y0(2)} {$fifo_y1(2)}
      {fb_data[128:191]}
    feedback_3        west  M6 center 0.384 {$fifo_y0(3)} {$fifo_y1(3)}
      {fb_data[192:255]}
    feedback_control  west  M6 low    0.384 {$fifo_y1(3) + $halo} -
      {clk_fb rst_fb_n fb_valid fb_frame fb_ant_sel}
    scan_in           east  M6 low    0.512 {$core_y0} -
      {scan_en scan_in}
    ring_clocks       east  M6 high   0.512 - {$weight_y0 - $halo}
      {clk_ring rst_ring_n scan_clk scan_mode}
    ring              east  M6 low    0.512 {$weight_y0} -
      {ring_in_valid ring_in_data ring_out_data ring_out_valid}
    scan_out          east  M6 high   0.512 - {$core_y1}
      {scan_out}
  }

  set plan [dict create]
  foreach {rule edge layer align pitch from to ports} $rules {
    set names {}
    foreach item $ports {
      if {[regexp {^(.*)\[(\d+):(\d+)\]$} $item -> bus first_bit last_bit] && [dict exists $buses $bus]} {
        set bits {}
        foreach bit [lsort -integer [dict keys [dict get $buses $bus]]] {
          if {$bit >= $first_bit && $bit <= $last_bit} {
            lappend bits $bit
          }
        }
      } elseif {[dict exists $buses $item]} {
        set bus $item
        set bits [lsort -dictionary [dict keys [dict get $buses $bus]]]
      } else {
        lappend problems "$rule: no port $item"
        continue
      }
      foreach bit $bits {
        lappend names [dict get $buses $bus $bit]
      }
    }
    set count [llength $names]
    if {!$count} {
      lappend problems "$rule: no ports"
      continue
    }

    lassign [dict get $tracks $layer [expr {$edge in {north south} ? "x" : "y"}]] origin - track_step
    set low [expr {$from eq "-" ? "" : round([expr $from] * $microns)}]
    set high [expr {$to eq "-" ? "" : round([expr $to] * $microns)}]
    if {$pitch eq "fit"} {
      set run_pitch [expr {($high - $low) / $count / $track_step * $track_step}]
    } else {
      set run_pitch [expr {round([expr $pitch] * $microns)}]
    }
    if {$run_pitch <= 0 || $run_pitch % $track_step} {
      lappend problems "$rule: pitch $run_pitch is not a whole number of $layer tracks"
      continue
    }
    set length [expr {($count - 1) * $run_pitch}]
    switch $align {
      low { set start $low }
      high { set start [expr {$high - $length}] }
      center { set start [expr {$low + ($high - $low - $length) / 2}] }
    }
    # Round up onto a track, except when the run must end at or below its bound.
    set offset [expr {($start - $origin) % $track_step}]
    if {$offset} {
      set start [expr {$align eq "high" ? $start - $offset : $start - $offset + $track_step}]
    }
    set end [expr {$start + $length}]
    if {($low ne "" && $start < $low) || ($high ne "" && $end > $high)} {
      lappend problems "$rule: $count pins at pitch $run_pitch do not fit between $from and $to"
    }
    set first($rule) [expr {double($start) / $microns}]
    set step($rule) [expr {double($run_pitch) / $microns}]

    set position $start
    foreach name $names {
      if {[dict exists $plan $name]} {
        lappend problems "$rule: $name is also in rule [lindex [dict get $plan $name] 3]"
      }
      dict set plan $name [list $edge $layer $position $rule]
      incr position $run_pitch
    }
  }

  # SPACING
  # Pins on one edge and layer must stand at least one track apart and inside the edge.
  set edges [dict create]
  dict for {name pin} $plan {
    lassign $pin edge layer position
    dict lappend edges [list $edge $layer] [list $position $name]
  }
  dict for {key pins} $edges {
    lassign $key edge layer
    lassign [dict get $tracks $layer [expr {$edge in {north south} ? "x" : "y"}]] - - track_step
    set length [expr {$edge in {north south} ? [$die dx] : [$die dy]}]
    set previous ""
    foreach pin [lsort -integer -index 0 $pins] {
      lassign $pin position name
      if {$position <= 0 || $position >= $length} {
        lappend problems "$name lies off the $edge edge"
      }
      if {$previous ne "" && $position - [lindex $previous 0] < $track_step} {
        lappend problems "$name and [lindex $previous 1] share a $layer track on the $edge edge"
      }
      set previous $pin
    }
  }
  return [list $plan $problems]
}
