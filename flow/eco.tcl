# ECO ON THE ROUTED DATABASE
# The session never extracts before it writes its database: extraction
# drops the router's patches from the session's wires, and the detailed
# router then found 1,395,413 violations in its first pass over route-1's
# database. In the shift session the nets that the first session changed
# have no parasitics (ideal wires) until the final extraction.
set flow_corners {ss ff}
source [file dirname [info script]]/open.tcl
set mode $::env(ECO_MODE)
source [file dirname [info script]]/repeaters.tcl
# An electrical round repairs the slew and capacitance misses that the
# extraction of eco.odb shows, under the functional constraints, and routes
# and extracts again (mk/flow.mk runs the rounds).
if {$mode eq "func"} {
  set input detail_route
  set output eco_func
  set constraints func
} elseif {$mode eq "shift"} {
  set input eco_func
  set output eco
  set constraints shift
} elseif {$mode eq "electrical"} {
  set input eco
  set output eco
  set constraints func
} else {
  error "ECO_MODE is $mode, not func, shift or electrical"
}
open_checkpoint $input
set ::clock_tree_built 1
read_constraints $repository/constraints/$constraints.sdc
apply_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source [file dirname [info script]]/report.tcl

set block [ord::get_db_block]

# The kit has one set of extraction rules, so both corners read the same SPEF.
set extraction [expr {$mode eq "electrical" ? "eco" : "detail_route"}]
foreach corner $flow_corners {
  read_spef -corner $corner $build/$extraction.spef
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
# The nets that the repair does not touch keep their extracted parasitics,
# and a net that it makes has none until the stage extracts again: the
# resizer times it as an ideal wire. On route-4's database, buffers that
# repair_design put in here left a BUFx3 driving 230 um, and hold buffers
# then went onto that path; after routing, setup at SS fell from -22.2 to
# -109.9 ps (runs/eco_4.rst). Setup repair therefore only resizes and swaps
# threshold voltages and pins, which keep every net, and slew is repaired
# before routing. Hold buffers make short nets beside their loads.
set_wire_parasitics
dict for {layers adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# ELECTRICAL REPAIR
# Slew and capacitance misses are read from the extraction. The driver of
# each net that misses first gets the weakest stronger master of its own
# function that leaves eco_slew_margin of the limit at every load on the
# extracted net, since the net is routed again. A net that no master clears
# keeps its driver and gets a repeater halfway to its far loads
# (repeaters.tcl).
if {$mode in {func electrical}} {
  proc miss_nets {} {
    set nets [dict create]
    foreach scene $::flow_corners {
      tee -quiet -variable report [list report_check_types -max_slew -max_capacitance -violators -scenes $scene \
        -max_count 100000 -digits 2 -no_line_splits]
      foreach {- pin_name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $report] {
        dict set nets [[sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]] getName] 1
      }
    }
    return [dict keys $nets]
  }
  # Least slack of a net's slew and capacitance checks over the corners, as
  # a share of the limit
  proc electrical_slack {net_name} {
    set least ""
    foreach scene $::flow_corners {
      tee -quiet -variable report [list report_check_types -max_slew -max_capacitance -net $net_name -scenes $scene -digits 2]
      foreach {- limit value slack} [regexp -all -inline -line {^\S+\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $report] {
        set share [expr {$slack / $limit}]
        if {$least eq "" || $share < $least} {
          set least $share
        }
      }
    }
    if {$least eq ""} {
      error "no slew or capacitance check read on $net_name"
    }
    return $least
  }
  # Masters of the same function (name up to the drive) that drive harder,
  # weakest first, without the cells that the flow does not use
  proc stronger_masters {master} {
    if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> function drive - -]} {
      return {}
    }
    set candidates {}
    foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_SL] {
      set name [get_name $cell]
      if {[regexp "^${function}x(\\d+)f?_ASAP7_75t_SL\$" $name -> size] && $size > $drive &&
          ![get_property $cell dont_use]} {
        lappend candidates [list $size $name]
      }
    }
    return [lmap candidate [lsort -integer -index 0 [lsort -unique $candidates]] {lindex $candidate 1}]
  }
  set margin_share [expr {$eco_slew_margin / 100.0}]
  set sized 0
  set repeated 0
  set miss_nets [miss_nets]
  check_placement
  foreach net_name $miss_nets {
    set net [$block findNet $net_name]
    set driver [lindex [net_ends $net] 0]
    if {$driver eq ""} {
      error "net $net_name misses its slew or capacitance limit and has no driver"
    }
    set instance [[lindex $driver 0] getInst]
    set cell [get_cells [$instance getName]]
    set original [get_property $cell ref_name]
    set chosen ""
    foreach master [stronger_masters $original] {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      if {[electrical_slack $net_name] >= $margin_share} {
        set chosen $master
        break
      }
    }
    if {$chosen ne ""} {
      puts "ECO $mode: $net_name driver [$instance getName] $original -> $chosen"
      incr sized
      continue
    }
    if {[get_property $cell ref_name] ne $original} {
      replace_cell $cell [lindex [get_lib_cells */$original] 0]
    }
    lassign [insert_repeater $net $long_net_buffer eco_repeater] repeater loads
    puts "ECO $mode: $net_name gets repeater $repeater for $loads far loads"
    incr repeated
  }
  puts "ECO $mode: [llength $miss_nets] nets over a slew or capacitance limit, $sized drivers sized, $repeated repeaters"
}

