source [file dirname [info script]]/open.tcl

read_lef $tech_lef
foreach file [concat $stdcell_lef $macro_lef] {
  read_lef $file
}
read_verilog $build/synth.v
link_design $design_top

set block [ord::get_db_block]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

# OUTLINE
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Pins of every macro are on M4 at its west edge (east once mirrored), at
# 0.012 um modulo 0.048 from its origin, so a macro is on the M4 tracks when
# its origin is on a multiple of 0.048 um.
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc put_macro {instance x y orientation} {
  set name [$instance getName]
  place_macro -macro_name $name -location [list [snap $x 0.001] [snap $y 0.048]] \
    -orientation $orientation -exact
  $instance setPlacementStatus FIRM
}

proc plain_name {instance} {
  return [string map {\\ {}} [$instance getName]]
}

proc macros_of {master} {
  set found {}
  foreach instance [$::block getInsts] {
    if {[[$instance getMaster] getName] eq $master} {
      lappend found $instance
    }
  }
  return $found
}

proc height_of {master} {
  foreach library [[ord::get_db] getLibs] {
    set cell [$library findMaster $master]
    if {$cell ne "NULL"} {
      return [ord::dbu_to_microns [$cell getHeight]]
    }
  }
  error "no master $master"
}

# Bank array. In each row, pair k holds an MY bank, a channel and an R0 bank,
# pins facing the channel. Banks 0 to 5 run west to east in the north row and
# banks 6 to 11 in the south row.
set bank_width [ord::dbu_to_microns [[[lindex [macros_of fakeram_256x128] 0] getMaster] getWidth]]
set bank_height [height_of fakeram_256x128]
set pair_width [expr {2 * $bank_width + $bank_channel}]
foreach instance [macros_of fakeram_256x128] {
  if {![regexp {g_bank\[(\d+)\]} [plain_name $instance] -> bank]} {
    error "bank index not found in [$instance getName]"
  }
  set row [expr {$bank / 6}]
  set pair [expr {($bank % 6) / 2}]
  set x [expr {$core_left + $bank_array_x + $pair * $pair_width}]
  set orientation MY
  if {$bank % 2} {
    set x [expr {$x + $bank_width + $bank_channel}]
    set orientation R0
  }
  set y [expr {$row == 0 ? $core_top - $bank_height : $core_bottom}]
  put_macro $instance $x $y $orientation
}

# Lane FIFOs. The hi macro is north of the lo macro, both centred in the
# lane's quarter of the core height.
set lane_height [expr {$core_height / 4}]
set fifo_height [height_of fakeregfile_32x46]
foreach instance [macros_of fakeregfile_32x46] {
  if {![regexp {g_lane\[(\d+)\].*u_fifo_ram_(lo|hi)} [plain_name $instance] -> lane half]} {
    error "lane FIFO not recognized: [$instance getName]"
  }
  set lane_bottom [expr {$core_top - ($lane + 1) * $lane_height}]
  set y [expr {$lane_bottom + ($lane_height - 2 * $fifo_height - $fifo_gap) / 2}]
  if {$half eq "hi"} {
    set y [expr {$y + $fifo_height + $fifo_gap}]
  }
  put_macro $instance [expr {$core_left + $fifo_x}] $y MY
}

# Label table between lanes 1 and 2, pins facing the frame writers
set table_height [height_of fakeram7_256x32]
set core_middle [expr {$core_bottom + $core_height / 2}]
foreach instance [macros_of fakeram7_256x32] {
  set name [$instance getName]
  if {[string match *u_label_table* $name]} {
    put_macro $instance [expr {$core_left + $label_table_x}] [expr {$core_middle - $table_height / 2}] R0
  } elseif {[string match *u_calendar_ram* $name]} {
    set calendar $instance
  } elseif {[string match *u_descriptor_ram* $name]} {
    set descriptors $instance
  } else {
    error "unplanned macro $name"
  }
}

# East band column, pins facing the queue manager and scheduler logic west of it
set next_pointers [lindex [macros_of fakeregfile_64x64] 0]
set column [list $calendar $descriptors $next_pointers]
set column_height [expr {2 * $table_height + [height_of fakeregfile_64x64] + 2 * $east_macro_gap}]
set y [expr {$core_middle + $column_height / 2}]
foreach instance $column {
  set y [expr {$y - [height_of [[$instance getMaster] getName]]}]
  put_macro $instance [expr {$core_left + $east_macro_x}] $y R0
  set y [expr {$y - $east_macro_gap}]
}

foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock] && ![$instance isFixed]} {
    error "macro [$instance getName] has no planned place"
  }
}

# PINS
# West: lanes 0 to 3 from north to south, each in its quarter. East: egress
# ports 0 to 3 likewise. South: core_clk at the middle, then reset and scan.
set die_top [expr {$core_top + $core_margin}]
set die_right [expr {$core_right + $core_margin}]
set quarter [expr {$die_top / 4}]

