# The rx_sof2 capture register clocked through eight delay cells, as a
# leftover hand-placed skew buffer chain would do
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set register {}
foreach instance [$block getInsts] {
  if {[string match {*g_lane?\[2?\].u_lane_receiver.capture_sof*} [$instance getName]]} {
    set register $instance
  }
}
if {$register eq ""} {
  error "no capture register for rx_sof2"
}

set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getLocation] x y
for {set index 0} {$index < 8} {incr index} {
  set cell [odb::dbInst_create $block $delay_cell case_delay_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block case_delay_net_$index]
  [$cell findITerm Y] connect $net
}
$clock_pin connect $net
