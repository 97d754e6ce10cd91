# expect: is R180
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq "fakeram_256x128"} {
    $instance setPlacementStatus PLACED
    $instance setOrient R180
    $instance setPlacementStatus FIRM
    break
  }
}
