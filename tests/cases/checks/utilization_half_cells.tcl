# Every second standard cell taken out of the floorplan, as if the core had
# been sized for a netlist twice the size
set index 0
foreach instance [$floorplan_block getInsts] {
  if {![[$instance getMaster] isBlock] && [incr index] % 2} {
    odb::dbInst_destroy $instance
  }
}
