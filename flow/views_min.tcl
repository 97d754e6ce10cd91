set corner $::env(VIEW_CORNER)
set flow_corners [list $corner]
source [file dirname [info script]]/open.tcl
open_checkpoint final
set views $build/views
read_spef $build/final.spef
suppress_message STA 1010

# CONSTRAINTS
# The constraints of this corner's setup model, as flow/views.tcl wrote them.
# write_timing_model leaves the derates out, so the early arrivals are taken
# without them too.
set ::clock_tree_built 1
read_constraints $build/views_model_$corner.sdc
unset_timing_derate

# OUTPUT ARCS OF THE SETUP MODEL
# write_timing_model gives each output one arc for each edge, from the late
# arrival. The input setup and hold arcs and the clock insertion arcs are
# right for both checks and stay. Only the output tables are written again.
set setup_model $views/${design_top}_$corner.lib
set handle [open $setup_model]
set lines [split [read $handle] \n]
close $handle

set outputs [dict create]
set indexes {}
set pin ""
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set capacitance ""
    set related ""
  } elseif {[regexp {^\s*capacitance : ([-0-9.]+);} $line -> value]} {
    set capacitance $value
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> value]} {
    set related $value
  } elseif {[regexp {^\s*timing_type : rising_edge;} $line]} {
    if {$capacitance eq "" || $related eq ""} {
      error "output $pin of $setup_model has no capacitance or related pin"
    }
    dict set outputs $pin [list $capacitance $related]
  } elseif {[dict exists $outputs $pin] && [regexp {^\s*index_1\("([^"]+)"\);} $line -> value]} {
    lappend indexes $value
  }
}
set indexes [lsort -unique $indexes]
if {[dict size $outputs] == 0 || [llength $indexes] != 1} {
  error "$setup_model has [dict size $outputs] output arcs and [llength $indexes] load indexes, not one"
}
set loads [lmap value [split [lindex $indexes 0] ,] {string trim $value}]

# EARLY ARRIVALS
# A tool that reads the model looks its tables up at the external load plus
# the pin's own capacitance, so the entry at each index is timed with that
# capacitance taken off the port load.
# OpenSTA drops the extracted parasitics of a port's net when the port load
# changes after timing, and then times the driver against the bare load, so
# the extraction is read again at every load. Without that, tx_data1[49]
# came 1.5 ps early at SS and 10 fF.
set early [dict create]
foreach load $loads {
  dict for {port entry} $outputs {
    lassign $entry capacitance clock
    if {$capacitance >= $load} {
      error "output $port has $capacitance fF of its own, above the load index $load fF"
    }
    set_load [expr {$load - $capacitance}] [get_ports $port]
  }
  read_spef $build/final.spef
  dict for {port entry} $outputs {
    lassign $entry capacitance clock
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay min -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] != 1 || [get_name [[lindex $ends 0] target_clk]] ne $clock} {
        error "no early $edge path to $port against $clock"
      }
      set arrival [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
      dict lappend early $port,cell_$edge [format %.5f $arrival]
      dict lappend early $port,${edge}_transition [format %.5f [get_property [get_ports $port] slew_min_$edge]]
    }
  }
}

# HOLD MODEL
# The setup model with every output table replaced, and the late less the
# early arrival at the second load index kept for the log
set model ${design_top}_${corner}_min
set tables {}
set replaced 0
set gaps {}
set rising 0
set table ""
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
    set rising 0
  } elseif {[regexp {^\s*timing_type : rising_edge;} $line]} {
    set rising 1
  } elseif {$rising && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {$rising && $table ne "" && [regexp {^(\s*)values\("([^"]*)"\);} $line -> indent late]} {
    set values [dict get $early $pin,$table]
    if {[string match cell_* $table]} {
      lappend gaps [expr {[lindex [split $late ,] 1] - [lindex $values 1]}]
    }
    set line "${indent}values(\"[join $values ,]\");"
    set table ""
    incr replaced
  }
  lappend tables $line
}
if {$replaced != 4 * [dict size $outputs]} {
  error "$replaced tables rewritten for [dict size $outputs] outputs"
}
set text [join $tables \n]
if {![regsub "^library \\(${design_top}_$corner\\)" $text "library ($model)" text]} {
  error "$setup_model does not start with library ${design_top}_$corner"
}
regsub {comment\s*: "";} $text {comment : "clock to output from the earliest arrival";} text
set handle [open $views/$model.lib w]
puts -nonewline $handle $text
close $handle
puts [format "%s: %d outputs from the early arrival, late less early %.1f to %.1f ps at %s fF" $model \
  [dict size $outputs] [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] [lindex $loads 1]]
