set flow_corners {ss ff}
source [file dirname [info script]]/open.tcl
open_checkpoint cts_func
set ::clock_tree_built 1
read_constraints $repository/constraints/shift.sdc
apply_dont_use
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# SHIFT HOLD REPAIR
# In shift every register runs on scan_clk, and the core tree is about 100 ps
# longer than a lane tree. The Gray pointers into the core then miss hold at
# their first stage, which the functional constraints do not time.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
global_connect

# CHECKS
set failures {}
tee -variable placement_log {check_placement -verbose}
if {[regexp -nocase {violation|error} $placement_log]} {
  lappend failures "check_placement:\n$placement_log"
}

# REPORTS
estimate_parasitics -placement
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -digits 1 > $build/cts_shift_hold_paths.rpt
source [file dirname [info script]]/report.tcl
stage_report cts_shift $failures 0

write_db $build/cts.odb
