source [file dirname [info script]]/open.tcl
open_checkpoint global_place
set block [ord::get_db_block]
set constraints $repository/constraints/func.sdc
set report_name global_place

# A bad case edits this session's copy of the database or the constraints.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  set report_name case_[file rootname [file tail $::env(CHECK_CASE)]]
  puts "case [file tail $::env(CHECK_CASE)]"
  source $::env(CHECK_CASE)
}
read_constraints $constraints
set_wire_parasitics

# CHECKS
# This check follows global placement and gates every landing. It stops on an
# unconstrained endpoint, an unclocked register, an illegal macro or an
# unconnected supply. Constraints that name nothing have stopped it already,
# when the SDC was read.
set failures {}

# The asynchronous resets have no input delay, only a bound. OpenSTA counts
# a register behind a clock mux as clocked twice whatever the case analysis,
# so each clock pin is checked for the clocks that actually reach it.
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -loops -generated_clocks}
if {[string trim $setup_log] ne ""} {
  lappend failures "check_setup:\n$setup_log"
}
tee -variable input_log {check_setup -verbose -no_input_delay}
foreach line [split $input_log \n] {
  if {[regexp {^\s+(\S+)$} $line -> name] && ![string match -nocase "*warning*" $line]} {
    set allowed 0
    foreach pattern $asynchronous_inputs {
      if {[string match $pattern $name]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      lappend failures "input $name has no input delay"
    }
  }
}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend failures "[get_full_name $pin] has [llength $clocks] clocks"
  }
}

set core [$block getCoreArea]
set macros {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend macros $instance
  }
}
foreach instance $macros {
  set name [$instance getName]
  set box [$instance getBBox]
  if {[$instance getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$instance getOrient] ni {R0 MY}} {
    lappend failures "macro $name is [$instance getOrient], not R0 or MY"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box yMin] % [ord::microns_to_dbu 0.048]} {
    lappend failures "macro $name has its pins off the M4 tracks"
  }
  foreach other $macros {
    if {$other eq $instance} {
      break
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

foreach instance [$block getInsts] {
  foreach terminal [$instance getITerms] {
    if {[[$terminal getMTerm] getSigType] in {POWER GROUND} && [$terminal getNet] eq "NULL"} {
      lappend failures "supply pin [$instance getName]/[[$terminal getMTerm] getName] is unconnected"
    }
  }
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    lappend failures "$supply has no block pin"
  }
}

# The platform gives M8 and M9 no resistance, which the grid check needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -floorplanning -error_file $build/${report_name}_$supply.grid} message]} {
    lappend failures "$supply grid: $message"
  }
}

# REPORTS
estimate_parasitics -placement
set report [open $build/$report_name.rpt w]
puts $report "worst slack [format %.1f [sta::worst_slack -max]] ps"
puts $report "total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
puts $report "checks: [expr {[llength $failures] ? "[llength $failures] failed" : "passed"}]"
foreach failure $failures {
  puts $report $failure
}
close $report
puts [exec cat $build/$report_name.rpt]

if {[llength $failures]} {
  error "global placement checks failed, see $build/$report_name.rpt"
}
