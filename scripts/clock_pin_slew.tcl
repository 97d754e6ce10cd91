source [file dirname [info script]]/checks_lib.tcl

# DESIGN AT ONE CORNER
set corner $::env(CHECK_CORNER)
read_corner $corner
set input [input_of CHECK_DB "database after clock tree synthesis"]
open_placed $input
apply_case
set parasitics [load_parasitics]
read_functional_constraints
sta::worst_slack -max

# CLOCK PIN SLEW
# The worse of the rising and the falling slew at each register and macro
# clock pin of the functional clocks, one line a pin. Pin properties come
# in the Liberty's time unit.
proc slew_ps {pin} {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  return [format %.1f [picoseconds [expr {$slew * [sta::unit_scale time]}]]]
}

set table [open $check_out/clock_pin_slew_$corner.csv w]
puts $table "kind,clock,pin,slew_ps"
foreach clock {core_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3} {
  set registers 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      puts $table "register,$clock,[get_full_name $pin],[slew_ps $pin]"
      incr registers
    }
  }
  if {$registers == 0} {
    error "clock $clock reaches no register"
  }
  foreach instance [[ord::get_db_block] getInsts] {
    if {![[$instance getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [plain_name $instance]]] {
      set clocks [get_property $pin clocks]
      if {[get_property $pin direction] eq "input" && [llength $clocks] && $clock in [get_name $clocks]} {
        puts $table "macro,$clock,[get_full_name $pin],[slew_ps $pin]"
      }
    }
  }
}
close $table
puts "clock pin slew at $corner written, parasitics $parasitics"
