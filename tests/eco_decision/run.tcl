# Runs the ECO stage's repair decision on every line of tests/cases/eco_decision/cases.txt.
# DECISION names the file that defines eco_needs_repair (default flow/eco_decision.tcl).
# Prints ECO DECISION PASS or FAIL; any unread line fails.
set decision [expr {[info exists ::env(DECISION)] ? $::env(DECISION) : "flow/eco_decision.tcl"}]
# The aim is read from flow/eco.tcl, so that the cases follow the stage.
set channel [open flow/eco.tcl]
set eco_script [read $channel]
close $channel
if {![regexp -line {^set setup_aim ([0-9.]+)$} $eco_script -> setup_aim]} {
  puts "ECO DECISION FAIL: flow/eco.tcl sets no setup_aim"
  exit 1
}
if {$setup_aim != 10.0} {
  puts "ECO DECISION FAIL: flow/eco.tcl aims at $setup_aim ps, and the cases are written for 10 ps"
  exit 1
}
if {[catch {source $decision} message]} {
  puts "ECO DECISION FAIL: $decision could not be read: $message"
  exit 1
}
set channel [open tests/cases/eco_decision/cases.txt]
set lines [split [read $channel] "\n"]
close $channel
set cases 0
set failures 0
set number 0
foreach line $lines {
  incr number
  if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} continue
  if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([0-9]+)\s+(repair|keep)\s+(.+)$} $line -> setup hold shift expected name]} {
    puts "ECO DECISION FAIL: line $number is not a case: $line"
    exit 1
  }
  incr cases
  set got [expr {[eco_needs_repair $setup $hold $shift $setup_aim] ? "repair" : "keep"}]
  if {$got ne $expected} {
    incr failures
    puts "MISS line $number: setup $setup ps, hold $hold ps, $shift shift cells: $got, expected $expected ($name)"
  } else {
    puts "ok   line $number: $got ($name)"
  }
}
if {$cases == 0} {
  puts "ECO DECISION FAIL: no cases read"
  exit 1
}
if {$failures} {
  puts "ECO DECISION FAIL: $failures of $cases cases"
  exit 1
}
puts "ECO DECISION PASS: $cases cases"
