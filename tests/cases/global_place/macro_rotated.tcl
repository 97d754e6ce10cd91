# expect: not R0 or MY
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq "fakeregfile_64x64"} {
    $instance setPlacementStatus PLACED
    $instance setOrient MX
    $instance setPlacementStatus FIRM
  }
}
