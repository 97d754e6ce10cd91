# expect: feeds the SI pin of
# A chain hop from a synchronizer first stage to a register other than its
# own second stage.
set first ""
set other ""
foreach instance [$block getInsts] {
  if {![string match SDFH* [[$instance getMaster] getName]]} {
    continue
  }
  if {$first eq "" && [string match *meta_q* [$instance getName]]} {
    set first $instance
  } elseif {$other eq "" && ![regexp {meta_q|sync_q} [$instance getName]]} {
    set other $instance
  }
}
set input [$other findITerm SI]
$input disconnect
$input connect [[$first findITerm QN] getNet]
