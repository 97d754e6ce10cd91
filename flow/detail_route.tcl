set flow_corners {ss ff}
source [file dirname [info script]]/open.tcl
open_checkpoint global_route
set ::clock_tree_built 1
read_constraints $repository/constraints/func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# DETAILED ROUTE
set keepouts [add_pin_keepouts]
detailed_route -output_drc $build/detail_route_drc.rpt -output_maze $build/detail_route_maze.log \
  -droute_end_iter $router_iterations -drc_report_iter_step 10 -verbose 1
remove_pin_keepouts $keepouts

# CHECKS
set failures {}
if {![design_is_routed]} {
  lappend failures "unrouted nets remain"
}
set antennas [check_antennas -report_file $build/detail_route_antennas.rpt]
if {$antennas} {
  lappend failures "$antennas antenna violations"
}

# REPORTS
# Router markers are counted, not judged here, so that a dirty layout still
# reaches the GDS.
set markers [drt::detailed_route_num_drvs]
set report [open $build/detail_route.rpt w]
puts $report "router markers: $markers"
puts $report "checks: [expr {[llength $failures] ? "[llength $failures] failed" : "passed"}]"
foreach failure $failures {
  puts $report $failure
}
close $report
puts [exec cat $build/detail_route.rpt]
if {[llength $failures]} {
  error "detailed routing checks failed, see $build/detail_route.rpt"
}

write_db $build/detail_route.odb

# PARASITICS FOR THE ECO
# Extraction drops the router's patches from the session's wires, so it runs
# after the database is written. The ECO stage reads this SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/detail_route.spef
