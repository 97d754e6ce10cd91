set flow_corners {ss ff}
source [file dirname [info script]]/open.tcl
open_checkpoint place
set constraints $repository/constraints/func.sdc
read_constraints $constraints
apply_dont_use
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# CORE CLOCK TRUNK
# The core clock mux stays at the south pin, sized up, and drives one strong
# buffer part of the way north to the root of the tree at the centre of the
# bank array. The AO22x1 of the RTL took 130 ps at SS when it drove the trunk
# itself. Run route-1 put the buffer beside the mux; the tree builder then
# added a repeater 58 um north of it, which cost 27 ps.
set mux [$block findInst u_core_clock_mux.u_mux]
$mux swapMaster [[ord::get_db] findMaster $clock_mux_cell]

# The ICGx1 of the response buffer took 61 ps with a slew of 121 ps at SS,
# and the tree builder then delayed every other core register by 42 ps to
# match its branch, so the gate is sized up as well.
[$block findInst u_config_unit.u_response_clock_gate.u_cell] swapMaster [[ord::get_db] findMaster $clock_gate_cell]
set mux_box [$mux getBBox]
set core [$block getCoreArea]
set trunk_x [expr {round([$mux_box xMax] + $clock_trunk_fraction * (([$core xMin] + [$core xMax]) / 2 - [$mux_box xMax]))}]
set trunk_y [expr {round([$mux_box yMin] + $clock_trunk_fraction * (([$core yMin] + [$core yMax]) / 2 - [$mux_box yMin]))}]
insert_buffer -net [get_nets -of_objects [get_pins u_core_clock_mux.u_mux/Y]] -buffer_cell $clock_trunk_buffer \
  -buffer_name core_clk_trunk -location [list [ord::dbu_to_microns $trunk_x] [ord::dbu_to_microns $trunk_y]]

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their clock pins are taken off before the tree is
# built. After it, each gets a strong buffer of its own on a parent net of
# the leaf buffers of its clock, because a macro clock pin (25 fF) would slow
# a shared leaf net. The buffer stands just outside the macro, at the pin,
# and of those parent nets the one with the least clock arrival at its
# driver plus clock_macro_wire_ps_per_um for each um from the driver to the
# buffer is taken. Up to run close-2 the buffer stood halfway between driver
# and pin, and bank 2's pin, 42 um of wire from its buffer, read 63.2 ps of
# slew at TT, routed. In run route-1 a buffer at the pin on the nearest
# parent added 29 ps at SS, and the arrival term now keeps the buffers off
# the late branches (run records "Core clock: the latest branch, bank 3 and
# a far register" and "Macro clock pins: slew at the bank macros").
set macro_clocks {}
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  foreach terminal [$instance getITerms] {
    if {[regexp {^[rw]?clk$} [[$terminal getMTerm] getName]]} {
      set pin [get_pins [string map {\\ {}} [$instance getName]]/[[$terminal getMTerm] getName]]
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1} {
        error "[get_full_name $pin] has [llength $clocks] clocks"
      }
      lappend macro_clocks [list $terminal [get_name [lindex $clocks 0]]]
      $terminal disconnect
    }
  }
}

# TREES
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets -apply_ndr none {*}$clock_tree_options

# The tree builder gives the registers' tree a root buffer of its own when it
# splits the sinks into registers and others (here the response buffer's
# clock gate), and that buffer drives only the first buffer of the register
# tree, beside it: 20 ps at SS in run route-1. It is taken out.
set root_buffers [lsearch -all -inline -glob [lmap i [$block getInsts] {$i getName}] clkbuf_regs_0_*]
if {[llength $root_buffers] != 1} {
  error "expected one register tree root buffer, found [llength $root_buffers]: $root_buffers"
}
set root [$block findInst [lindex $root_buffers 0]]
set root_in [[$root findITerm A] getNet]
set root_out [[$root findITerm Y] getNet]
set root_loads {}
foreach term [$root_out getITerms] {
  if {![$term isOutputSignal]} {
    lappend root_loads $term
  }
}
if {[llength $root_loads] != 1 || ![string match BUF* [[[[lindex $root_loads 0] getInst] getMaster] getName]]} {
  error "[$root getName] drives [llength $root_loads] pins, not one buffer"
}
set first [lindex $root_loads 0]
$first disconnect
[$root findITerm A] disconnect
[$root findITerm Y] disconnect
odb::dbInst_destroy $root
odb::dbNet_destroy $root_out
$first connect $root_in
puts "removed [lindex $root_buffers 0]: [[$first getInst] getName] now on [$root_in getName]"

