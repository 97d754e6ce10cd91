source [file dirname [info script]]/checks_lib.tcl

set core_insertion_ps 350.0
set core_skew_ps 80.0
set lane_insertion_ps 250.0
set lane_skew_ps 25.0

# DESIGN AT THE SLOW CORNER
read_corner SS
set input [input_of CHECK_DB "database after clock tree synthesis"]
open_placed $input
apply_case
set parasitics [load_parasitics]
read_functional_constraints

# Arrivals are read from the timing graph, which a first query fills in.
sta::worst_slack -max

# CLOCK ARRIVALS
# Late arrival of the rising edge at each clock pin, with the constraints'
# derates. Each arrival must come from the named clock, propagated.
proc arrival_ps {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  if {![regexp {(\S+) \^ \(clock prop\)} [$path tag] -> source] || $source ne $clock} {
    error "arrival at [get_full_name $pin] is not from $clock propagated: [$path tag]"
  }
  return [picoseconds [$path arrival]]
}

# Clock pins of the registers (by instance) and macros (by pin) on the clock. The
# write clock of a register file macro is not a register clock in OpenSTA,
# so macro pins are found by the clocks that reach them.
proc sinks_of {clock} {
  set registers [dict create]
  set macros [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      dict set registers [get_full_name [$pin instance]] [arrival_ps $pin $clock]
    }
  }
  foreach instance [[ord::get_db_block] getInsts] {
    if {![[$instance getMaster] isBlock]} {
      continue
    }
    set cell [get_cells [plain_name $instance]]
    if {[llength $cell] != 1} {
      error "macro [plain_name $instance] not found in the timing graph"
    }
    foreach pin [get_pins -of_objects $cell] {
      set clocks [get_property $pin clocks]
      if {[get_property $pin direction] eq "input" && [llength $clocks] && $clock in [get_name $clocks]} {
        dict set macros [get_full_name $pin] [arrival_ps $pin $clock]
      }
    }
  }
  if {[dict size $registers] == 0} {
    error "clock $clock reaches no register"
  }
  return [list $registers $macros]
}

proc spread {arrivals} {
  set values [dict values $arrivals]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set items {}
set misses {}
set margin Inf
proc judge {name figure value limit} {
  set value [format %.1f $value]
  lappend ::items [json_object [list \
    tree [json_string $name] figure [json_string $figure] \
    value_ps [json_number $value] limit_ps [json_number $limit]]]
  if {$value > $limit} {
    lappend ::misses "$name $figure $value ps over $limit ps"
  }
  set ::margin [expr {min($::margin, $limit - $value)}]
}

# CORE CLOCK
lassign [sinks_of core_clk] registers macros
lassign [spread $registers] earliest latest
set insertion $latest
if {[dict size $macros]} {
  set insertion [expr {max($latest, [lindex [spread $macros] 1])}]
}
judge core_clk insertion $insertion $core_insertion_ps
judge core_clk skew [expr {$latest - $earliest}] $core_skew_ps
set trees [list [json_object [list \
  clock [json_string core_clk] \
  registers [json_number [dict size $registers]] macros [json_number [dict size $macros]] \
  register_arrival_ps [json_array [list [json_number [format %.1f $earliest]] [json_number [format %.1f $latest]]]]]]]
set summary [format "core_clk insertion %.1f ps, skew %.1f ps" $insertion [expr {$latest - $earliest}]]

# FORWARDED CLOCKS
# The capture registers of a lane are the endpoints of the timing paths from
# its 74 input pins. Each pin must reach one, on the lane's own clock.
foreach lane {0 1 2 3} {
  set clock rx_fclk$lane
  lassign [sinks_of $clock] registers macros
  set ports [get_ports "rx_data$lane\[*\] rx_sof$lane rx_valid$lane rx_parity$lane\[*\]"]
  if {[llength $ports] != 74} {
    error "lane $lane has [llength $ports] input pins, not 74"
  }
  set capture [dict create]
  foreach port $ports {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      error "[get_full_name $port] reaches no register"
    }
    foreach end $ends {
      set instance [get_full_name [[$end pin] instance]]
      if {![$end is_check] || [get_name [$end target_clk]] ne $clock || ![dict exists $registers $instance]} {
        error "[get_full_name $port] reaches [get_full_name [$end pin]], which is not a register on $clock"
      }
      dict set capture $instance [dict get $registers $instance]
    }
  }

  set insertion [lindex [spread $registers] 1]
  if {[dict size $macros]} {
    set insertion [expr {max($insertion, [lindex [spread $macros] 1])}]
  }
  lassign [spread $capture] earliest latest
  judge $clock insertion $insertion $lane_insertion_ps
  judge $clock capture_skew [expr {$latest - $earliest}] $lane_skew_ps
  lappend trees [json_object [list \
    clock [json_string $clock] \
    registers [json_number [dict size $registers]] macros [json_number [dict size $macros]] \
    capture_registers [json_number [dict size $capture]] \
    capture_arrival_ps [json_array [list [json_number [format %.1f $earliest]] [json_number [format %.1f $latest]]]]]]
  append summary [format ", %s %.1f ps, %.1f ps" $clock $insertion [expr {$latest - $earliest}]]
}

# VERDICT
set details [json_object [list \
  input [json_string $input] \
  corner [json_string SS] \
  parasitics [json_string $parasitics] \
  items [json_array $items] \
  trees [json_array $trees]]]
set message "$summary (insertion, skew), in [file tail $input]"
if {[llength $misses]} {
  set message "[join $misses {; }]; $message"
}
finish clock_tree_margin_ps [format %.1f $margin] [expr {[llength $misses] == 0}] $message $details
