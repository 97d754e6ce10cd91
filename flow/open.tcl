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

# Routing keep-outs in front of the macro pin edges (pin_keepout_layer and
# pin_keepout_width in the settings), set around each detailed route and
# removed after it, so that no database, DEF or GDS holds them. Each strip
# spans the macro's height. Pins face west when they lie on the macro's west
# edge, east otherwise.
proc add_pin_keepouts {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $::pin_keepout_layer]
  set width [ord::microns_to_dbu $::pin_keepout_width]
  set keepouts {}
  foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} {
      continue
    }
    set box [$instance getBBox]
    set pin_x {}
    foreach term [$instance getITerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        lappend pin_x [[$term getBBox] xMin]
      }
    }
    if {![llength $pin_x]} {
      error "macro [$instance getName] has no signal pins"
    }
    if {abs([tcl::mathfunc::min {*}$pin_x] - [$box xMin]) < [ord::microns_to_dbu 0.1]} {
      set x0 [expr {[$box xMin] - $width}]
      set x1 [$box xMin]
    } else {
      set x0 [$box xMax]
      set x1 [expr {[$box xMax] + $width}]
    }
    lappend keepouts [odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]]
  }
  puts "[llength $keepouts] pin keep-outs on $::pin_keepout_layer, $::pin_keepout_width um wide"
  return $keepouts
}

proc remove_pin_keepouts {keepouts} {
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
}