# FAR SINKS
# The tree builder's clustering can leave a register far from the rest of
# its leaf: in run close-1 one egress register sat 51.5 um from its leaf
# buffer (113.6 um of routed wire on a BUFx8), and sign-off read 75.9 ps of
# clock slew at TT against 60 at its pin. A register farther than
# clock_sink_reach from its leaf buffer moves to the nearest leaf net of
# the same tree (the same source, through buffers only) whose buffer is
# within reach.
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "clock net [$net getName] is deeper than 32 buffers"
}
proc centre {instance} {
  set box [$instance getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set leaf_nets {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]] && [$net getFirstOutput] ne "NULL"} {
    lassign [centre [[$net getFirstOutput] getInst]] x y
    dict lappend leaf_nets [clock_source $net] [list $net $x $y]
  }
}
set reach [ord::microns_to_dbu $clock_sink_reach]
set moved 0
set far_index 0
dict for {source nets} $leaf_nets {
  foreach entry $nets {
    lassign $entry net driver_x driver_y
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] || ![[[$term getInst] getMaster] isSequential]} {
        continue
      }
      lassign [centre [$term getInst]] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $reach} {
        continue
      }
      set best ""
      foreach other $nets {
        lassign $other other_net other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_net ne $net && ($best eq "" || $other_distance < $best)} {
          set best $other_distance
          set chosen $other_net
        }
      }
      if {$best eq "" || $best > $reach} {
        # No leaf of the tree within reach either. The register gets a leaf
        # buffer of its own beside it, a copy of its leaf buffer on that
        # buffer's input net, so it stays at the level of its tree.
        set leaf_buffer [[$net getFirstOutput] getInst]
        set own_buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_far_$far_index]
        $own_buffer setLocation $x $y
        $own_buffer setPlacementStatus PLACED
        [$own_buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
        set own_net [odb::dbNet_create $block clknet_far_$far_index]
        $own_net setSigType CLOCK
        [$own_buffer findITerm Y] connect $own_net
        $term disconnect
        $term connect $own_net
        puts [format "%s given %s (%.1f um from its leaf buffer, %s um from the nearest other leaf)" [[$term getInst] getName] \
          [$own_buffer getName] [ord::dbu_to_microns $distance] [expr {$best eq "" ? "no" : [format %.1f [ord::dbu_to_microns $best]]}]]
        incr far_index
        continue
      }
      $term disconnect
      $term connect $chosen
      puts [format "%s moved from %s (%.1f um) to %s (%.1f um)" [[$term getInst] getName] [$net getName] \
        [ord::dbu_to_microns $distance] [$chosen getName] [ord::dbu_to_microns $best]]
      incr moved
    }
  }
}
puts "$moved registers moved to a nearer leaf, $far_index given a leaf buffer of their own"

# Leaf nets by clock, for the macros. A net below the response buffer's
# clock gate is no leaf of the free-running tree.
proc gated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "clock net [$net getName] is deeper than 32 buffers"
}

