source [file dirname [info script]]/checks_lib.tcl

set target_pct 48.0
set tolerance_pct 3.0
set target_aspect 1.6
set aspect_tolerance 0.1

proc microns {dbu} {
  return [expr {[ord::dbu_to_microns $dbu]}]
}

# Outline and utilization of one database. Standard cells count with their
# taps and ties, fill and decaps do not.
proc measure {block} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set macros 0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  if {$core_area <= 0 || $cells == 0} {
    error "[$block getName] has no core or no cells"
  }
  return [dict create \
    die_width [microns [$die dx]] die_height [microns [$die dy]] \
    die_area [expr {[microns [$die dx]] * [microns [$die dy]]}] \
    core_width [microns [$core dx]] core_height [microns [$core dy]] core_area $core_area \
    aspect [expr {[microns [$core dx]] / [microns [$core dy]]}] \
    cells $cells cell_area $cell_area macros $macros macro_area $macro_area \
    utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

proc json_of {figures} {
  set pairs {}
  dict for {key value} $figures {
    if {$key in {cells macros}} {
      lappend pairs $key [json_number $value]
    } else {
      lappend pairs $key [json_number [format %.3f $value]]
    }
  }
  return [json_object $pairs]
}

# DATABASES
set floorplan_path [input_of CHECK_FLOORPLAN "floorplan database"]
set placed_path [input_of CHECK_PLACED "placed database"]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
read_db $placed_path
set floorplan_block [[$floorplan_db getChip] getBlock]
set placed_block [ord::get_db_block]
apply_case

set floorplan [measure $floorplan_block]
set placed [measure $placed_block]

# VERDICT
# The floorplan is sized for the starting utilization. Whole rows and sites
# and the cell count of each synthesis move it, so it is held within a band.
set problems {}
set utilization [format %.2f [dict get $floorplan utilization_pct]]
if {abs($utilization - $target_pct) > $tolerance_pct} {
  lappend problems "floorplan utilization $utilization% is not within $tolerance_pct points of $target_pct%"
}
set aspect [dict get $floorplan aspect]
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
  lappend problems [format "core aspect ratio %.3f is not within %.1f of %.1f" $aspect $aspect_tolerance $target_aspect]
}
# A placed database older than the floorplan comes from an earlier run.
if {[file mtime $placed_path] < [file mtime $floorplan_path]} {
  lappend problems "the placed database is older than the floorplan"
}
foreach key {die_width die_height core_width core_height} {
  if {abs([dict get $floorplan $key] - [dict get $placed $key]) > 0.001} {
    lappend problems "the placed database has another outline ($key)"
  }
}

set message [format "floorplan %.2f%% (target %.0f%% +/- %.0f), placed %.2f%%, core %.3f x %.3f um, aspect %.3f, die %.3f x %.3f um" \
  $utilization $target_pct $tolerance_pct [dict get $placed utilization_pct] \
  [dict get $floorplan core_width] [dict get $floorplan core_height] $aspect \
  [dict get $floorplan die_width] [dict get $floorplan die_height]]
if {[llength $problems]} {
  set message "[join $problems {; }]; $message"
}
set details [json_object [list \
  floorplan_input [json_string $floorplan_path] \
  placed_input [json_string $placed_path] \
  floorplan [json_of $floorplan] \
  placed [json_of $placed] \
  target_pct [json_number $target_pct] \
  tolerance_pct [json_number $tolerance_pct]]]
finish utilization_floorplan_pct $utilization [expr {[llength $problems] == 0}] $message $details
