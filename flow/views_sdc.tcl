set mode $::env(VIEW_MODE)
set flow_corners {ss ff}
source [file dirname [info script]]/open.tcl
open_checkpoint final
set views $build/views
file mkdir $views

# With both corners loaded, as in the flow, each port delay takes the
# register nearest the mean arrival at both corners as its reference, on the
# extracted tree.
foreach corner $flow_corners {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_constraints $repository/constraints/$mode.sdc
write_sdc -no_timestamp -digits 3 $views/${design_top}_$mode.sdc

# CLOCK ARRIVALS
# The egress budgets count from the mean arrival of core_clk at the block's
# registers, which the chip's tree to the mappers must match.
if {$mode eq "func"} {
  set report [open $views/${design_top}_clocks.rpt w]
  foreach corner $flow_corners {
    foreach clock {core_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3} {
      puts $report [format "%s %s mean arrival %.1f" $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }
  close $report
  foreach corner $flow_corners {
    report_clock_latency -clocks [get_clocks {core_clk rx_fclk*}] -scenes $corner -include_internal_latency \
      -digits 1 >> $views/${design_top}_clocks.rpt
  }
}
