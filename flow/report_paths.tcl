source [file dirname [info script]]/open.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "place"}]
open_checkpoint $stage
read_constraints $repository/constraints/func.sdc
set_wire_parasitics
estimate_parasitics -placement
set report $build/${stage}_named_paths.rpt

# WORST PATHS
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end >> $report

# BANK GRANT LOOP
# A writer's head request reaches a bank arbiter, whose grant returns to the
# writers' head registers in the same cycle.
exec echo "\nBank grant loop, writer head registers to writer head registers" >> $report
report_checks -path_delay max -from [get_cells {g_lane[*].u_frame_writer.head_*}] \
  -to [get_cells {g_lane[*].u_frame_writer.head_*}] -format full_clock_expanded -digits 1 >> $report

# BANK READ PATH
exec echo "\nBank read path, from a bank macro" >> $report
report_checks -path_delay max -from [get_cells {u_frame_memory.g_bank[*].u_bank.u_ram.u_macro}] \
  -format full_clock_expanded -digits 1 >> $report
