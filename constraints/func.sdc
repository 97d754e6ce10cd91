# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_fclk$lane -period 1279.8 [get_ports rx_fclk$lane]
}
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk scan_clk}]
set_clock_uncertainty -setup 40 [get_clocks rx_fclk*]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the clock muxes pass core_clk and rx_fclk0 to rx_fclk3, and
# the scan flops and clock gates ignore their test inputs.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low in functional mode.
set_case_analysis 0 [get_ports scan_enable]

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

# INGRESS LANES
foreach lane {0 1 2 3} {
  set inputs [get_ports "rx_data$lane* rx_sof$lane rx_valid$lane rx_parity$lane*"]
  set_input_delay -clock rx_fclk$lane -max 560 $inputs
  set_input_delay -clock rx_fclk$lane -min 300 $inputs
}

# EGRESS PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set outputs [get_ports {tx_data* tx_sof* tx_valid* tx_parity*}]
set_output_delay {*}$outside -max 650 $outputs
set_output_delay {*}$outside -min 0 $outputs

set credits [get_ports tx_credit*]
set_input_delay {*}$outside -max 650 $credits
set_input_delay {*}$outside -min 0 $credits

# SCAN PORTS
# Chains 0 to 3 hold the registers of lanes 0 to 3 and chains 4 to 15 the core
# registers. In functional mode a scan port only meets the SI pin or the last
# register of its chain, so it is timed against that chain's clock, at 30% of
# its period.
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  set clock [expr {$chain < 4 ? "rx_fclk$chain" : "core_clk"}]
  if {![info exists chain_clock($clock)]} {
    set chain_clock($clock) [at_mean_arrival $clock]
  }
  set budget [expr {0.3 * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}$chain_clock($clock) -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_clock($clock) -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_clock($clock) -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_clock($clock) -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
set resets [get_ports {core_rst_n rx_rst_n*}]
# The resets are asynchronous at the pins and reach only reset synchronizers,
# whose flops assert at once, so their arrival is bounded instead of timed.
set_max_delay 1000 -ignore_clock_latency -from $resets
# The reset synchronizers absorb removal, so there is no hold check from the pins.
set_false_path -hold -from $resets

# CLOCK DOMAIN CROSSINGS
# Gray pointers and reset states cross between the lane clocks and core_clk only
# into the first stage (meta_q) of a synchronizer, so the path is bounded, not timed.
# The stages after each reset synchronizer (*_reset_stage) sample their own
# clock's domain and stay fully timed, so only instances named *_sync match.
set first_stages [get_pins *_sync.meta_q*/D]
set_max_delay 1000 -ignore_clock_latency -to $first_stages
# The first stage resolves any hold miss between unrelated clocks.
set_false_path -hold -to $first_stages
