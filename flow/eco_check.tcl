# ELECTRICAL AND HOLD CHECK OF THE ECO STAGE
# Slew and capacitance misses on eco.odb's extraction at SS, TT and FF in
# one mode, and hold at SS and FF, written to eco_electrical_MODE.rpt. The
# session ends with status 4 when there is a miss, so that make runs
# another round. OpenSTA's fanout check crashes on this database, so fanout is left
# to sign-off, which judges it from Liberty's limits.
set flow_corners {ss tt ff}
source [file dirname [info script]]/open.tcl
set mode $::env(ECO_MODE)
if {$mode ni {func shift}} {
  error "ECO_MODE is $mode, not func or shift"
}
open_checkpoint eco
set ::clock_tree_built 1
read_constraints $repository/constraints/$mode.sdc
foreach corner $flow_corners {
  read_spef -corner $corner $build/eco.spef
}

set lines {}
set misses 0
set hold_pins [dict create]
foreach corner $flow_corners {
  tee -quiet -variable report [list report_check_types -max_slew -max_capacitance -violators -scenes $corner \
    -max_count 100000 -digits 1 -no_line_splits]
  set counts [dict create slew 0 capacitance 0]
  set section ""
  foreach line [split $report \n] {
    if {$line eq "max slew"} {
      set section slew
    } elseif {$line eq "max capacitance"} {
      set section capacitance
    } elseif {[string match {*(VIOLATED)} $line]} {
      if {$section eq ""} {
        error "a miss outside the slew and capacitance sections: $line"
      }
      dict incr counts $section
    }
  }
  set slew [dict get $counts slew]
  set capacitance [dict get $counts capacitance]
  lappend lines "$mode $corner: max slew $slew, max capacitance $capacitance"
  if {$slew + $capacitance > 0} {
    lappend lines [string trim $report]
  }
  incr misses [expr {$slew + $capacitance}]

  # Hold on the extracted routes of the stage's own hold buffers, which it
  # timed as ideal wires: in run close-3 a lane 3 FIFO input missed by
  # 1.8 ps at FF after the shift session's route.
  if {$corner in {ss ff}} {
    set hold [expr {1e12 * [sta::worst_slack_scene $corner min]}]
    lappend lines [format "%s %s: hold worst %.1f ps" $mode $corner $hold]
    if {$hold < 0} {
      report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -digits 1 > \
        $build/eco_check_hold_${mode}_$corner.rpt
      foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
          -slack_max 0.0] {
        dict set hold_pins [get_full_name [$end pin]] 1
      }
      incr misses
    }
  }
}
# Data pins short of hold, for the next round's delay buffers
set handle [open $build/eco_hold_pins_$mode.txt w]
puts -nonewline $handle [join [dict keys $hold_pins] \n]
close $handle

set handle [open $build/eco_electrical_$mode.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {$misses > 0} {
  exit 4
}
