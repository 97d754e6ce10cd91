# FUNCTIONAL ECO ON RELEASE 1.2'S ROUTED DATABASE
# The patched RTL's netlist (synth.v of this build) is compared with the
# release's (ECO_BASE/synth.v) by scripts/eco_cones.py. The fan-in cones of
# the registers whose next state changed, and of the new registers, are
# copied into the release's final database up to the nets that the layout
# already has (proved equal on its netlist, ECO_BASE/final.v), the gates
# left dead are removed, the new cells are placed while every other cell is
# held, and only the nets that changed are routed again. The output is
# eco.odb with its extraction eco.spef, which the ECO stage's electrical and
# hold rounds take over (mk/flow.mk).
set flow_corners {ss ff}
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/clock_pin_fix.tcl
set base $::env(ECO_BASE)
read_db $base/final.odb
set ::clock_tree_built 1
read_constraints $repository/constraints/func.sdc
apply_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source [file dirname [info script]]/report.tcl

set block [ord::get_db_block]
foreach corner $flow_corners {
  read_spef -corner $corner $base/final.spef
}

# The database's names escape brackets, the netlist's don't.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc cell_places {block} {
  set places [dict create]
  foreach instance [$block getInsts] {
    dict set places [$instance getName] [list [[$instance getMaster] getName] {*}[$instance getLocation] \
      [$instance getOrient]]
  }
  return $places
}

proc net_pins {net} {
  return [lsort [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]]
}

# RELEASE TIMING
# The paths into every register that the patch changes, on the release's
# extraction, for the comparison after the ECO (eco_function_paths.rpt).
# A later attempt of this session takes the patch of the first, which the
# same inputs give again.
set patch $build/eco_patch.tcl
if {[info exists ::env(ECO_ATTEMPT)] && $::env(ECO_ATTEMPT) > 1 && [file exists $patch]} {
  puts "ECO function: attempt $::env(ECO_ATTEMPT) takes $patch of the first attempt"
} else {
  file delete -force $patch
  exec python3 $repository/scripts/eco_cones.py --old $base/synth.v --new $build/synth.v --layout $base/final.v \
    --def $base/final.def --liberty {*}$stdcell_liberty {*}$macro_liberty --report $build/eco_cones.rpt --tcl $patch \
    --work $build/eco_proof --names $build/synth_names.v >@ stdout 2>@ stderr
}
set endpoints {}
set handle [open $build/eco_cones.rpt]
foreach line [split [read $handle] \n] {
  if {[regexp {^changed (\S+)/(\S+)$} $line -> instance_name pin_name]} {
    lappend endpoints $instance_name/$pin_name
  }
}
close $handle
proc endpoint_slacks {endpoints} {
  set lines {}
  foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    lappend lines [format "%s setup %.1f ps hold %.1f ps" $endpoint [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $lines
}
set report [open $build/eco_function_before.rpt w]
puts $report [join [slack_lines] \n]
puts $report [join [endpoint_slacks $endpoints] \n]
close $report

# Fill goes back in the final stage.
remove_fillers
set places_before [cell_places $block]
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

set_wire_parasitics

# PATCH
# New cells take the patch's names, new registers their RTL names. A net
# that the patch names by a register's output is that pin's net in the
# database.
set new_cells {}
set new_registers [dict create]
set ties 0

proc eco_register {name master partners} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    error "new register $name is a $master, which has no scan twin"
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set instance [odb::dbInst_create $::block $scan_master [db_name $name]]
  lappend ::new_cells $instance
  dict set ::new_registers $instance [lmap partner $partners {db_name $partner}]
}

proc eco_cell {name master} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  lappend ::new_cells [odb::dbInst_create $::block $cell $name]
}

