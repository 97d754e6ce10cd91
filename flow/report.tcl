proc slack_lines {} {
  set lines {}
  foreach corner [get_scenes] {
    lappend lines [format "%s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" $corner \
      [expr {1e12 * [sta::worst_slack_scene $corner max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
      [expr {1e12 * [sta::worst_slack_scene $corner min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
  }
  return $lines
}

# Slack at both corners, cells and utilization, written to NAME.rpt. The
# stage stops after the report when a check has failed.
proc stage_report {name failures {electrical 1}} {
  set block [ord::get_db_block]
  set cell_count 0
  set clock_cells 0
  set cell_area 0
  set macro_area 0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match clkbuf* [$instance getName]] || [string match clkload* [$instance getName]]} {
      incr clock_cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

  set report [open $::build/$name.rpt w]
  puts $report [join [slack_lines] \n]
  puts $report [format "cells %d without taps and fill, %d of them clock tree cells" $cell_count $clock_cells]
  puts $report [format "cell area %.0f um2, macros %.0f um2, utilization %.1f%%" $cell_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  # The fanout check crashes OpenSTA under the shift constraints.
  if {$electrical} {
    puts $report [format "max slew %d, max capacitance %d, max fanout violations %d" \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  }
  puts $report "checks: [expr {[llength $failures] ? "[llength $failures] failed" : "passed"}]"
  foreach failure $failures {
    puts $report $failure
  }
  close $report
  puts [exec cat $::build/$name.rpt]

  if {[llength $failures]} {
    error "$name checks failed, see $::build/$name.rpt"
  }
}
