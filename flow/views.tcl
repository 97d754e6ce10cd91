set corner $::env(VIEW_CORNER)
set flow_corners [list $corner]
source [file dirname [info script]]/open.tcl
open_checkpoint final
set views $build/views
file mkdir $views

# CONSTRAINTS FOR THE MODEL
# A driving cell on the clock ports would be counted into every arc of the
# model, so the model is written from a copy of the constraints without one.
set handle [open $repository/constraints/func.sdc]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $handle] {}]
close $handle
set handle [open $views/func_model.sdc w]
puts -nonewline $handle $constraints
close $handle
set ::clock_tree_built 1
read_constraints $views/func_model.sdc

# PARASITICS
# The kit has one set of extraction rules, so each corner's SPEF is the final
# stage's extraction.
file copy -force $build/final.spef $views/${design_top}_$corner.spef
read_spef $views/${design_top}_$corner.spef

# VIEWS
write_timing_model -library_name ${design_top}_$corner $views/${design_top}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
}
