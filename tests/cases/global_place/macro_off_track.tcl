# expect: has its pins off the M4 tracks
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq "fakeram7_256x32"} {
    $instance setPlacementStatus PLACED
    set location [$instance getLocation]
    $instance setLocation [lindex $location 0] [expr {[lindex $location 1] + 10}]
    $instance setPlacementStatus FIRM
    break
  }
}
