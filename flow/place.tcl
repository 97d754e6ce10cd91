source [file dirname [info script]]/open.tcl
open_checkpoint global_place
read_constraints $repository/constraints/func.sdc
apply_dont_use
set_flow_fanout_limit
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so scan_mode and
# scan_enable get their buffers by insert_buffer, at their pins.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_mode scan_enable} {
  set terminal [$block findBTerm $port]
  set box [[lindex [$terminal getBPins] 0] getBBox]
  insert_buffer -net [get_nets [[$terminal getNet] getName]] -buffer_cell $port_buffer \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMax]]] \
    -buffer_name ${port}_buffer
}

# ELECTRICAL REPAIR AND LEGALIZATION
# Case analysis hides the nets of scan_mode and scan_enable from repair_design,
# so both are left free while it runs. Each reaches every scan flop or every
# clock mux and reset synchronizer across the die.
unset_case_analysis [get_ports {scan_mode scan_enable}]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization
set_case_analysis 0 [get_ports {scan_mode scan_enable}]
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
optimize_mirroring
global_connect

# CHECKS
set failures {}
tee -variable placement_log {check_placement -verbose}
if {[regexp -nocase {violation|error} $placement_log]} {
  lappend failures "check_placement:\n$placement_log"
}
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -error_file $build/place_$supply.grid} message]} {
    lappend failures "$supply grid: $message"
  }
}

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $build/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt

set vt_counts {L 0 R 0 SL 0}
set cell_count 0
set cell_area 0
set macro_area 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cell_count
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr vt_counts $flavor
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set report [open $build/place.rpt w]
puts $report [format "worst slack %.1f ps, total negative slack %.1f ps (SS, func)" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report [format "cells %d, cell area %.0f um2 with taps, macros %.0f um2, utilization %.1f%%" \
  $cell_count $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
dict for {flavor count} $vt_counts {
  puts $report [format "%-4s %6d cells, %4.1f%%" ${flavor}VT $count [expr {100.0 * $count / $cell_count}]]
}
puts $report [format "max slew %d, max capacitance %d, max fanout violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts $report "checks: [expr {[llength $failures] ? "[llength $failures] failed" : "passed"}]"
foreach failure $failures {
  puts $report $failure
}
close $report
puts [exec cat $build/place.rpt]

if {[llength $failures]} {
  error "placement checks failed, see $build/place.rpt"
}
write_db $build/place.odb
write_verilog $build/place.v
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $build/place.png
