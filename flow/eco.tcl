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
# The detailed route also takes up kept nets within a tile of this side
# around the nets that it routes again (5 global route cells).
set eco_tile_um 2.85
# Iterations of each detailed route pass. In run route-3 the first pass was
# down to its last six markers after 6 iterations and kept them to the 64th.
set eco_router_iterations 20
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

# Nets that keep their wires and pass nowhere near an open net lose their
# global routes, so that the detailed router takes up the open nets of both
# sessions and the kept nets around them, which it may route again. With
# every kept net's routes taken off, run eco-1 ended with 11 shorts on M2
# between new nets and kept wires that the router could not move. Near means
# sharing a tile of eco_tile_um square with an open net's global route.
set tile [ord::microns_to_dbu $eco_tile_um]
proc guide_tiles {net} {
  set tiles {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set x [expr {[$box xMin] / $::tile}]} {$x <= [$box xMax] / $::tile} {incr x} {
      for {set y [expr {[$box yMin] / $::tile}]} {$y <= [$box yMax] / $::tile} {incr y} {
        lappend tiles $x,$y
      }
    }
  }
  return $tiles
}
set open_tiles [dict create]
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  foreach key [guide_tiles $net] {
    dict set open_tiles $key 1
  }
  incr open_nets
}
set saved_guides [dict create]
set near_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set near 0
  foreach key [guide_tiles $net] {
    if {[dict exists $open_tiles $key]} {
      set near 1
      break
    }
  }
  if {$near} {
    incr near_nets
    continue
  }
  dict set saved_guides [$net getName] [lmap guide [$net getGuides] {
    list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
  }]
  $net clearGuides
}
puts "ECO: $open_nets open nets, $near_nets kept nets near them"

# ROUTE
# Markers left by the first pass name their nets. Those nets lose their
# wires, get their global routes back, and the router runs once more.
proc route {pass} {
  detailed_route -output_drc $::build/${::output}_drc_$pass.rpt -droute_end_iter $::eco_router_iterations \
    -drc_report_iter_step 10 -verbose 1
  return [drt::detailed_route_num_drvs]
}
set markers [route 1]
if {$markers} {
  set handle [open $build/${output}_drc_1.rpt]
  set marker_nets [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
  close $handle
  foreach item $marker_nets {
    # The report writes names as the database keeps them, brackets escaped.
    set net [$block findNet [string range $item 4 end]]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} [string range $item 4 end]]]
    }
    if {$net eq "NULL"} {
      error "marker names an unknown net: $item"
    }
    if {[dict exists $saved_guides [$net getName]]} {
      foreach guide [dict get $saved_guides [$net getName]] {
        lassign $guide layer via_layer box congested
        odb::dbGuide_create $net $layer $via_layer $box $congested
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: $markers markers after the first pass, [llength $marker_nets] nets routed again"
  set markers [route 2]
}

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
