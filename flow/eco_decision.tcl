# Whether the ECO stage repairs the routed block, from the routed worst setup and
# hold slack in ps and the number of shift delay cells that flow/eco_shift.tcl asked
# for. Sign-off must see at least the setup aim, so the block is repaired whenever
# routed setup is below it, even where nothing violates yet. Sourced by flow/eco.tcl
# and by tests/eco_decision/run.tcl.
proc eco_needs_repair {setup_ps hold_ps shift_cells setup_aim_ps} {
  if {$setup_ps < $setup_aim_ps} { return 1 }
  if {$hold_ps < 0} { return 1 }
  if {$shift_cells > 0} { return 1 }
  return 0
}
