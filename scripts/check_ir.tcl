source [file dirname [info script]]/checks_lib.tcl

# Static drop per rail with the macro power of the specification's power
# analysis (Requirements, technology and limits): 3.0 mW for each 256x128
# frame-memory bank, 0.6 mW for each 32x46 lane FIFO, 0.8 mW for each 256x32
# table and 0.7 mW for the 64x64 next-pointer memory. Sign-off's IR check
# adds its power.macro_mw to the power that the macros' Liberty states, which
# counts the kit's placeholder macro power as well; this check takes the
# estimates alone. Standard cells take sign-off's own figures for the
# workload (its power table), and the feed points are sign-off's
# power.sources from the configuration.
set limit_pct 3.0
set supply_v 0.70
set macro_w [dict create fakeram_256x128 3.0e-3 fakeregfile_32x46 0.6e-3 fakeram7_256x32 0.8e-3 \
  fakeregfile_64x64 0.7e-3]
# Each feed point is a square of this side on its layer, the width of an M9 strap
set point_um 1.6

# INPUTS
set input [input_of CHECK_DB "routed database"]
set power_table [input_of CHECK_POWER "sign-off's power table (power/instances.tsv)"]
set configuration [input_of CHECK_CONFIG "sign-off configuration"]
read_db $input
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Feed points: each line 'sources.NET = [["LAYER", x, y], ...]' of the
# configuration
set sources [dict create]
set handle [open $configuration]
foreach line [split [read $handle] \n] {
  if {[regexp {^sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net points]} {
    set list {}
    foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $points] {
      lappend list [list $layer $x $y]
    }
    if {[llength $list] == 0} {
      error "no feed point read from: $line"
    }
    dict set sources $net $list
  }
}
close $handle
foreach net {VDD VSS} {
  if {![dict exists $sources $net]} {
    error "no sources.$net in $configuration"
  }
}

# RESISTANCE
# Layers and vias take the platform's values (setRC.tcl: kilohm per um of a
# wire of the layer's default width, kilohm per cut). The platform gives M8
# and M9 none, and they take M7's sheet resistance.
set handle [open $platform_dir/setRC.tcl]
set rc [read $handle]
close $handle
set sheet [dict create]
foreach {-> kind name value} [regexp -all -inline -line {^set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $rc] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "setRC.tcl names $name, which the technology lacks"
  }
  if {$kind eq "layer"} {
    set ohms [expr {$value * 1000.0 * [ord::dbu_to_microns [$layer getWidth]]}]
    dict set sheet $name $ohms
  } else {
    set ohms [expr {$value * 1000.0}]
  }
  $layer setResistance $ohms
}
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance [dict get $sheet M7]
}
foreach name {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {[[$tech findLayer $name] getResistance] <= 0} {
    error "$name has no resistance"
  }
}

apply_case

# POWER
set watts [dict create]
set handle [open $power_table]
if {[gets $handle header] < 0 || ![string match "instance\tcell\t*total_w" $header]} {
  error "$power_table does not start with the header of sign-off's power table"
}
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    error "unreadable line in $power_table: $line"
  }
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $handle
set cell_w 0.0
set macros_w 0.0
set unmatched 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set name [plain_name $instance]
  if {[dict exists $macro_w [$master getName]]} {
    set power [dict get $macro_w [$master getName]]
    set macros_w [expr {$macros_w + $power}]
  } elseif {[dict exists $watts $name]} {
    set power [dict get $watts $name]
    set cell_w [expr {$cell_w + $power}]
  } elseif {[$master isBlock] || ![is_physical_only $master]} {
    incr unmatched
    continue
  } else {
    continue
  }
  psm::set_inst_power $instance [sta::cmd_scene] $power
}
if {$unmatched} {
  error "$unmatched cells of $input have no line in $power_table"
}

# DROP
# The solver feeds a net over its block pins, so the pins become plain
# wires of the net and the feed points its only pins.
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0
set items {}
set worst 0.0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    error "$net_name has no block pin"
  }
  set pin [odb::dbBPin_create $port]
  set half [ord::microns_to_dbu [expr {$point_um / 2}]]
  set points 0
  foreach source [dict get $sources $net_name] {
    lassign $source layer_name x y
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "feed point on unknown layer $layer_name"
    }
    set cx [ord::microns_to_dbu $x]
    set cy [ord::microns_to_dbu $y]
    odb::dbBox_create $pin $layer [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
    incr points
  }
  $pin setPlacementStatus FIRM
  tee -variable log [list analyze_power_grid -net $net_name -voltage_file $check_out/ir_$net_name.voltage.csv]
  if {![regexp {Worstcase IR drop:\s*([-\d.e+]+) V} $log -> drop_v]} {
    error "no worst drop in the analysis of $net_name"
  }
  set drop_pct [expr {100.0 * $drop_v / $supply_v}]
  set worst [expr {max($worst, $drop_pct)}]
  lappend items [json_object [list net [json_string $net_name] drop_mv [json_number [format %.2f [expr {1000 * $drop_v}]]] \
    drop_pct [json_number [format %.2f $drop_pct]] feed_points [json_number $points]]]
  append message [format "%s %.2f%% (%.1f mV), " $net_name $drop_pct [expr {1000 * $drop_v}]]
}

# VERDICT
set worst [format %.2f $worst]
set details [json_object [list input [json_string $input] power_table [json_string $power_table] \
  cells_w [json_number [format %.6f $cell_w]] macros_w [json_number [format %.6f $macros_w]] \
  supply_v [json_number $supply_v] limit_pct [json_number $limit_pct] nets [json_array $items]]]
finish ir_drop_pct $worst [expr {$worst <= $limit_pct}] \
  "${message}limit $limit_pct%, cells [format %.1f [expr {1000 * $cell_w}]] mW and macros [format %.1f [expr {1000 * $macros_w}]] mW, in [file tail $input]" $details
