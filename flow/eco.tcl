# ECO ON THE ROUTED DATABASE
# One session a mode, one detailed route. ECO_MODE=func reads
# detail_route.odb with the SPEF that the detailed route stage extracted,
# repairs slew, setup and hold, legalizes the new and resized cells, removes
# the wires of the nets that changed and updates their global routes
# (eco_func.odb). ECO_MODE=shift reads that with the same SPEF, repairs hold
# under the shift constraints and routes every net without wires (eco.odb).
#
# The session never extracts before it writes its database: extraction
# drops the router's patches from the session's wires, and the detailed
# router then found 1,395,413 violations in its first pass over route-1's
# database. In the shift session the nets that the first session changed
# have no parasitics (ideal wires) until the final extraction.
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
foreach corner $flow_corners {
  read_spef -corner $corner $build/detail_route.spef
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

set report [open $build/${output}_before.rpt w]
puts $report [join [slack_lines] \n]
close $report
set places_before [cell_places $block]
proc net_pins {net} {
  return [lsort [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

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

# Nets whose pins changed, or whose cells moved or were resized, lose their
# wires and get new global routes.
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set touched [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]}]
  foreach term [$net getITerms] {
    set instance [$term getInst]
    set name [$instance getName]
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne [list \
        [[$instance getMaster] getName] {*}[$instance getLocation] [$instance getOrient]]} {
      set touched 1
    }
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "ECO $mode: $changed nets changed"
global_route -end_incremental -congestion_report_file $build/${output}_congestion.rpt
global_connect
if {$mode eq "func"} {
  write_db $build/$output.odb
  exit
}

# Nets that keep their wires lose their global routes, so that the detailed
# router takes up only the nets without wires, from both sessions.
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
  } else {
    incr open_nets
  }
}
puts "ECO: $open_nets nets to route"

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

write_db $build/$output.odb

# REPORTS ON WIRES EXTRACTED AGAIN
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$output.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/$output.spef
}
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -digits 1 > $build/${output}_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -digits 1 > $build/${output}_hold_paths.rpt
stage_report $output $failures 0
set report [open $build/$output.rpt a]
puts $report "router markers: $markers"
close $report
