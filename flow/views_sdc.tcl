set mode $::env(VIEW_MODE)
source [file dirname [info script]]/open.tcl
open_checkpoint final
set views $build/views
file mkdir $views

# The reference pins of the port delays follow the extracted tree.
read_spef $views/${design_top}_ss.spef
set ::clock_tree_built 1
read_constraints $repository/constraints/$mode.sdc
write_sdc -digits 3 $views/${design_top}_$mode.sdc
