set repository [file normalize [file dirname [info script]]/..]
source $repository/flow/settings.tcl
set build $::env(FLOW_BUILD)
set placed_name [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "place"}]

set target_utilization 48.0
set utilization_tolerance 3.0
set side_clearance 5.0

set failures 0
proc judge {name problems} {
  if {[llength $problems]} {
    puts "FAIL $name"
    foreach problem [lrange $problems 0 19] {
      puts "     $problem"
    }
    if {[llength $problems] > 20} {
      puts "     and [expr {[llength $problems] - 20}] more"
    }
    incr ::failures
  } else {
    puts "PASS $name"
  }
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# DATABASES
foreach name [list floorplan $placed_name] {
  if {![file exists $build/$name.odb]} {
    error "$build/$name.odb is missing"
  }
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build/floorplan.odb
read_db $build/$placed_name.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# A bad case edits this session's copy of the database or the settings.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case [file tail $::env(CHECK_CASE)]"
  source $::env(CHECK_CASE)
}

set macros {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend macros $instance
  }
}

# UTILIZATION AT THE FLOORPLAN
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0
foreach instance [$floorplan_block getInsts] {
  set used [expr {$used + [area_of [$instance getMaster]]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100 * $used / ([microns [$floorplan_core dx]] * [microns [$floorplan_core dy]])}]
set problems {}
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  lappend problems [format "%.1f%% against %.0f%% +/- %.0f" $utilization $target_utilization $utilization_tolerance]
}
set core_height [microns [$core dy]]
if {abs($core_height - $core_rows * $row_height) > 0.001} {
  lappend problems "core height $core_height um is not $core_rows rows"
}
set aspect [expr {[microns [$core dx]] / $core_height}]
if {$aspect < 1.5 || $aspect > 1.7} {
  lappend problems [format "core aspect %.2f, not about 1.6 with the long side east-west" $aspect]
}
judge [format "utilization %.1f%%, core %.2f x %.2f um" $utilization [microns [$core dx]] $core_height] $problems

# MACROS
set problems {}
foreach instance $macros {
  set name [plain_name $instance]
  set box [$instance getBBox]
  set orientation [$instance getOrient]
  if {$orientation ni {R0 MY}} {
    lappend problems "$name is $orientation"
    continue
  }
  if {[$instance getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }

  # The pins are on the west edge at R0 and on the east edge at MY. A bank
  # needs its whole channel clear in front of them, any other macro a gap.
  set clearance [expr {[[$instance getMaster] getName] eq "fakeram_256x128" ? $bank_channel : $side_clearance}]
  set reach [expr {int($clearance * 1000) - 1}]
  if {$orientation eq "R0"} {
    set front [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  }
  lassign $front left bottom right top
  if {$left < [$core xMin] || $right > [$core xMax]} {
    lappend problems "$name faces the core edge with its pins"
  }
  foreach other $macros {
    if {$other eq $instance} {
      continue
    }
    set other_box [$other getBBox]
    if {$left < [$other_box xMax] && [$other_box xMin] < $right &&
        $bottom < [$other_box yMax] && [$other_box yMin] < $top} {
      lappend problems "$name faces [plain_name $other] within [format %.1f $clearance] um of its pins"
    }
  }
}
set banks [llength [lsearch -all -inline -regexp [lmap instance $macros {[$instance getMaster] getName}] {^fakeram_256x128$}]]
if {[llength $macros] != 24 || $banks != 12} {
  lappend problems "[llength $macros] macros with $banks banks, not 24 with 12"
}
judge "macros R0 or MY, pins facing a clear channel" $problems

# KEEP-OUTS
# A placement blockage covers every macro and its halo, no row enters the
# halo, and once legalized no cell does either.
set halo [ord::microns_to_dbu $macro_halo]
set keepouts {}
foreach instance $macros {
  set box [$instance getBBox]
  lappend keepouts [list [plain_name $instance] [expr {max([$box xMin] - $halo, [$core xMin])}] \
                      [expr {max([$box yMin] - $halo, [$core yMin])}] [expr {min([$box xMax] + $halo, [$core xMax])}] \
                      [expr {min([$box yMax] + $halo, [$core yMax])}]]
}
proc overlaps {box left bottom right top} {
  return [expr {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]}]
}
set problems {}
foreach keepout $keepouts {
  lassign $keepout name left bottom right top
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $left && [$box yMin] <= $bottom &&
        [$box xMax] >= $right && [$box yMax] >= $top} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "no placement blockage covers $name and its halo"
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] [expr {$left + 1}] [expr {$bottom + 1}] [expr {$right - 1}] [expr {$top - 1}]]} {
      lappend problems "row [$row getName] enters the halo of $name"
    }
  }
}
set legalized [expr {$placed_name ne "global_place"}]
if {$legalized} {
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock] || ![$instance isPlaced]} {
      continue
    }
    foreach keepout $keepouts {
      lassign $keepout name left bottom right top
      if {[overlaps [$instance getBBox] [expr {$left + 1}] [expr {$bottom + 1}] [expr {$right - 1}] [expr {$top - 1}]]} {
        lappend problems "[plain_name $instance] lies within the halo of $name"
      }
    }
  }
}
judge "keep-outs of $macro_halo um around every macro[expr {$legalized ? "" : " (cells are judged once legalized)"}]" $problems

