source [file dirname [info script]]/open.tcl
open_checkpoint floorplan

set block [ord::get_db_block]
set enable [[$block findBTerm scan_enable] getNet]
if {$enable eq "NULL"} {
  error "scan_enable drives nothing"
}

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and threshold voltage, with
# the same name. The reset synchronizer flops (DFFASRHQN) have no scan twin
# and stay out of the chains. SI takes scan_enable until the chains are
# stitched, so it is constant in either mode and costs no cell.
set swapped 0
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master"
  }
  set name [$instance getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$instance findITerm $pin] getNet]
  }
  odb::dbInst_destroy $instance

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  [$scan findITerm SI] connect $enable
  incr swapped
}
global_connect

# REPORTS
set counts {}
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {[regexp {^(SDFH|DFF)} $master]} {
    dict incr counts $master
  }
}
set report [open $build/scan.rpt w]
puts $report "swapped $swapped"
dict for {master count} $counts {
  puts $report [format "%-28s %6d" $master $count]
}
close $report
puts [exec cat $build/scan.rpt]

write_db $build/scan.odb
