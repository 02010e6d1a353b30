# One clk_core flop gets four HB4 delay cells in front of its clock pin,
# which puts it well over 80 ps behind the rest of its tree at every corner.
# The SRAM clock pins come first in the list and are no sinks of the report,
# so the first flop is taken.
set pin ""
foreach candidate [all_registers -clock [get_clocks clk_core] -clock_pins -edge_triggered] {
  if {![[[[lindex [sta::sta_to_db_pin $candidate] 0] getInst] getMaster] isBlock]} {
    set pin $candidate
    break
  }
}
for {set i 0} {$i < 4} {incr i} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin -buffer_name late_sink$i -net_name late_sink_net$i
}
puts "case: [get_full_name $pin] delayed by four HB4 cells"
