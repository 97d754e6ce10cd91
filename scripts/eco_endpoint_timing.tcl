# TIMING OF THE ECO'S CHANGED REGISTERS ON THE FINAL LAYOUT
# The same endpoints as eco_function_before.rpt (release 1.2's extraction)
# and eco_function_after.rpt (the patch route's extraction), with the same
# session set-up as flow/eco_function.tcl, on the ECO's final database and
# its final extraction: after the electrical rounds and the
# threshold-voltage stage. Written to eco_function_final.rpt of the ECO's
# build folder (FLOW_BUILD), for the ECO's run record.
set flow_corners {ss ff}
source [file dirname [info script]]/../flow/open.tcl
open_checkpoint final
set ::clock_tree_built 1
read_constraints $repository/constraints/func.sdc
source $repository/flow/report.tcl
foreach corner $flow_corners {
  read_spef -corner $corner $build/final.spef
}

set endpoints {}
set handle [open $build/eco_cones.rpt]
foreach line [split [read $handle] \n] {
  if {[regexp {^changed (\S+)/(\S+)$} $line -> instance_name pin_name]} {
    lappend endpoints $instance_name/$pin_name
  }
}
close $handle
if {[llength $endpoints] == 0} {
  error "no changed endpoints in $build/eco_cones.rpt"
}
set lines [slack_lines]
foreach endpoint $endpoints {
  set pins [get_pins $endpoint]
  if {[llength $pins] != 1} {
    error "endpoint $endpoint is not one pin of the final database"
  }
  lappend lines [format "%s setup %.1f ps hold %.1f ps" $endpoint [get_property $pins slack_max] [get_property $pins slack_min]]
}
set report [open $build/eco_function_final.rpt w]
puts $report [join $lines \n]
close $report
puts "eco_function_final.rpt: [llength $endpoints] endpoints"