proc source_net {kind args} {
  switch $kind {
    net {
      set net [$::block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [lindex $args 0]]
      }
      return $net
    }
    pin {
      lassign $args instance_name pin_name
      set instance [$::block findInst [db_name $instance_name]]
      if {$instance eq "NULL"} {
        error "the patch reads $instance_name/$pin_name, which the database does not hold"
      }
      set term [$instance findITerm $pin_name]
      set net [$term getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_net_[incr ::ties]"]
        $term connect $net
      }
      return $net
    }
    const {
      set master [expr {[lindex $args 0] eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set tie [odb::dbInst_create $::block [[ord::get_db] findMaster $master] "eco_tie_[incr ::ties]"]
      lappend ::new_cells $tie
      set net [odb::dbNet_create $::block "eco_tie_net_$::ties"]
      [$tie findITerm [expr {[lindex $args 0] eq "1" ? "H" : "L"}]] connect $net
      return $net
    }
    port {
      set net [[$::block findBTerm [lindex $args 0]] getNet]
      if {$net eq "NULL"} {
        error "port [lindex $args 0] has no net"
      }
      return $net
    }
  }
  error "unknown source $kind"
}

proc eco_connect {name pin_name kind args} {
  set term [[$::block findInst $name] findITerm $pin_name]
  $term connect [source_net $kind {*}$args]
}

set rewired {}
proc eco_endpoint {name pin_name kind args} {
  set instance [$::block findInst [db_name $name]]
  if {$instance eq "NULL"} {
    error "the patch changes $name/$pin_name, which the database does not hold"
  }
  set term [$instance findITerm $pin_name]
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect [source_net $kind {*}$args]
  lappend ::rewired $instance
}

# DEAD GATES
# A gate whose outputs reach no pin and no port after the patch is removed,
# and so on backwards. Registers, macros and clock gates stay, and so do the
# cells that drove nothing before the patch: the clock tree's dummy loads
# (clkload*), which balance its leaves.
proc unloaded_cells {block} {
  set cells {}
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DLL)} [$master getName]]} {
      continue
    }
    set outputs 0
    set loads 0
    foreach term [$instance getITerms] {
      if {[$term getSigType] in {POWER GROUND} || ![$term isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$term getNet]
      if {$net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$outputs > 0 && $loads == 0} {
      lappend cells $instance
    }
  }
  return $cells
}
set unloaded_before [dict create]
foreach instance [unloaded_cells $block] {
  dict set unloaded_before [$instance getName] 1
}
puts "ECO function: [dict size $unloaded_before] cells drive nothing before the patch and stay"

source $patch
puts "ECO function: [llength $new_cells] cells added, [llength $rewired] register and macro inputs rewired"

