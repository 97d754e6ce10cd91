# expect: unconstrained endpoint
set constraints $build/case_output_delay_missing.sdc
set input [open $repository/constraints/func.sdc]
set output [open $constraints w]
puts $output [regsub -all -line {^set_output_delay .* \$outputs$} [read $input] {}]
close $input
close $output