proc bits {name from to} {
  set step [expr {$from > $to ? -1 : 1}]
  set names {}
  for {set bit $from} {$bit != $to + $step} {incr bit $step} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# The forwarded clock and reset sit in the middle of their lane's data bits.
foreach lane {0 1 2 3} {
  set top [expr {$die_top - $lane * $quarter}]
  set bottom [expr {$top - $quarter}]
  set lane_pins [concat [bits rx_parity$lane 7 0] rx_valid$lane rx_sof$lane [bits rx_data$lane 63 32] \
                   rx_fclk$lane rx_rst_n$lane [bits rx_data$lane 31 0]]
  set_io_pin_constraint -region left:$bottom-$top -pin_names $lane_pins
  set_io_pin_constraint -group -order -pin_names $lane_pins
  set port_pins [concat [bits tx_data$lane 0 63] tx_sof$lane tx_valid$lane [bits tx_parity$lane 0 7] tx_credit$lane]
  set_io_pin_constraint -region right:$bottom-$top -pin_names $port_pins
  set_io_pin_constraint -group -order -pin_names $port_pins
}

set clock_pin_x [snap [expr {$die_right / 2}] 0.048]
place_pin -pin_name core_clk -layer M5 -location [list $clock_pin_x 0.2] -pin_size {0.048 0.4}
set south_pins [concat [bits scan_out 15 0] scan_clk scan_mode scan_enable core_rst_n [bits scan_in 0 15]]
set_io_pin_constraint -region bottom:[expr {$clock_pin_x - 40}]-[expr {$clock_pin_x + 40}] -pin_names $south_pins
set_io_pin_constraint -group -order -pin_names $south_pins
place_pins -hor_layers $pin_side_layers -ver_layers $pin_south_layers -min_distance 2 -min_distance_in_tracks

# KEEP-OUTS
# A placement blockage covers every macro and its halo, and the rows inside
# it are cut. This keeps cells off the macro pins, where the router needs
# room for the hold buffers and the pin escapes.
set halo [ord::microns_to_dbu $macro_halo]
set core_box [$block getCoreArea]
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  set box [$instance getBBox]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core_box xMin])}] \
    [expr {max([$box yMin] - $halo, [$core_box yMin])}] [expr {min([$box xMax] + $halo, [$core_box xMax])}] \
    [expr {min([$box yMax] + $halo, [$core_box yMax])}]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# M5 strap offset. A strap pair just outside a macro's pin edge blocks the
# vias of the pins' M4 escapes, and in run route-3 a pair 0.42 um east of
# lane 0's upper FIFO left four end-of-line markers on M4 there. The offset
# is chosen so that the nearest pair in front of any macro pin edge is as far
# away as the strap pitch allows.
set m5_pitch [dict get $m5_strap pitch]
set m5_pair [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]
set pin_edges {}
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  set pin_x {}
  foreach term [$instance getITerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend pin_x [ord::dbu_to_microns [[$term getBBox] xMin]]
    }
  }
  set edge [tcl::mathfunc::min {*}$pin_x]
  set box [$instance getBBox]
  # Pins face west when they lie on the macro's west edge, east otherwise
  set facing [expr {abs($edge - [ord::dbu_to_microns [$box xMin]]) < 0.1 ? -1 : 1}]
  if {$facing > 0} {
    set edge [ord::dbu_to_microns [$box xMax]]
  }
  lappend pin_edges [list $edge $facing]
}
set best_clearance -1
for {set step 0} {$step < round($m5_pitch / 0.054)} {incr step} {
  set offset [expr {$step * 0.054}]
  set clearance $m5_pitch
  foreach item $pin_edges {
    lassign $item edge facing
    # Distance from the pin edge to the first pair in front of it
    set start [expr {$core_left + $offset}]
    set phase [expr {fmod($edge - $start, $m5_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $m5_pitch}]
    }
    if {$facing > 0} {
      set gap [expr {$phase <= $m5_pair ? 0 : $m5_pitch - $phase}]
    } else {
      set gap [expr {$phase <= $m5_pair ? 0 : $phase - $m5_pair}]
    }
    set clearance [expr {min($clearance, $gap)}]
  }
  if {$clearance > $best_clearance + 1e-6} {
    set best_clearance $clearance
    set best_offset $offset
  }
}
dict set m5_strap offset $best_offset
puts [format "M5 strap offset %.3f um, %.2f um clear in front of every macro pin edge" $best_offset $best_clearance]

foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# The M5 straps cross every macro and meet its M4 supply pins.
define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains Core \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# REPORTS
set macro_area 0
set cell_area 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set report [open $build/floorplan.rpt w]
puts $report [format "core %.3f x %.3f um, %.0f um2" $core_width $core_height $core_area]
puts $report [format "macros %.0f um2, cells and taps %.0f um2" $macro_area $cell_area]
puts $report [format "utilization %.1f%%" [expr {100 * ($macro_area + $cell_area) / $core_area}]]
close $report
puts [exec cat $build/floorplan.rpt]

write_db $build/floorplan.odb