set registers {}
foreach instance [$block getInsts] {
  if {[string match SDFH* [[$instance getMaster] getName]]} {
    dict set registers [string map {\\ {}} [$instance getName]] $instance
  }
}
set leaves {}
set gated_nets {}
foreach pin [all_registers -clock_pins] {
  set name [regsub {/[^/]+$} [get_full_name $pin] {}]
  if {![dict exists $registers $name]} {
    continue
  }
  set instance [dict get $registers $name]
  set net [[$instance findITerm CLK] getNet]
  if {![dict exists $gated_nets $net]} {
    dict set gated_nets $net [gated $net]
  }
  if {[dict get $gated_nets $net]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1} {
    set box [$instance getBBox]
    dict lappend leaves [get_name [lindex $clocks 0]] [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# Parent nets of the leaf buffers, by clock, with the place of their driver
# and the clock's arrival at its output (placement estimate)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set parents {}
dict for {clock clock_leaves} $leaves {
  set seen {}
  foreach leaf $clock_leaves {
    set parent [[[[lindex $leaf 0] getFirstOutput] getInst] findITerm A]
    set parent_net [$parent getNet]
    if {[dict exists $seen [$parent_net getName]]} {
      continue
    }
    dict set seen [$parent_net getName] 1
    set driver [$parent_net getFirstOutput]
    set driver_box [$driver getBBox]
    set arrival [get_property [get_pins [string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]] arrival_max_rise]
    dict lappend parents $clock [list $parent_net [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}] \
      [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}] $arrival]
  }
}

# Each macro's buffer stands clock_macro_buffer_gap outside the macro edge
# that holds the pin, level with the pin.
set buffer_master [[ord::get_db] findMaster $clock_trunk_buffer]
set gap [ord::microns_to_dbu $clock_macro_buffer_gap]
set index 0
foreach entry $macro_clocks {
  lassign $entry terminal clock
  set box [$terminal getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [[$terminal getInst] getBBox]
  set nearest ""
  foreach {edge_distance x y} [list \
      [expr {$pin_x - [$macro_box xMin]}] [expr {[$macro_box xMin] - $gap}] $pin_y \
      [expr {[$macro_box xMax] - $pin_x}] [expr {[$macro_box xMax] + $gap}] $pin_y \
      [expr {$pin_y - [$macro_box yMin]}] $pin_x [expr {[$macro_box yMin] - $gap}] \
      [expr {[$macro_box yMax] - $pin_y}] $pin_x [expr {[$macro_box yMax] + $gap}]] {
    if {$nearest eq "" || $edge_distance < $nearest} {
      set nearest $edge_distance
      set buffer_x $x
      set buffer_y $y
    }
  }

  set best ""
  foreach parent [dict get $parents $clock] {
    lassign $parent net x y arrival
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    set cost [expr {$arrival + $clock_macro_wire_ps_per_um * [ord::dbu_to_microns $distance]}]
    if {$best eq "" || $cost < $best} {
      set best $cost
      set chosen $net
      set chosen_distance $distance
      set chosen_arrival $arrival
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  $buffer setLocation [expr {$buffer_x - [$buffer_master getWidth] / 2}] [expr {$buffer_y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $chosen
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $terminal connect $net
  puts [format "%s/%s on %s, from %s, whose driver is %.1f um from the buffer with the clock at %.1f ps" [[$terminal getInst] getName] \
    [[$terminal getMTerm] getName] [$net getName] [$chosen getName] [ord::dbu_to_microns $chosen_distance] $chosen_arrival]
  incr index
}
global_connect

# CONSTRAINTS WITH THE TREE
# Port delays count from the mean clock arrival once the tree is built, so
# the constraints are read again.
set ::clock_tree_built 1
read_constraints $constraints
estimate_parasitics -placement
report_clock_latency -scenes ss -include_internal_latency -digits 1 > $build/cts_latency_before_repair.rpt

# TIMING REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
optimize_mirroring
global_connect

# CHECKS
set failures {}
tee -variable placement_log {check_placement -verbose}
if {[regexp -nocase {violation|error} $placement_log]} {
  lappend failures "check_placement:\n$placement_log"
}

# REPORTS
estimate_parasitics -placement
report_clock_latency -scenes ss -include_internal_latency -digits 1 > $build/cts_latency.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -digits 1 > $build/cts_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -digits 1 > $build/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_electrical.rpt

source [file dirname [info script]]/report.tcl
stage_report cts $failures

write_db $build/cts_func.odb
