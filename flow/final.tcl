set flow_corners {ss ff}
source [file dirname [info script]]/open.tcl
open_checkpoint eco_vt
set ::clock_tree_built 1
read_constraints $repository/constraints/func.sdc

set block [ord::get_db_block]

# PICTURE
# The routed layout before fill, for the README, drawn without a display
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $build/final.png

# FILL
# Every free site is filled, so that the wells and rails run unbroken.
filler_placement $fill_cells
global_connect

# CLOCK PIN
# The floorplan places core_clk as an M5 pin twice the layer's minimum width,
# which rule M5.W.3 forbids. It is narrowed to the track of the via that
# lands on it.
source [file dirname [info script]]/clock_pin_fix.tcl
narrow_pin_to_access core_clk M5

# CHECKS
set failures {}
tee -variable placement_log {check_placement -verbose}
if {[regexp -nocase {violation|error} $placement_log]} {
  lappend failures "check_placement:\n$placement_log"
}
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -error_file $build/final_$supply.grid} message]} {
    lappend failures "$supply grid: $message"
  }
}

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/final.v

# GDS
# KLayout finds the LEF files relative to the DEF, so the technology file is
# written beside it. The kit ships no layout for the fakeram and fakeregfile
# macros, which stay empty cells.
set flow_util $::env(FLOW_HOME)/util
set def_folder [file normalize $build]
exec python3 $flow_util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $def_folder/klayout.lyt --lef-files $tech_lef {*}$stdcell_lef {*}$macro_lef --reference-dir $def_folder
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design_top -rd in_def=$def_folder/final.def -rd in_files=[join $stdcell_gds] \
  -rd seal_file= -rd out_file=$def_folder/final.gds -rd tech_file=$def_folder/klayout.lyt -rd layer_map= \
  -r $flow_util/def2stream.py > $build/final_gds.log 2>@1

# EXTRACTED TIMING
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/final.spef
}
report_clock_latency -scenes ss -include_internal_latency -digits 1 > $build/final_latency.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -digits 1 > $build/final_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -digits 1 > $build/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.rpt

source [file dirname [info script]]/report.tcl
stage_report final $failures
