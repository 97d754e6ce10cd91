set corner $::env(COMPARE_CORNER)
set flow_corners [list $corner]
source [file dirname [info script]]/../flow/open.tcl
open_checkpoint final
read_spef $build/final.spef
suppress_message STA 1010

# CONSTRAINTS
# The functional constraints without driving cells, as the model is made.
# The port load stays, since the model is judged at that load.
set handle [open $repository/constraints/func.sdc]
set constraints [read $handle]
close $handle
if {![regexp -line {^set_load\s+(\S+)\s+\[all_outputs\]} $constraints -> load]} {
  error "constraints/func.sdc sets no load on all outputs"
}
set folder $build/views_compare
set compare_constraints $folder/constraints_$corner.sdc
set handle [open $compare_constraints w]
puts -nonewline $handle [regsub -all -line {^set_driving_cell .*$} $constraints {}]
close $handle
set ::clock_tree_built 1
read_constraints $compare_constraints

# PORT GROUPS
set groups {}
foreach lane {0 1 2 3} {
  lappend groups [list rx$lane input rx_fclk$lane "rx_data$lane\[*\] rx_sof$lane rx_valid$lane rx_parity$lane\[*\]" 74]
}
foreach port {0 1 2 3} {
  lappend groups [list tx$port output core_clk "tx_data$port\[*\] tx_sof$port tx_valid$port tx_parity$port\[*\]" 74]
  lappend groups [list tx_credit$port input core_clk tx_credit$port 1]
}

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

# The ports of a group share their clock, port delays and uncertainty, so
# the group's worst path gives its figure.
proc worst_end {ports delay clock direction} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach end $ends {
    if {[get_name [$end target_clk]] eq $clock && ($worst eq "" || [$end slack] < [$worst slack])} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    error "no $delay path of [get_full_name [lindex $ports 0]] and its group against $clock"
  }
  return $worst
}

# TIMES AT THE PINS
# Setup and hold count from the clock edge at the block's pin, as the model's
# arcs do: data delay from the pin less the capture clock's delay, plus the
# register's own check. The input delay of the constraints drops out.
# Uncertainty is kept here, and left out for the nominal figure. An output
# is timed by its arrival after the clock edge at the pin.
proc group_times {ports direction clock nominal} {
  set times [dict create]
  if {$direction eq "output"} {
    foreach {figure delay} {late max early min} {
      set end [worst_end $ports $delay $clock output]
      dict set times $figure [list [picoseconds [$end data_arrival_time]] [get_full_name [$end pin]]]
    }
    return $times
  }
  set period [expr {[get_property [get_clocks $clock] period] * 1e-12}]
  foreach {figure delay} {setup max hold min} {
    set end [worst_end $ports $delay $clock input]
    set start [[$end path] start_path]
    set data [expr {[$end data_arrival_time] - [$start arrival]}]
    if {$nominal} {
      set clock_delay [$end target_clk_delay]
      set time [expr {$figure eq "setup" ? $data - $clock_delay + [$end margin] : $clock_delay - $data + [$end margin]}]
    } else {
      set required [$end data_required_time]
      set time [expr {$figure eq "setup" ? $data - ($required - $period) : $required - $data}]
    }
    dict set times $figure [list [picoseconds $time] "[get_full_name [$start pin]] to [get_full_name [$end pin]]"]
  }
  return $times
}

# The block as its constraints time it, then with derates and uncertainty
# taken out, which is what write_timing_model writes.
set rows {}
foreach nominal {0 1} {
  if {$nominal} {
    unset_timing_derate
  }
  foreach group $groups {
    lassign $group name direction clock pattern count
    set ports [get_ports $pattern]
    if {[llength $ports] != $count} {
      error "group $name has [llength $ports] ports, not $count"
    }
    dict for {figure entry} [group_times $ports $direction $clock $nominal] {
      lassign $entry time where
      dict set rows $name,$figure group $name
      dict set rows $name,$figure clock $clock
      dict set rows $name,$figure figure $figure
      dict set rows $name,$figure [expr {$nominal ? "nominal" : "block"}] [format %.2f $time]
      dict set rows $name,$figure [expr {$nominal ? "nominal_pin" : "block_pin"}] $where
    }
  }
}

# TABLE
set handle [open $folder/block_$corner.csv w]
puts $handle "group,corner,clock,figure,block_ps,nominal_ps,load_ff,block_pin"
dict for {key row} $rows {
  puts $handle [join [list [dict get $row group] $corner [dict get $row clock] [dict get $row figure] \
    [dict get $row block] [dict get $row nominal] $load [dict get $row block_pin]] ,]
}
close $handle
puts "block timing at $corner written"
