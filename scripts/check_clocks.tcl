source [file dirname [info script]]/checks_lib.tcl

set core_insertion_ps 350.0
set core_skew_ps 80.0
set lane_insertion_ps 250.0
set lane_skew_ps 25.0
set clock_pin_slew_ps 60.0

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
proc judge {name figure value limit {pin ""}} {
  set value [format %.1f $value]
  set pairs [list tree [json_string $name] figure [json_string $figure] \
    value_ps [json_number $value] limit_ps [json_number $limit]]
  if {$pin ne ""} {
    lappend pairs pin [json_string $pin]
  }
  lappend ::items [json_object $pairs]
  if {$value > $limit} {
    lappend ::misses "$name $figure $value ps over $limit ps[expr {$pin eq "" ? "" : " at $pin"}]"
  }
  set ::margin [expr {min($::margin, $limit - $value)}]
}

# CLOCK PIN SLEW AT TT
# The session at TT (scripts/clock_pin_slew.tcl) writes the slew of every
# register and macro clock pin, and it must list the same pins as this one.
set slew_file $check_out/clock_pin_slew_TT.csv
require_file $slew_file "clock pin slew at TT (see $check_out/clock_pin_slew_TT.log)"
set handle [open $slew_file]
set lines [split [string trim [read $handle]] \n]
close $handle
if {[lindex $lines 0] ne "kind,clock,pin,slew_ps"} {
  error "$slew_file has no header"
}
set slews_tt {}
foreach line [lrange $lines 1 end] {
  set fields [split $line ,]
  if {[llength $fields] != 4 || [lindex $fields 0] ni {register macro}} {
    error "line not understood in $slew_file: $line"
  }
  lassign $fields kind clock pin slew
  json_number $slew
  dict set slews_tt $clock $kind $pin $slew
}

set macro_pins {}
proc judge_slew {clock registers macros} {
  if {![dict exists $::slews_tt $clock register]} {
    error "no clock pin of $clock in $::slew_file"
  }
  set register_slews [dict get $::slews_tt $clock register]
  set macro_slews [expr {[dict exists $::slews_tt $clock macro] ? [dict get $::slews_tt $clock macro] : {}}]
  if {[dict size $register_slews] != [dict size $registers] || [dict size $macro_slews] != [dict size $macros]} {
    error "$clock: [dict size $register_slews] register and [dict size $macro_slews] macro clock pins at TT,\
      [dict size $registers] and [dict size $macros] at SS"
  }

  set worst -Inf
  dict for {pin slew} $register_slews {
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
  }
  judge $clock register_pin_slew_tt $worst $::clock_pin_slew_ps $worst_pin

  set worst -Inf
  dict for {pin arrival} $macros {
    if {![dict exists $macro_slews $pin]} {
      error "macro clock pin $pin of $clock has no slew at TT"
    }
    set slew [dict get $macro_slews $pin]
    set slew_ss [expr {max([get_property [get_pins $pin] slew_max_rise], [get_property [get_pins $pin] slew_max_fall])}]
    lappend ::macro_pins [json_object [list \
      pin [json_string $pin] clock [json_string $clock] \
      arrival_ps [json_number [format %.1f $arrival]] \
      slew_ss_ps [json_number [format %.1f [picoseconds [expr {$slew_ss * [sta::unit_scale time]}]]]] \
      slew_tt_ps [json_number $slew]]]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
  }
  if {[dict size $macros]} {
    judge $clock macro_pin_slew_tt $worst $::clock_pin_slew_ps $worst_pin
    return [list $worst $worst_pin]
  }
  return {}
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
set worst_macro [judge_slew core_clk $registers $macros]
set trees [list [json_object [list \
  clock [json_string core_clk] \
  registers [json_number [dict size $registers]] macros [json_number [dict size $macros]] \
  register_arrival_ps [json_array [list [json_number [format %.1f $earliest]] [json_number [format %.1f $latest]]]]]]]
set summary [format "core_clk insertion %.1f ps, skew %.1f ps, macro pin slew at TT %.1f ps (%s)" $insertion \
  [expr {$latest - $earliest}] {*}$worst_macro]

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
  set worst_macro [judge_slew $clock $registers $macros]
  lappend trees [json_object [list \
    clock [json_string $clock] \
    registers [json_number [dict size $registers]] macros [json_number [dict size $macros]] \
    capture_registers [json_number [dict size $capture]] \
    capture_arrival_ps [json_array [list [json_number [format %.1f $earliest]] [json_number [format %.1f $latest]]]]]]
  append summary [format ", %s %.1f ps, %.1f ps" $clock $insertion [expr {$latest - $earliest}]]
  if {[llength $worst_macro]} {
    append summary [format ", %.1f ps" [lindex $worst_macro 0]]
  }
}

# VERDICT
set details [json_object [list \
  input [json_string $input] \
  corner [json_string SS] \
  parasitics [json_string $parasitics] \
  slew_corner [json_string TT] \
  items [json_array $items] \
  trees [json_array $trees] \
  macro_pins [json_array $macro_pins]]]
set message "$summary (insertion, skew, macro pin slew at TT), in [file tail $input]"
if {[llength $misses]} {
  set message "[join $misses {; }]; $message"
}
finish clock_tree_margin_ps [format %.1f $margin] [expr {[llength $misses] == 0}] $message $details