set removed {}
while {1} {
  set dead {}
  foreach instance [unloaded_cells $block] {
    if {![dict exists $unloaded_before [$instance getName]]} {
      lappend dead $instance
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach instance $dead {
    set nets [lmap term [$instance getITerms] {$term getNet}]
    lappend removed [$instance getName]
    odb::dbInst_destroy $instance
    foreach net $nets {
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 &&
          [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
set handle [open $build/eco_removed_cells.txt w]
puts $handle [join [lsort $removed] \n]
close $handle
puts "ECO function: [llength $removed] dead cells removed (eco_removed_cells.txt)"

# PLACEMENT
# Each new cell starts at the mean place of what it connects to: the driver
# of each input net and the loads of its output net, new cells included,
# found again a few times. The legalizer then moves only new cells.
proc cell_centre {instance} {
  set box [$instance getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set is_new [dict create]
foreach instance $new_cells {
  dict set is_new [$instance getName] 1
}
set neighbours [dict create]
foreach instance $new_cells {
  set list {}
  foreach term [$instance getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_instance [$other getInst]
      if {$other_instance eq $instance} {
        continue
      }
      if {[$term isOutputSignal] || [$other isOutputSignal]} {
        lappend list $other_instance
      }
    }
  }
  dict set neighbours [$instance getName] $list
}
set core [$block getCoreArea]
set positions [dict create]
set fixed_x 0.0
set fixed_y 0.0
set fixed_count 0
dict for {name list} $neighbours {
  foreach other $list {
    if {![dict exists $is_new [$other getName]]} {
      lassign [cell_centre $other] x y
      set fixed_x [expr {$fixed_x + $x}]
      set fixed_y [expr {$fixed_y + $y}]
      incr fixed_count
    }
  }
}
foreach instance $new_cells {
  dict set positions [$instance getName] [list [expr {$fixed_x / $fixed_count}] [expr {$fixed_y / $fixed_count}]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach instance $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [dict get $neighbours [$instance getName]] {
      if {[dict exists $is_new [$other getName]]} {
        lassign [dict get $positions [$other getName]] x y
      } else {
        lassign [cell_centre $other] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set positions [$instance getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach instance $new_cells {
  lassign [dict get $positions [$instance getName]] x y
  set master [$instance getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], int($x - [$master getWidth] / 2)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], int($y - [$master getHeight] / 2)))}]
  $instance setLocation $x $y
  $instance setPlacementStatus PLACED
}

set held {}
foreach instance [$block getInsts] {
  if {![dict exists $is_new [$instance getName]] && [$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend held $instance
  }
}
detailed_placement
foreach instance $held {
  $instance setPlacementStatus PLACED
}
set displacement 0.0
foreach instance $new_cells {
  lassign [dict get $positions [$instance getName]] x y
  lassign [cell_centre $instance] placed_x placed_y
  set displacement [expr {$displacement + abs($placed_x - $x) + abs($placed_y - $y)}]
}
puts [format "ECO function: new cells placed %.1f um from their start on average" \
  [ord::dbu_to_microns [expr {int($displacement / [llength $new_cells])}]]]

# CLOCK AND SCAN OF NEW REGISTERS
# A new register joins the clock leaf and scan enable of the nearest
# register of its unit on its clock, and follows it in its scan chain. The
# chain list of this build (scan_chains.txt) is the release's with the new
# registers in place; SDFH inverts, so each chain's inversions equal its
# length.
set chains {}
set chain_clocks {}
set handle [open $base/scan_chains.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) (\S+) \d+ \d+$} $line -> chain clock]} {
    lappend chain_clocks $clock
    lappend chains {}
  } elseif {[regexp {^\d+ (\S+) [01]$} $line -> name]} {
    lset chains end [concat [lindex $chains end] [list $name]]
  } elseif {$line ne "" && ![string match {#*} $line]} {
    error "unparsed line in $base/scan_chains.txt: $line"
  }
}
close $handle
set chain_of [dict create]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  foreach name [lindex $chains $chain] {
    dict set chain_of $name $chain
  }
}
dict for {instance partners} $new_registers {
  lassign [cell_centre $instance] x y
  set nearest ""
  foreach partner_name $partners {
    set partner [$block findInst $partner_name]
    if {$partner eq "NULL" || ![dict exists $chain_of $partner_name]} {
      continue
    }
    lassign [cell_centre $partner] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $partner
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "new register [$instance getName] has no scan register of its unit on its clock"
  }
  [$instance findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$instance findITerm SE] connect [[$nearest findITerm SE] getNet]

  set chain [dict get $chain_of [$nearest getName]]
  set members [lindex $chains $chain]
  set position [lsearch -exact $members [$nearest getName]]
  set shift_net [[$nearest findITerm QN] getNet]
  [$instance findITerm SI] connect $shift_net
  set output [$instance findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "eco_scan_[llength [dict keys $chain_of]]"]
  }
  if {$position == [llength $members] - 1} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    $port connect [$output getNet]
  } else {
    set next [$block findInst [lindex $members $position+1]]
    set input [$next findITerm SI]
    $input disconnect
    $input connect [$output getNet]
  }
  lset chains $chain [linsert $members $position+1 [$instance getName]]
  dict set chain_of [$instance getName] $chain
  puts "ECO function: [$instance getName] after [$nearest getName] in chain $chain"
}
set handle [open $build/scan_chains.txt w]
puts $handle "# chain clock length inversions"
puts $handle "# position instance parity"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  puts $handle "chain $chain [lindex $chain_clocks $chain] [llength $members] [llength $members]"
  set position 0
  foreach name $members {
    puts $handle "$position $name [expr {$position % 2}]"
    incr position
  }
}
close $handle
global_connect

# TIMING OF THE NEW CONES
# The cones come from synthesis unsized and unbuffered. In the first routed
# attempt on close-4's database their paths missed setup by up to 233.5 ps
# at SS, at x1 drivers of many loads. The resizer repairs them on placement
# estimates with every cell and net of the release dont_touch, except the
# nets that reach a new cell, so it can only size and buffer the new logic;
# the new cells are then legalized again with every other cell held. The
# setup repair only sizes: buffering a release net that feeds new and held
# cells stopped it with RSZ-3006 (eco-layout-8).
set_wire_parasitics
estimate_parasitics -placement
set new_names [dict create]
foreach instance $new_cells {
  dict set new_names [$instance getName] 1
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
set open_cells {}
set open_net_names [dict create]
foreach instance $new_cells {
  lappend open_cells [get_cells [db_name [$instance getName]]]
  foreach term [$instance getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set open_net_names [$net getName] 1
    }
  }
}
unset_dont_touch $open_cells
unset_dont_touch [lmap name [dict keys $open_net_names] {get_nets -quiet [db_name $name]}]
report_worst_slack -max -digits 1
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
report_worst_slack -max -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $build/eco_function_estimate_paths.rpt
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

set new_cells {}
foreach instance [$block getInsts] {
  if {![dict exists $places_before [$instance getName]]} {
    lappend new_cells $instance
  }
}
set held {}
foreach instance [$block getInsts] {
  if {![dict exists $places_before [$instance getName]]} {
    continue
  }
  if {[$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend held $instance
  }
}
detailed_placement
foreach instance $held {
  $instance setPlacementStatus PLACED
}
global_connect
puts "ECO function: [llength $new_cells] cells added after the resizer, [expr {[llength $new_cells] - [dict size $new_names]}] of them its own"

# CLOCK PIN
narrow_pin_to_access core_clk M5

# NETS TO ROUTE
# Nets whose pins changed, or whose cells are new, lose their wires and get
# new global routes, and so do the nets that an earlier attempt of this
# session left with a pin without an access point or in a router marker.
set access_file $build/eco_function_access_nets.txt
set access_nets [dict create]
if {[file exists $access_file]} {
  set handle [open $access_file]
  foreach name [split [string trim [read $handle]] \n] {
    if {[$block findNet $name] eq "NULL"} {
      error "$access_file names $name, which is no net"
    }
    dict set access_nets $name 1
  }
  close $handle
  puts "ECO function: [dict size $access_nets] nets routed afresh for pin access or markers, from $access_file"
}


set changed {}
set afresh_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set touched [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]}]
  foreach term [$net getITerms] {
    set instance [$term getInst]
    set name [$instance getName]
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne [list \
        [[$instance getMaster] getName] {*}[$instance getLocation] [$instance getOrient]]} {
      set touched 1
    }
  }
  set afresh [expr {!$touched && [dict exists $access_nets [$net getName]]}]
  if {$touched || $afresh} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend changed [$net getName]
  }
  if {$afresh} {
    dict set afresh_nets [$net getName] 1
  }
}
set handle [open $build/eco_function_nets.txt w]
puts $handle [join [lsort $changed] \n]
close $handle
puts "ECO function: [llength $changed] nets to route (eco_function_nets.txt)"
# GLOBAL ROUTE OF THE OPEN NETS
# The global router routes the nets without wires, that is the changed nets
# and those routed afresh, and reads the kept nets' detailed wires as no
# load. An incremental route (global_route -start_incremental and
# -end_incremental) instead counts the kept wires in each gcell, and in the
# frame writers' region, where they fill most tracks at gcells of 0.57 um,
# it took new nets around the region: with the release's layer adjustments
# (a quarter of M2 to M5 held back) setup read -1,130.4 ps at SS once routed
# (eco-layout-13), without them -877.6 ps (eco-layout-15), where a net
# between cells 23 um apart had guides down to the die's south edge and a
# wire of 300 um. Routed from guides that ignore the kept wires, the
# detailed router fits the new nets between them (it moves the movable kept
# nets below) and reached 0 markers with the same patch, and setup read
# -74.8 ps before the electrical rounds (eco-route-2). Guides on M4 to M7
# alone, to spare M2 and M3, did worse: -742.8 ps (eco-route-1). The
# adjustments stay at zero, since the only load that the router sees is
# the open nets'.
set_global_routing_layer_adjustment M2-M7 0
global_route -allow_congestion -verbose -congestion_report_file $build/eco_function_congestion.rpt
global_connect

