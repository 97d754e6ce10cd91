# expect: within 20.0 um of its pins
# Bank 1 mirrored puts its pins against the back of bank 2.
foreach instance [$block getInsts] {
  if {[string match {*g_bank\\\[1\\\].*} [$instance getName]]} {
    set box [$instance getBBox]
    $instance setPlacementStatus PLACED
    $instance setOrient MY
    $instance setLocation [$box xMin] [$box yMin]
    $instance setPlacementStatus FIRM
  }
}
