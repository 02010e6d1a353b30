# A bad copy of flow/eco_decision.tcl for the test's bad case: the rule before
# release 1.1, which kept the routed block whenever setup and hold were both
# positive and no shift cells were asked for, whatever the setup aim.
proc eco_needs_repair {setup_ps hold_ps shift_cells setup_aim_ps} {
  if {$setup_ps < 0} { return 1 }
  if {$hold_ps < 0} { return 1 }
  if {$shift_cells > 0} { return 1 }
  return 0
}