# A net that the global route left without guides gets them over the
# gcells of its pins: on M1 to M7 for a net routed afresh (a kept net in a
# marker or at a pin without access in an earlier attempt), on M1 to M3 for
# a changed net, as in the release's ECO stage.
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
proc grid_below {value lines} {
  set below [lindex $lines 0]
  foreach line $lines {
    if {$line > $value} {
      break
    }
    set below $line
  }
  return $below
}
proc grid_above {value lines} {
  foreach line $lines {
    if {$line > $value} {
      return $line
    }
  }
  return [lindex $lines end]
}
set signal_guide_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] in {M1 M2 M3 M4 M5 M6 M7}} {
    lappend signal_guide_layers [$layer getName]
  }
}
set guided 0
set guided_afresh 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL" ||
      [llength [$net getGuides]] > 0} {
    continue
  }
  set afresh [dict exists $afresh_nets [$net getName]]
  set boxes [lmap term [$net getITerms] {$term getBBox}]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend boxes [$bpin getBBox]
    }
  }
  if {[llength $boxes] < 2 || (!$afresh && [llength [$net getBTerms]] > 0)} {
    continue
  }
  set box [odb::Rect]
  $box init [grid_below [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]] [$grid getGridX]] \
    [grid_below [tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]] [$grid getGridY]] \
    [grid_above [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]] [$grid getGridX]] \
    [grid_above [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]] [$grid getGridY]]
  foreach layer [expr {$afresh ? $signal_guide_layers : {M1 M2 M3}}] {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $box 0
  }
  if {$afresh} {
    incr guided_afresh
  } else {
    puts "ECO function: guides for [$net getName], which the global route left without"
    incr guided
  }
}
puts "ECO function: $guided_afresh nets routed afresh given guides on M1 to M7 over their pins"
puts "ECO function: $guided nets given guides over their pins"

