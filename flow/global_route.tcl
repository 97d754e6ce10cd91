set flow_corners {ss ff}
source [file dirname [info script]]/open.tcl
open_checkpoint cts
set ::clock_tree_built 1
read_constraints $repository/constraints/func.sdc
apply_dont_use
set_flow_fanout_limit
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# GLOBAL ROUTE
dict for {layers adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
# The router stops after a bounded number of passes, with the overflow that
# is left reported, so that detailed routing can settle the rest.
tee -variable route_log [list global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $build/global_route_congestion.rpt -verbose]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)\s*$} $route_log -> \
      horizontal vertical overflow]} {
  error "no congestion summary in the global router's output"
}

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
source [file dirname [info script]]/report.tcl
set report [open $build/global_route_before_repair.rpt w]
puts $report [join [slack_lines] \n]
close $report
# Slew is repaired with a wider margin than at placement (see the
# settings), and a second pass mends what timing repair left over the
# limits.
global_route -start_incremental

# LONG NETS
# Repeaters go on the long nets whose estimate the extraction is known to
# exceed (settings, ROUTING STAGES), ahead of the repair.
source [file dirname [info script]]/repeaters.tcl
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [farthest_load_um $net] > $long_net_reach &&
      [worst_load_slew $net] > $long_net_slew} {
    lappend long_nets $net
  }
}
check_placement
foreach net $long_nets {
  lassign [insert_repeater $net $long_net_buffer long_net_repeater] repeater loads
  puts "[$net getName]: repeater $repeater for $loads far loads"
}
puts "long nets: [llength $long_nets] repeaters"

repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin -max_utilization $max_utilization
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin -max_utilization $max_utilization
detailed_placement
global_route -end_incremental -congestion_report_file $build/global_route_congestion_repair.rpt
global_connect

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check finds nothing
# and no diode is inserted. A violation stops the stage.
set antennas [check_antennas -report_file $build/global_route_antennas.rpt]
if {$antennas} {
  error "$antennas antenna violations, see $build/global_route_antennas.rpt"
}

# CHECKS
set failures {}
tee -variable placement_log {check_placement -verbose}
if {[regexp -nocase {violation|error} $placement_log]} {
  lappend failures "check_placement:\n$placement_log"
}

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -digits 1 > $build/global_route_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -digits 1 > $build/global_route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/global_route_electrical.rpt
set overflow_report [open $build/global_route_overflow.rpt w]
puts $overflow_report "global route overflow $overflow (horizontal max $horizontal, vertical max $vertical)"
close $overflow_report
stage_report global_route $failures

write_db $build/global_route.odb
