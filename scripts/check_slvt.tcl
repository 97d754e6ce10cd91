source [file dirname [info script]]/checks_lib.tcl

set limit_pct 35.0

# DESIGN
set input [input_of CHECK_INPUT "database or netlist"]
if {[string match *.odb $input]} {
  read_db $input
} else {
  read_lef $tech_lef
  foreach file [concat $stdcell_lef $macro_lef] {
    read_lef $file
  }
  read_verilog $input
  link_design $design_top
}
apply_case

# COUNT BY THRESHOLD VOLTAGE
# Every kit cell name ends in its flavour (_L, _R or _SL). Macros, taps, fill
# and decaps are left out.
set counts [dict create L 0 R 0 SL 0]
set skipped 0
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [is_physical_only $master]} {
    incr skipped
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    error "cell [plain_name $instance] of [$master getName] has no threshold voltage suffix"
  }
  dict incr counts $flavour
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  error "no standard cells in $input"
}

# VERDICT
set share [format %.2f [expr {100.0 * [dict get $counts SL] / $total}]]
set details [json_object [list \
  input [json_string $input] \
  cells [json_number $total] \
  lvt [json_number [dict get $counts L]] \
  rvt [json_number [dict get $counts R]] \
  slvt [json_number [dict get $counts SL]] \
  left_out [json_number $skipped] \
  limit_pct [json_number $limit_pct]]]
set message "SLVT $share% of $total cells (limit $limit_pct%), LVT [dict get $counts L], RVT [dict get $counts R], SLVT [dict get $counts SL], in [file tail $input]"
finish slvt_pct $share [expr {$share <= $limit_pct}] $message $details