# KEPT NETS THE ROUTER MAY MOVE
# As in the release's ECO stage (flow/eco.tcl): only the kept nets with a
# wire or via between M1 and M3 over a new cell, or with a pin on a cell
# beside one, keep their global routes, so that the router can move them
# out of an open net's way.
set eco_margin_um 0.108
set open_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"} {
    dict set open_nets [$net getName] 1
  }
}
set bin [ord::microns_to_dbu 1.0]
set margin [ord::microns_to_dbu $eco_margin_um]
set areas [dict create]
foreach instance $new_cells {
  set box [$instance getBBox]
  set area [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
  lassign $area x0 y0 x1 y1
  for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
    for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
      dict lappend areas $x,$y $area
    }
  }
}
proc touches_eco_area {x0 y0 x1 y1} {
  for {set x [expr {$x0 / $::bin}]} {$x <= $x1 / $::bin} {incr x} {
    for {set y [expr {$y0 / $::bin}]} {$y <= $y1 / $::bin} {incr y} {
      if {![dict exists $::areas $x,$y]} {
        continue
      }
      foreach area [dict get $::areas $x,$y] {
        lassign $area ax0 ay0 ax1 ay1
        if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} {
          return 1
        }
      }
    }
  }
  return 0
}
set movable [dict create]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $path_iterator begin $wire
  while {![dict exists $movable [$net getName]] && [$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set low [expr {[[[$shape getTechVia] getBottomLayer] getName] in {M1 M2}}]
      } else {
        set low [expr {[[$shape getTechLayer] getName] in {M1 M2 M3}}]
      }
      if {$low && [touches_eco_area [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        dict set movable [$net getName] 1
        break
      }
    }
  }
}
foreach instance [$block getInsts] {
  set box [$instance getBBox]
  if {![touches_eco_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    continue
  }
  foreach term [$instance getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $open_nets [$net getName]]} {
      dict set movable [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && ![dict exists $open_nets [$net getName]] &&
      ![dict exists $movable [$net getName]]} {
    $net clearGuides
  }
}

# The release's ECO sessions left guides only on the nets that they let the
# router move, and the router moves no net without guides: in the first
# attempt on close-4's database it stalled at 120 shorts on M2 between such
# nets and new cells. Each movable kept net without guides gets them from
# its own wires, the gcells of each wire on its layer and of each via on
# both of its layers.
set rebuilt 0
foreach name [dict keys $movable] {
  set net [$block findNet $name]
  if {[llength [$net getGuides]] > 0 || [$net getWire] eq "NULL"} {
    continue
  }
  set boxes [dict create]
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set layers [list [[[$shape getTechVia] getBottomLayer] getName] [[[$shape getTechVia] getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      set key [list [grid_below [$shape xMin] [$grid getGridX]] [grid_below [$shape yMin] [$grid getGridY]] \
        [grid_above [$shape xMax] [$grid getGridX]] [grid_above [$shape yMax] [$grid getGridY]]]
      foreach layer $layers {
        dict set boxes [concat $layer $key] 1
      }
    }
  }
  foreach entry [dict keys $boxes] {
    lassign $entry layer x0 y0 x1 y1
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $box 0
  }
  incr rebuilt
}
puts "ECO function: $rebuilt movable kept nets given guides from their wires"
puts "ECO function: [dict size $open_nets] open nets, [dict size $movable] kept nets movable"

# ROUTE
# As in the release's ECO stage: a pin without an access point (DRT-1231)
# ends the session with status 3 and its net in the access file, and make
# runs the session again.
set eco_router_iterations 20
set keepouts [add_pin_keepouts]
if {[catch {tee -variable route_log [list detailed_route -output_drc $build/eco_function_drc.rpt \
      -droute_end_iter $eco_router_iterations -drc_report_iter_step 10 -verbose 1]} message]} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$message ne "DRT-1231" || [llength $pins] == 0} {
    error $message
  }
  set handle [open $access_file a]
  foreach {- pin} $pins {
    if {![regexp {^(.*)/([^/]+)$} $pin -> instance_name terminal_name] ||
        [set instance [$block findInst $instance_name]] eq "NULL"} {
      error "router names pin $pin, which the database does not hold"
    }
    set net [[$instance findITerm $terminal_name] getNet]
    if {$net eq "NULL" || [dict exists $access_nets [$net getName]]} {
      error "pin $pin has no access point although its net was rerouted"
    }
    puts $handle [$net getName]
    puts "no access point at $pin: its net [$net getName] goes to $access_file"
  }
  close $handle
  exit 3
}
remove_pin_keepouts $keepouts
set markers [drt::detailed_route_num_drvs]

