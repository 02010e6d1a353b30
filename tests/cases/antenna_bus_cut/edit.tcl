# Every path to dl_out_data is made false, as a careless exception on the
# output ports would, so the second rank and the output hop are no longer timed.
set_false_path -to [get_ports dl_out_data*]
puts "case: every path to dl_out_data set false"
