# expect: tx_credit2 is on the west edge, not east
set terminal [$block findBTerm tx_credit2]
foreach pin [$terminal getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $terminal]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] 0 70000 50 70024
$pin setPlacementStatus PLACED
