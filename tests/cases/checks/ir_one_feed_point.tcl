# Each rail fed at its first feed point alone, as a chip with one bump a rail
# over the block would do
foreach net {VDD VSS} {
  dict set sources $net [lrange [dict get $sources $net] 0 0]
}
