set corner $::env(VIEW_CORNER)
set flow_corners [list $corner]
source [file dirname [info script]]/open.tcl
open_checkpoint final
set views $build/views
file mkdir $views

# PARASITICS
# The kit has one set of extraction rules, so both corners read the final
# stage's extraction. It is read before the constraints, so that the port
# delays take their reference registers from the extracted tree.
read_spef $build/final.spef

# CONSTRAINTS FOR THE MODEL
# write_timing_model counts the driving cell of the clock ports into every
# arc, so the model is made without set_driving_cell. It also counts the
# port load into the arrival at an output and then adds the load of its
# table on top, so the outputs are left unloaded.
set handle [open $repository/constraints/func.sdc]
set constraints [regsub -all -line {^(set_driving_cell|set_load) .*$} [read $handle] {}]
close $handle

# The resets are bounded by set_max_delay from the pins, which a model can
# only state as setup to some clock. Their arcs are cut instead, and the
# chip keeps the resets asynchronous.
append constraints "\nset_false_path -from \[get_ports {$asynchronous_inputs}\]\n"

set model_constraints $build/views_model_$corner.sdc
set handle [open $model_constraints w]
puts -nonewline $handle $constraints
close $handle
set ::clock_tree_built 1
read_constraints $model_constraints

# TIMING MODEL
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $views/${design_top}_$corner.lib

# ABSTRACT AND NETLISTS
# Written once, in the slow corner's session. The logical netlist leaves out
# fill and taps, which have no signal pins, and the physical one keeps them
# with the supply connections of every cell.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design_top.lef

  # The abstract's obstructions cover the bounding box of the block's
  # shapes, which ended 0.373 um below the die's top edge in run close-1
  # and left a strip of every layer open to the chip's router. Each
  # obstruction rectangle is set to the die, which holds them all.
  set die [[ord::get_db_block] getDieArea]
  set die_rect [format "RECT  %s %s %s %s ;" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    {expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}}]]
  set handle [open $views/$design_top.lef]
  set lef [read $handle]
  close $handle
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $lef obstruction]} {
    error "no obstructions in $views/$design_top.lef"
  }
  lassign $obstruction first last
  set section [string range $lef $first $last]
  set rectangles [regsub -all -line {^(\s+)RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;$} $section "\\1$die_rect" section]
  if {$rectangles == 0} {
    error "no obstruction rectangles in $views/$design_top.lef"
  }
  set handle [open $views/$design_top.lef w]
  puts -nonewline $handle [string replace $lef $first $last $section]
  close $handle
  puts "$rectangles obstruction rectangles set to the die"

  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views/$design_top.v
  write_verilog -include_pwr_gnd $views/${design_top}_physical.v
}