# PINS
# West: lane L in quarter L from the north. East: egress port P likewise.
# South: core_clk at the middle, reset and scan near it.
set die_height [$die dy]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set problems {}
foreach terminal [$block getBTerms] {
  set name [$terminal getName]
  set net [$terminal getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$terminal getBPins]
  if {![llength $pins]} {
    lappend problems "$name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side north
  }
  set quarter [expr {3 - int(4.0 * ($y - [$die yMin]) / $die_height)}]
  if {[regexp {^rx_(?:fclk|rst_n|data|sof|valid|parity)(\d)} $name -> lane]} {
    set wanted [list west $lane $pin_side_layers]
  } elseif {[regexp {^tx_(?:data|sof|valid|parity|credit)(\d)} $name -> port]} {
    set wanted [list east $port $pin_side_layers]
  } elseif {[regexp {^(core_clk|core_rst_n|scan_)} $name]} {
    set wanted [list south {} $pin_south_layers]
  } else {
    lappend problems "$name belongs to no pin group"
    continue
  }
  lassign $wanted wanted_side wanted_quarter layers
  if {$side ne $wanted_side} {
    lappend problems "$name is on the $side edge, not $wanted_side"
  } elseif {$wanted_quarter ne "" && $quarter != $wanted_quarter} {
    lappend problems "$name is in quarter $quarter of the $side edge, not $wanted_quarter"
  }
  if {$layer ni $layers} {
    lappend problems "$name is on $layer, not [join $layers { or }]"
  }
  if {$name eq "core_clk" && abs($x - $die_middle) > 1000} {
    lappend problems "core_clk is [format %.1f [microns [expr {$x - $die_middle}]]] um from the middle of the south edge"
  }
}
judge "pin sides, quarters and layers" $problems

# ROUTING LAYERS
# Signals stay on M1 to M7. M8 and M9 carry the grid and the supply pins.
set problems {}
set top_signal [lindex $signal_layers end]
set top_number [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]
if {$top_number > 7 || [[[ord::get_db_tech] findLayer [lindex $clock_layers end]] getRoutingLevel] > 7} {
  lappend problems "signal layers $signal_layers and clock layers $clock_layers reach above M7"
}
if {$power_layers ne {M8 M9}} {
  lappend problems "power layers are $power_layers, not M8 M9"
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach terminal [$net getBTerms] {
    foreach pin [$terminal getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {$supply && [$layer getName] ne "M9"} {
          lappend problems "supply pin [$terminal getName] on [$layer getName]"
        } elseif {!$supply && [$layer getRoutingLevel] > 7} {
          lappend problems "signal pin [$terminal getName] on [$layer getName]"
        }
      }
    }
  }
  if {!$supply && [$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend problems "signal net [plain_name $net] routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    if {![dict exists $layers $layer]} {
      lappend problems "$supply has no straps on $layer"
    }
  }
}
judge "routing layers: signals up to $top_signal, M8 and M9 for power" $problems

