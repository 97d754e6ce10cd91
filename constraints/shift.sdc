# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: every clock mux passes scan_clk, so every register, the
# synchronizers included, runs on the tester's clock.
set_case_analysis 1 [get_ports scan_mode]
# Scan enable is high, so every scan flop takes SI and the clock gate is open.
set_case_analysis 1 [get_ports scan_enable]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only.
foreach macro {fakeram_256x128 fakeregfile_32x46 fakeram7_256x32 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# PORTS
# The tester drives and samples every port against scan_clk, at 30% of its period.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set budget [expr {0.3 * [get_property [get_clocks scan_clk] period]}]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -max $budget $inputs
set_input_delay {*}$tester -min 0 $inputs

set outputs [all_outputs]
set_output_delay {*}$tester -max $budget $outputs
set_output_delay {*}$tester -min 0 $outputs
