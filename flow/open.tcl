source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)
set repository [file normalize [file dirname [info script]]/..]
set_thread_count $threads

# LIBRARIES
# The kit's Liberty has timing groups on output pins, which OpenSTA ignores.
# From the clock tree on, a stage sets flow_corners to time SS and FF together.
suppress_message STA 1212
if {[info exists flow_corners]} {
  # The FF SIMPLE files are a later release than the SS ones, and a few arcs
  # of XNOR2, XOR2 and HAxp5 differ between them. The macros have one view,
  # read again for the second corner.
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    foreach file [concat [dict get $corner_liberty $corner] $macro_liberty] {
      read_liberty -corner $corner $file
    }
  }
} else {
  foreach file [concat $stdcell_liberty $macro_liberty] {
    read_liberty $file
  }
}

proc open_checkpoint {name} {
  read_db $::build/$name.odb
}

proc apply_dont_use {} {
  foreach pattern $::dont_use_cells {
    set_dont_use [get_lib_cells $pattern]
  }
}

# Parasitics are estimated from the platform's layer RC, with the layers
# that this design's extraction disagrees with set to the fitted values
# (layer_rc in the settings). Clock nets run on M5.
proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
  dict for {layer values} $::layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
  }
  set_wire_rc -signal -layers $::signal_estimate_layers
  set_wire_rc -clock -layer M5
}

# OpenSTA only warns about a constraint that names nothing, so any warning
# while the SDC is read stops the stage.
proc read_constraints {file} {
  tee -variable log [list read_sdc $file]
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $log]
  if {[llength $warnings]} {
    error "constraints in $file name nothing or fail:\n[join $warnings \n]"
  }
}

# The flow's fanout limit for repair (signal_max_fanout in the settings). Only
# sessions under the func constraints set it: the fanout check crashes
# OpenSTA under the shift constraints.
proc set_flow_fanout_limit {} {
  set_max_fanout $::signal_max_fanout [current_design]
}