# A new cell can sit under a kept net's M2 wire, and the router did not
# move such wires out of the way: the first attempt on close-4's database
# stalled at 120 markers, shorts on M2 between kept nets and new nets or
# cells. Every kept net in a marker is written to the access file, and the
# session ends with status 3, so that the next attempt routes those nets
# afresh too; the third attempt keeps what it has.
set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 3}]
if {$markers > 0 && $attempt < 3} {
  set routed [dict create]
  foreach name $changed {
    dict set routed $name 1
  }
  set kept [dict create]
  set handle [open $build/eco_function_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {![dict exists $routed $name] && $net ne "NULL" && [$net getSigType] ne "CLOCK" &&
            ![string match clknet* $name]} {
          dict set kept $name 1
        }
      }
    }
  }
  close $handle
  if {[dict size $kept] > 0} {
    set handle [open $access_file a]
    foreach name [dict keys $kept] {
      puts $handle $name
    }
    close $handle
    puts "ECO function: $markers markers, [dict size $kept] kept nets in them go to $access_file"
    exit 3
  }
}

# CHECKS
set failures {}
tee -variable placement_log {check_placement -verbose}
if {[regexp -nocase {violation|error} $placement_log]} {
  lappend failures "check_placement:\n$placement_log"
}
if {![design_is_routed]} {
  lappend failures "unrouted nets remain"
}
set antennas [check_antennas -report_file $build/eco_function_antennas.rpt]
if {$antennas} {
  lappend failures "$antennas antenna violations"
}

write_db $build/eco.odb

# REPORTS ON WIRES EXTRACTED AGAIN
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/eco.spef
}
set report [open $build/eco_function_after.rpt w]
puts $report [join [slack_lines] \n]
puts $report [join [endpoint_slacks $endpoints] \n]
close $report
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $build/eco_function_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $build/eco_function_hold_paths.rpt
stage_report eco $failures 0
set report [open $build/eco.rpt a]
puts $report [format "patch: %d cells added, %d removed, %d nets routed again, router markers %d" \
  [llength $new_cells] [llength $removed] [llength $changed] $markers]
close $report
