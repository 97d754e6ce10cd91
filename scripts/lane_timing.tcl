source [file dirname [info script]]/checks_lib.tcl

set corner $::env(CHECK_CORNER)
if {[info exists ::env(CHECK_SPEF_$corner)]} {
  set ::env(CHECK_SPEF) $::env(CHECK_SPEF_$corner)
}

read_corner $corner
set input [input_of CHECK_DB "database after clock tree synthesis"]
open_placed $input
apply_case
set parasitics [load_parasitics]
read_functional_constraints

# TIMING AT THE PINS
# With the input delay at 0, the setup time that a pin needs is the period
# less its setup slack, and its hold time is the negative of its hold slack.
# Uncertainty and derates are those of the constraints.
proc worst_path {port clock delay} {
  set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} {
    error "no $delay path from [get_full_name $port]"
  }
  set end [lindex $ends 0]
  if {![$end is_check] || [get_name [$end target_clk]] ne $clock} {
    error "[get_full_name $port] is not captured on $clock"
  }
  return [list [picoseconds [$end slack]] [get_full_name [$end pin]]]
}

set rows {}
foreach lane {0 1 2 3} {
  set clock rx_fclk$lane
  set period [json_number [get_property [get_clocks $clock] period]]
  set ports [get_ports "rx_data$lane\[*\] rx_sof$lane rx_valid$lane rx_parity$lane\[*\]"]
  if {[llength $ports] != 74} {
    error "lane $lane has [llength $ports] input pins, not 74"
  }
  set_input_delay 0 -clock $clock $ports

  set setup -Inf
  set hold -Inf
  foreach port $ports {
    lassign [worst_path $port $clock max] slack endpoint
    if {$period - $slack > $setup} {
      set setup [expr {$period - $slack}]
      set setup_pin "[get_full_name $port] to $endpoint"
    }
    lassign [worst_path $port $clock min] slack endpoint
    if {-$slack > $hold} {
      set hold [expr {-$slack}]
      set hold_pin "[get_full_name $port] to $endpoint"
    }
  }
  lappend rows [list $lane $corner [format %.1f $setup] [format %.1f $hold] \
                  [format %.1f [expr {$setup + $hold}]] $setup_pin $hold_pin]
}

# TABLE
# Written last, so that a session that stops leaves no table behind.
set handle [open $check_out/lane_timing_$corner.csv w]
puts $handle "lane,corner,setup_ps,hold_ps,window_ps,setup_path,hold_path,parasitics,input"
foreach row $rows {
  puts $handle [join [concat $row [list $parasitics $input]] ,]
}
close $handle
puts "lane timing at $corner written"
