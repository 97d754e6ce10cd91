source [file dirname [info script]]/checks_lib.tcl

set limit_ps 450.0

# CORNER TABLES
set rows {}
foreach corner {SS FF} {
  set file $check_out/lane_timing_$corner.csv
  require_file $file "lane timing at $corner (see $check_out/lane_timing_$corner.log)"
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  if {[lindex $lines 0] ne "lane,corner,setup_ps,hold_ps,window_ps,setup_path,hold_path,parasitics,input"} {
    error "$file has no header"
  }
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 9 || [lindex $fields 1] ne $corner} {
      error "line not understood in $file: $line"
    }
    foreach value [lrange $fields 2 4] {
      json_number $value
    }
    lappend rows $fields
  }
  set lanes {}
  foreach row $rows {
    if {[lindex $row 1] eq $corner} {
      lappend lanes [lindex $row 0]
    }
  }
  if {[lsort $lanes] ne {0 1 2 3}} {
    error "$file does not have one row for each lane"
  }
}

# SHEET
set csv [open $check_out/lane_sheet.csv w]
puts $csv "lane,corner,setup_ps,hold_ps,window_ps"
set rst [open $check_out/lane_sheet.rst w]
puts $rst ".. list-table:: Lane timing at the pins, against the forwarded clock at its pin"
puts $rst "   :header-rows: 1\n"
foreach heading {lane corner "setup (ps)" "hold (ps)" "window (ps)"} {
  puts $rst "   [expr {$heading eq "lane" ? "*" : " "}] - $heading"
}

set worst -Inf
set misses {}
set items {}
foreach row [lsort -index 0 -integer [lsort -index 1 -decreasing $rows]] {
  lassign $row lane corner setup hold window setup_path hold_path parasitics input
  puts $csv [join [list $lane $corner $setup $hold $window] ,]
  puts $rst "   * - $lane\n     - $corner\n     - $setup\n     - $hold\n     - $window"
  lappend items [json_object [list \
    lane [json_number $lane] corner [json_string $corner] \
    setup_ps [json_number $setup] hold_ps [json_number $hold] window_ps [json_number $window] \
    setup_path [json_string $setup_path] hold_path [json_string $hold_path] \
    parasitics [json_string $parasitics]]]
  if {$window > $worst} {
    set worst $window
    set worst_row "lane $lane at $corner"
  }
  if {$window > $limit_ps} {
    lappend misses "lane $lane at $corner window $window ps over $limit_ps ps"
  }
}
close $csv
close $rst

# VERDICT
set message "worst window $worst ps ($worst_row, limit $limit_ps ps), sheet in $check_out/lane_sheet.rst, from [file tail $input]"
if {[llength $misses]} {
  set message "[join $misses {; }]; $message"
}
set details [json_object [list \
  input [json_string $input] \
  limit_ps [json_number $limit_ps] \
  rows [json_array $items]]]
finish lane_window_ps $worst [expr {[llength $misses] == 0}] $message $details
