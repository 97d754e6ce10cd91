# Every RVT cell swapped to its SLVT twin, as a Vt repair without a limit would do
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  if {[regsub {_ASAP7_75t_R$} [$master getName] _ASAP7_75t_SL twin]} {
    $instance swapMaster [[ord::get_db] findMaster $twin]
  }
}