# SCAN
# Every flop is a scan flop except the reset synchronizers (DFFASRHQN). Until
# the chains are stitched every SI pin is tied to scan_enable. Once stitched,
# no chain ends on a synchronizer first stage (meta_q), and a first stage
# feeds no SI but that of its own second stage.
set problems {}
set enable [[$block findBTerm scan_enable] getNet]
set enable_nets [list $enable]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
  foreach terminal [[lindex $enable_nets $index] getITerms] {
    set instance [$terminal getInst]
    if {[[$terminal getMTerm] getIoType] eq "INPUT" && [regexp {^BUF} [[$instance getMaster] getName]]} {
      lappend enable_nets [[$instance findITerm Y] getNet]
    }
  }
}
set scan_flops 0
set tied 0
set stitched 0
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  set name [plain_name $instance]
  if {[regexp {^DFF} $master] && ![regexp {^DFFASRHQN} $master]} {
    lappend problems "$name is a plain $master"
    continue
  }
  # A lane's write_left_reset_q (named after the net into u_write_left_sync
  # once synthesized) is cleared with its reset synchronizers
  if {[regexp {^DFFASRHQN} $master] && ![regexp {(meta_q|sync_q|write_left_reset_q|write_left_sync\.data_in)} $name]} {
    lappend problems "$name has an asynchronous reset outside a reset synchronizer"
  }
  if {![regexp {^SDFH} $master]} {
    continue
  }
  incr scan_flops
  foreach pin {SE SI} {
    if {[[$instance findITerm $pin] getNet] eq "NULL"} {
      lappend problems "$name/$pin is unconnected"
    }
  }
  set input [[$instance findITerm SI] getNet]
  if {$input in $enable_nets} {
    incr tied
  } else {
    incr stitched
  }
  if {[regexp {^(.*)meta_q(.*)$} $name -> head tail]} {
    foreach terminal [[[$instance findITerm QN] getNet] getITerms] {
      if {[[$terminal getMTerm] getName] eq "SI" && [plain_name [$terminal getInst]] ne "${head}sync_q$tail"} {
        lappend problems "$name feeds the SI pin of [plain_name [$terminal getInst]]"
      }
    }
  }
}
if {$scan_flops == 0} {
  lappend problems "no scan flops"
}
if {$stitched} {
  foreach terminal [$block getBTerms] {
    if {![string match scan_out* [$terminal getName]]} {
      continue
    }
    set net [$terminal getNet]
    set driver ""
    for {set hops 0} {$hops < 8 && $driver eq ""} {incr hops} {
      set source ""
      foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
          set source [$pin getInst]
        }
      }
      if {$source eq ""} {
        break
      }
      if {[regexp {^(SDFH|DFF)} [[$source getMaster] getName]]} {
        set driver $source
      } else {
        set next NULL
        foreach pin [$source getITerms] {
          if {[[$pin getMTerm] getIoType] eq "INPUT" && [$pin getNet] ne "NULL"} {
            set next [$pin getNet]
            break
          }
        }
        if {$next eq "NULL"} {
          break
        }
        set net $next
      }
    }
    if {$driver eq ""} {
      lappend problems "[$terminal getName] is driven by no chain"
    } elseif {[string match *meta_q* [plain_name $driver]]} {
      lappend problems "[$terminal getName] ends on the first stage [plain_name $driver]"
    }
  }
  set state "$stitched stitched, $tied tied"
} else {
  set state "not stitched, every SI tied to scan_enable"
}
judge "scan flops: $scan_flops, chains $state" $problems

puts "[expr {$failures ? "$failures checks failed" : "all checks passed"}]"
if {$failures} {
  exit 1
}
