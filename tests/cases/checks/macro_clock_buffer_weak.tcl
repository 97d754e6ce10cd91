# The write clock buffer of lane 0's upper FIFO macro sized down to a BUFx2,
# as a resize by an ECO step would leave it
set block [ord::get_db_block]
set macro {}
foreach instance [$block getInsts] {
  if {[string match {*g_lane?\[0?\].u_lane_receiver.u_fifo_ram_hi.u_macro} [$instance getName]]} {
    set macro $instance
  }
}
if {$macro eq ""} {
  error "no upper FIFO macro in lane 0"
}

set driver [[[$macro findITerm wclk] getNet] getFirstOutput]
if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
  error "lane 0's upper FIFO write clock is not driven by a buffer"
}
[$driver getInst] swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
