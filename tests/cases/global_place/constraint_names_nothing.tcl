# expect: name nothing
set constraints $build/case_constraints_names_nothing.sdc
set input [open $repository/constraints/func.sdc]
set output [open $constraints w]
puts $output [read $input]
puts $output {set_max_delay 1000 -ignore_clock_latency -to [get_pins u_no_such_unit.meta_q_reg/D]}
close $input
close $output
