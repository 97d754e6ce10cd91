# expect: /VDD is unconnected
foreach instance [$block getInsts] {
  if {[string match SDFH* [[$instance getMaster] getName]]} {
    [$instance findITerm VDD] disconnect
    break
  }
}
