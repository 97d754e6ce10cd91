source [file dirname [info script]]/open.tcl
open_checkpoint scan
read_constraints $repository/constraints/func.sdc
apply_dont_use
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# NETLIST CLEANUP
# The synthesis buffers go, so that repair_design buffers with the placement
# in view. Each tie cell then serves one load.
remove_buffers
repair_tie_fanout [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

source [file dirname [info script]]/scan_chains.tcl
global_connect

write_db $build/global_place.odb
