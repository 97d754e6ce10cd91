# THRESHOLD-VOLTAGE ECO ON THE ROUTED DATABASE
# The ECO stage's hold buffers land on some setup paths after its own setup
# repair has run, so a few endpoints miss setup once the stage has routed
# and extracted again. This stage repairs them by swapping threshold
# voltages only: the L, R and SL masters of a cell have the same size and
# pins and differ only in their implant layers, so every wire stays and
# the extracted parasitics of eco.spef still hold. The stage then stops if
# hold at either corner, or setup, misses in the flow's timing.
set flow_corners {ss ff}
source [file dirname [info script]]/open.tcl
open_checkpoint eco
set ::clock_tree_built 1
read_constraints $repository/constraints/func.sdc
apply_dont_use
source [file dirname [info script]]/report.tcl
foreach corner $flow_corners {
  read_spef -corner $corner $build/eco.spef
}

set block [ord::get_db_block]
proc cell_masters {block} {
  set masters [dict create]
  foreach instance [$block getInsts] {
    dict set masters [$instance getName] [[$instance getMaster] getName]
  }
  return $masters
}
set before [cell_masters $block]
set report [open $build/eco_vt_before.rpt w]
puts $report [join [slack_lines] \n]
close $report

# REPAIR
# Each pass swaps every L or R cell on the paths that miss setup at SS to
# its SL master, then takes back the swaps on any path that now misses hold
# at SS or FF. The resizer's own threshold-voltage move (repair_timing
# -sequence vt_swap) crashed on this database.
proc slvt_master {master} {
  if {![regexp {_ASAP7_75t_(L|R)$} $master] || [string match *xp* $master] || [string match *x1p* $master]} {
    return ""
  }
  return [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL}]
}
# Instances on a path, by name, with their timing objects
proc path_instances {path_end} {
  set instances [dict create]
  foreach pin [[$path_end path] pins] {
    set instance [$pin instance]
    if {$instance ne "NULL" && $instance ne ""} {
      dict set instances [get_full_name $instance] $instance
    }
  }
  return $instances
}
proc failing_ends {scene kind} {
  return [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [expr {$kind eq "max" ? $::setup_margin : 0.0}]]
}
set swaps [dict create]
for {set pass 1} {$pass <= 5} {incr pass} {
  set ends [failing_ends ss max]
  if {[llength $ends] == 0} {
    break
  }
  set new_swaps {}
  foreach end $ends {
    dict for {name cell} [path_instances $end] {
      set master [get_property $cell ref_name]
      if {[string match hold* $name] || [string match clk* $name] || [string match ICG* $master]} {
        continue
      }
      set target [slvt_master $master]
      if {$target eq "" || [dict exists $swaps $name]} {
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */$target] 0]
      dict set swaps $name $master
      lappend new_swaps $name
    }
  }
  set undone 0
  foreach scene {ss ff} {
    foreach end [failing_ends $scene min] {
      dict for {name cell} [path_instances $end] {
        if {[lsearch -exact $new_swaps $name] >= 0 && [dict exists $swaps $name]} {
          replace_cell $cell [lindex [get_lib_cells */[dict get $swaps $name]] 0]
          dict unset swaps $name
          incr undone
        }
      }
    }
  }
  puts [format "pass %d: %d paths missed setup, %d cells swapped to SL, %d taken back for hold" $pass \
    [llength $ends] [llength $new_swaps] $undone]
  if {[llength $new_swaps] == $undone} {
    break
  }
}

# SLEW
# A net whose loads see more than the slew limit at SS gets the SL master
# of its driver, which drives harder with the same size, pins and wires.
# In run close-2, 8 select pins of the bank write-data muxes were 2 to 11 ps
# over the 320 ps limit after extraction. A swap is taken back when a path
# through its cell then misses hold at SS or FF.
proc slew_pins {} {
  tee -quiet -variable report {report_check_types -max_slew -violators}
  return [lmap {- pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $report] {set pin}]
}
set slew_before [llength [slew_pins]]
set slew_swaps {}
foreach pin_name [slew_pins] {
  set pin [get_pins $pin_name]
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
  if {$driver eq ""} {
    continue
  }
  set cell [$driver instance]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set target [slvt_master $master]
  if {$target eq "" || [dict exists $swaps $name] || [string match clk* $name]} {
    continue
  }
  replace_cell $cell [lindex [get_lib_cells */$target] 0]
  dict set swaps $name $master
  lappend slew_swaps $name
}
set slew_undone 0
foreach scene {ss ff} {
  foreach end [failing_ends $scene min] {
    dict for {name cell} [path_instances $end] {
      if {[lsearch -exact $slew_swaps $name] >= 0 && [dict exists $swaps $name]} {
        replace_cell $cell [lindex [get_lib_cells */[dict get $swaps $name]] 0]
        dict unset swaps $name
        incr slew_undone
      }
    }
  }
}
puts [format "slew: %d pins over the limit, %d drivers swapped to SL, %d taken back for hold, %d pins over after" \
  $slew_before [llength $slew_swaps] $slew_undone [llength [slew_pins]]]

# CHECKS
# Every changed cell must keep its size, place and pins: only the flavour
# suffix of its master may differ.
set failures {}
set swapped 0
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {![dict exists $before $name]} {
    lappend failures "new cell $name"
    continue
  }
  set old [dict get $before $name]
  set new [[$instance getMaster] getName]
  if {$old ne $new} {
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $old {} ] ne [regsub {_ASAP7_75t_(L|R|SL)$} $new {}]} {
      lappend failures "$name changed from $old to $new, not a threshold-voltage swap"
    }
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  lappend failures "cell count changed"
}
foreach corner $flow_corners {
  set hold [sta::worst_slack_scene $corner min]
  if {$hold < 0} {
    lappend failures [format "hold at %s misses by %.1f ps after the swaps" $corner [expr {-1e12 * $hold}]]
  }
}
puts "threshold-voltage swaps: $swapped"

report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -digits 1 > $build/eco_vt_paths.rpt
# OpenSTA's fanout check crashes on this database, so the report counts slew
# and capacitance only.
stage_report eco_vt $failures 0
set report [open $build/eco_vt.rpt a]
puts $report [format "max slew %d, max capacitance %d" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $report
set report [open $build/eco_vt.rpt a]
puts $report "threshold-voltage swaps: $swapped"
close $report
write_db $build/eco_vt.odb
