# Narrows a port's pin on the routed database to the track of its access.
#
# Release 1.2's floorplan placed the core_clk pin as an M5 rectangle 0.048 um
# wide (x 159.144 to 159.192 um), twice M5's minimum width, which the deck's
# rule M5.W.3 forbids; drc runs with other seeds found it at the pin's bottom
# and top edges (runs/close_4.rst). The router reaches the pin with a via to
# M6 centred at x = 159.180 um, on an M5 track inside the pin. This procedure
# gives the pin the layer's minimum width, centred on the track of the vias
# and wires of its net that land on it, and keeps its y extent. It changes no
# wire and no cell: a metal-only change of the pin shape. It stops when the
# port has not exactly one pin box on the layer, or when what lands on the
# pin is not centred on one track.
proc narrow_pin_to_access {port_name layer_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set net [$bterm getNet]
  set pin_boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $layer_name} {
        lappend pin_boxes [list $bpin $box]
      }
    }
  }
  if {[llength $pin_boxes] != 1} {
    error "$port_name has [llength $pin_boxes] pin boxes on $layer_name, not one"
  }
  lassign [lindex $pin_boxes 0] bpin box
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] px0 py0 px1 py1
  set layer [$box getTechLayer]
  set centres {}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set on_layer [expr {[[$via getBottomLayer] getName] eq $layer_name || [[$via getTopLayer] getName] eq $layer_name}]
      } else {
        set on_layer [expr {[[$shape getTechLayer] getName] eq $layer_name}]
      }
      if {$on_layer && [$shape xMin] < $px1 && [$shape xMax] > $px0 && [$shape yMin] < $py1 && [$shape yMax] > $py0} {
        lappend centres [expr {([$shape xMin] + [$shape xMax]) / 2}]
      }
    }
  }
  set centres [lsort -unique -integer $centres]
  if {[llength $centres] != 1} {
    error "what lands on $port_name's pin on $layer_name is centred at [llength $centres] x positions, not one: $centres"
  }
  set half [expr {[$layer getWidth] / 2}]
  set centre [lindex $centres 0]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [expr {$centre - $half}] $py0 [expr {$centre + $half}] $py1
  puts [format "%s pin on %s: x %.3f to %.3f um, was %.3f to %.3f um" $port_name $layer_name \
    [ord::dbu_to_microns [expr {$centre - $half}]] [ord::dbu_to_microns [expr {$centre + $half}]] \
    [ord::dbu_to_microns $px0] [ord::dbu_to_microns $px1]]
}