if {$mode eq "func"} {
  repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

# The resizer can report an endpoint mended that still misses hold once
# routed: in run close-3 a lane 3 FIFO macro input stayed 1.8 ps short at
# FF through a round whose repair had called it met. In a round, each data
# pin that the extraction's check found short (eco_hold_pins_MODE.txt,
# written by eco_check.tcl) gets a delay buffer right before it, while its
# setup slack at SS covers the buffer.
set delay_buffers 0
set hold_pins [dict create]
if {$mode eq "electrical"} {
  foreach check_mode {func shift} {
    set file $build/eco_hold_pins_$check_mode.txt
    if {[file exists $file]} {
      set handle [open $file]
      foreach name [split [string trim [read $handle]] \n] {
        if {$name ne ""} {
          dict set hold_pins $name 1
        }
      }
      close $handle
    }
  }
}
foreach name [dict keys $hold_pins] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "the hold check names $name, which is no pin"
  }
  set setup [get_property $pin slack_max]
  if {$setup ne "INF" && $setup < 50.0} {
    puts "ECO $mode: $name misses hold with [format %.1f $setup] ps of setup slack, left"
    continue
  }
  if {$delay_buffers == 0} {
    check_placement
  }
  insert_buffer -buffer_cell [lindex [get_lib_cells */$eco_hold_buffer] 0] -net [get_nets -of_objects $pin] \
    -load_pins $pin -buffer_name eco_hold_delay -net_name eco_hold_delay_net
  puts "ECO $mode: delay buffer before $name"
  incr delay_buffers
}
puts "ECO $mode: $delay_buffers delay buffers for hold"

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
# wires and get new global routes, and so do the nets that an earlier
# attempt of this session left with a pin that the detailed router found no
# access point for (see ROUTE).
set access_file $build/${output}_access_nets.txt
set access_nets [dict create]
if {[file exists $access_file]} {
  set handle [open $access_file]
  foreach name [split [string trim [read $handle]] \n] {
    if {[$block findNet $name] eq "NULL"} {
      error "$access_file names $name, which is no net"
    }
    dict set access_nets $name 1
  }
  close $handle
  puts "ECO $mode: [dict size $access_nets] nets rerouted for pin access, from $access_file"
}
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set touched [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]
    || [dict exists $access_nets [$net getName]]}]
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
# The incremental route sees the detailed routes of the kept nets, which
# fill some cells beyond the global router's capacity. In run close-2 it
# ended with congestion after 261 changed nets (GRT-0116), which stopped
# the stage; the detailed router settles it, as after the global route
# stage, and its markers are counted.
global_route -end_incremental -allow_congestion -congestion_report_file $build/${output}_congestion.rpt
global_connect

# The incremental router can leave a changed net without global routes: in
# a trial round on close-2's eco.odb, the input net of a hold buffer two
# cells from its driver, which the detailed router then left open. Such a
# net gets guides on M1 to M3 over the gcells of its pins.
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
proc grid_below {value lines} {
  set below [lindex $lines 0]
  foreach line $lines {
    if {$line > $value} {
      break
    }
    set below $line
  }
  return $below
}
proc grid_above {value lines} {
  foreach line $lines {
    if {$line > $value} {
      return $line
    }
  }
  return [lindex $lines end]
}
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL" ||
      [llength [$net getGuides]] > 0 || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] < 2} {
    continue
  }
  set boxes [lmap term [$net getITerms] {$term getBBox}]
  set box [odb::Rect]
  $box init [grid_below [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]] [$grid getGridX]] \
    [grid_below [tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]] [$grid getGridY]] \
    [grid_above [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]] [$grid getGridX]] \
    [grid_above [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]] [$grid getGridY]]
  foreach layer {M1 M2 M3} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $box 0
  }
  puts "ECO $mode: guides for [$net getName], which the incremental route left without"
  incr guided
}
puts "ECO $mode: $guided nets given guides over their pins"
if {$mode eq "func"} {
  write_db $build/$output.odb
  exit
}

