# REPEATERS ON LONG NETS
# A net whose far loads lie on a long run of M3 or M2 reads up to half as
# much slew again once extracted as on its global route (run close-2:
# net15475, 155 um from its BUFx5, 212 ps estimated and 322.8 ps
# extracted). A repeater halfway between the driver and the centroid of
# the far loads takes those loads, so that each half carries a quarter of
# the wire's RC.

# Driver and loads of a net, each as {iterm x y} in database units
proc net_ends {net} {
  set driver ""
  set loads {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    if {!$found} {
      set box [[$term getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[$term isOutputSignal]} {
      set driver [list $term $x $y]
    } elseif {[$term isInputSignal]} {
      lappend loads [list $term $x $y]
    }
  }
  return [list $driver $loads]
}

# Farthest load of a net from its driver (um), 0 for a net without both
proc farthest_load_um {net} {
  lassign [net_ends $net] driver loads
  if {$driver eq "" || [llength $loads] == 0} {
    return 0
  }
  lassign $driver - dx dy
  set farthest 0
  foreach load $loads {
    lassign $load - x y
    set farthest [expr {max($farthest, abs($x - $dx) + abs($y - $dy))}]
  }
  return [ord::dbu_to_microns $farthest]
}

# Worst slew over the loads of a net in the loaded parasitics (ps)
proc worst_load_slew {net} {
  set worst 0.0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# The first of the areas {x0 y0 x1 y1} that holds a point, or nothing
proc area_around {x y areas} {
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $area
    }
  }
  return ""
}

# A point inside a macro or its halo moves to the nearest edge of that area
# that lies in the core, clear of every macro.
proc off_macros {x y} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu [expr {$::macro_halo + 0.5}]]
  set areas {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
      set box [$instance getBBox]
      lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set core [$block getCoreArea]
  set area [area_around $x $y $areas]
  if {$area ne ""} {
    lassign $area x0 y0 x1 y1
    set best ""
    foreach point [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
      lassign $point px py
      if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax] ||
          [area_around $px $py $areas] ne ""} {
        continue
      }
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $px $py]
      }
    }
    if {$best eq ""} {
      error "no place outside the macros near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    }
    lassign $best - x y
  }
  return [list $x $y]
}

# The repeater takes the loads beyond half the farthest load's distance.
# The resizer names it after name, and it crashes (SIGFPE in
# Opendp::pointOffMacro) when it legalizes a buffer before the detailed
# placer has read the rows, so a caller runs check_placement first.
proc insert_repeater {net buffer_cell name} {
  lassign [net_ends $net] driver loads
  lassign $driver - dx dy
  set farthest 0
  foreach load $loads {
    lassign $load - x y
    set farthest [expr {max($farthest, abs($x - $dx) + abs($y - $dy))}]
  }
  set far_pins {}
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load term x y
    if {2 * (abs($x - $dx) + abs($y - $dy)) > $farthest} {
      lappend far_pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      incr sum_x $x
      incr sum_y $y
    }
  }
  set count [llength $far_pins]
  lassign [off_macros [expr {($dx + $sum_x / $count) / 2}] [expr {($dy + $sum_y / $count) / 2}]] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  insert_buffer -buffer_cell [lindex [get_lib_cells */$buffer_cell] 0] -net [get_nets [$net getName]] \
    -load_pins $far_pins -location [list $x $y] -buffer_name $name -net_name ${name}_out
  set repeater [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $far_pins 0]] \
    -filter "direction==output"]]
  return [list [get_full_name $repeater] $count]
}
