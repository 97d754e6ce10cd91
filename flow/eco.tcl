# ECO ON THE ROUTED DATABASE
# One session a mode. ECO_MODE=func reads detail_route.odb, repairs slew,
# setup and hold, legalizes and updates the global routes (eco_func.odb).
# ECO_MODE=shift reads that, repairs hold under the shift constraints, and
# routes the whole design again from the global routes (eco.odb). Timing is
# read from parasitics extracted from the routed wires; in the shift session
# the nets that the first session changed still carry their old wires.
#
# The detailed router does not route a few changed nets among kept wires
# here: on route-1's database, with the wires of 412 changed nets removed,
# its first pass reported 1,395,317 violations at 30%. So the shift session
# removes every signal wire and the router starts from the global routes,
# which costs as much as the detailed route stage.
set flow_corners {ss ff}
source [file dirname [info script]]/open.tcl
set mode $::env(ECO_MODE)
if {$mode eq "func"} {
  set input detail_route
  set output eco_func
} elseif {$mode eq "shift"} {
  set input eco_func
  set output eco
} else {
  error "ECO_MODE is $mode, not func or shift"
}
open_checkpoint $input
set ::clock_tree_built 1
read_constraints $repository/constraints/$mode.sdc
apply_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source [file dirname [info script]]/report.tcl

set block [ord::get_db_block]

# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
proc extract {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build/$name.spef
  foreach corner $::flow_corners {
    read_spef -corner $corner $::build/$name.spef
  }
}

# Master and place of each cell, to hold the cells that the repair leaves alone
proc cell_places {block} {
  set places [dict create]
  foreach instance [$block getInsts] {
    dict set places [$instance getName] [list [[$instance getMaster] getName] {*}[$instance getLocation] \
      [$instance getOrient]]
  }
  return $places
}

extract ${output}_before
set report [open $build/${output}_before.rpt w]
puts $report [join [slack_lines] \n]
close $report
set places_before [cell_places $block]

# REPAIR
# The resizer sizes new wires from the platform's layer RC; the nets that it
# does not touch keep their extracted parasitics.
set_wire_parasitics
dict for {layers adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
if {$mode eq "func"} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization
  repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

# Only new and resized cells are legalized; every other cell is held.
set held {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[$instance getPlacementStatus] eq "PLACED" && [dict exists $places_before $name] &&
      [lindex [dict get $places_before $name] 0] eq [[$instance getMaster] getName]} {
    $instance setPlacementStatus LOCKED
    lappend held $instance
  }
}
detailed_placement
foreach instance $held {
  $instance setPlacementStatus PLACED
}

if {$mode eq "func"} {
  global_route -end_incremental -congestion_report_file $build/${output}_congestion.rpt
  global_connect
  puts "ECO func: [llength $held] cells held in place"
  write_db $build/$output.odb
  exit
}

# Every signal wire is removed, and the router starts from the global routes.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "ECO shift: wires of $removed nets removed"
global_route -end_incremental -congestion_report_file $build/${output}_congestion.rpt
global_connect

# ROUTE
detailed_route -output_drc $build/${output}_drc.rpt -droute_end_iter $router_iterations -drc_report_iter_step 10 -verbose 1

# CHECKS
set failures {}
tee -variable placement_log {check_placement -verbose}
if {[regexp -nocase {violation|error} $placement_log]} {
  lappend failures "check_placement:\n$placement_log"
}
if {![design_is_routed]} {
  lappend failures "unrouted nets remain"
}
set antennas [check_antennas -report_file $build/${output}_antennas.rpt]
if {$antennas} {
  lappend failures "$antennas antenna violations"
}
# Router markers are counted, not judged here, as after detailed routing.
set markers [drt::detailed_route_num_drvs]

# REPORTS ON WIRES EXTRACTED AGAIN
extract $output
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -digits 1 > $build/${output}_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -digits 1 > $build/${output}_hold_paths.rpt
if {$mode eq "func"} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${output}_electrical.rpt
}
stage_report $output $failures [expr {$mode eq "func"}]
set report [open $build/$output.rpt a]
puts $report "router markers: $markers"
close $report

write_db $build/$output.odb