# KEPT NETS THE ROUTER MAY MOVE
# The router moves a kept net out of an open net's way only when the kept
# net has global routes. Only the kept nets that can stand in the way of an
# open net keep theirs: those with a wire or via between M1 and M3 over a
# new, moved or resized cell, or with a pin on a cell beside one. Those
# cells are the cells whose every signal pin is on an open net, which also
# finds the func session's.
set eco_margin_um 0.108 ;# two sites on each side of a cell
set open_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"} {
    dict set open_nets [$net getName] 1
  }
}

set bin [ord::microns_to_dbu 1.0]
set margin [ord::microns_to_dbu $eco_margin_um]
set areas [dict create]
set eco_cells 0
foreach instance [$block getInsts] {
  set signal_pins 0
  set open_pins 0
  foreach term [$instance getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      incr signal_pins
      incr open_pins [dict exists $open_nets [$net getName]]
    }
  }
  if {$signal_pins == 0 || $open_pins < $signal_pins} {
    continue
  }
  set box [$instance getBBox]
  set area [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
  lassign $area x0 y0 x1 y1
  for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
    for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
      dict lappend areas $x,$y $area
    }
  }
  incr eco_cells
}

proc touches_eco_area {x0 y0 x1 y1} {
  for {set x [expr {$x0 / $::bin}]} {$x <= $x1 / $::bin} {incr x} {
    for {set y [expr {$y0 / $::bin}]} {$y <= $y1 / $::bin} {incr y} {
      if {![dict exists $::areas $x,$y]} {
        continue
      }
      foreach area [dict get $::areas $x,$y] {
        lassign $area ax0 ay0 ax1 ay1
        if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} {
          return 1
        }
      }
    }
  }
  return 0
}

set movable [dict create]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $path_iterator begin $wire
  while {![dict exists $movable [$net getName]] && [$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set low [expr {[[[$shape getTechVia] getBottomLayer] getName] in {M1 M2}}]
      } else {
        set low [expr {[[$shape getTechLayer] getName] in {M1 M2 M3}}]
      }
      if {$low && [touches_eco_area [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        dict set movable [$net getName] 1
        break
      }
    }
  }
}
foreach instance [$block getInsts] {
  set box [$instance getBBox]
  if {![touches_eco_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    continue
  }
  foreach term [$instance getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $open_nets [$net getName]]} {
      dict set movable [$net getName] 1
    }
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && ![dict exists $open_nets [$net getName]] &&
      ![dict exists $movable [$net getName]]} {
    $net clearGuides
  }
}
puts "ECO: [dict size $open_nets] open nets, $eco_cells cells added or moved, [dict size $movable] kept nets movable"

# ROUTE
# One pass. Iterations 0 and 1 visit every tile of the die whatever the
# number of open nets (about 14 minutes each at six threads), the later
# ones only the tiles with markers. A second pass would pay for pin access
# and those two iterations again.
# The router can stop with DRT-1231, a pin without an access point, on a
# net that the session did not touch: in run close-2 on the SE pins of two
# scan registers, 1.5 minutes in. The nets of those pins are then written
# to the access file and the session ends with status 3; make runs it again
# (mk/flow.mk), and that attempt reroutes those nets as well.
set eco_router_iterations 20
set keepouts [add_pin_keepouts]
if {[catch {tee -variable route_log [list detailed_route -output_drc $build/${output}_drc.rpt \
      -droute_end_iter $eco_router_iterations -drc_report_iter_step 10 -verbose 1]} message]} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$message ne "DRT-1231" || [llength $pins] == 0} {
    error $message
  }
  set handle [open $access_file a]
  foreach {- pin} $pins {
    if {![regexp {^(.*)/([^/]+)$} $pin -> instance_name terminal_name] ||
        [set instance [$block findInst $instance_name]] eq "NULL"} {
      error "router names pin $pin, which the database does not hold"
    }
    set net [[$instance findITerm $terminal_name] getNet]
    if {$net eq "NULL" || [dict exists $access_nets [$net getName]]} {
      error "pin $pin has no access point although its net was rerouted"
    }
    puts $handle [$net getName]
    puts "no access point at $pin: its net [$net getName] goes to $access_file"
  }
  close $handle
  exit 3
}
remove_pin_keepouts $keepouts
set markers [drt::detailed_route_num_drvs]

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
