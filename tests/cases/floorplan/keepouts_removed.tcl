# expect: no placement blockage covers
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
