# SCAN STITCHING
# Chains 0 to 3 hold the registers of lanes 0 to 3 and chains 4 to 15 the
# core_clk registers, split by placement into twelve regions of equal count.
# Synchronizer first stages (meta_q) stay out with SI on scan_enable, so that
# each one feeds only its own second stage.
set block [ord::get_db_block]
set enable [[$block findBTerm scan_enable] getNet]

proc centre {instance} {
  set box [$instance getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The timer's names have no escapes before brackets, the database's do.
set scan_flops {}
foreach instance [$block getInsts] {
  if {[string match SDFH* [[$instance getMaster] getName]] && ![string match *meta_q* [$instance getName]]} {
    dict set scan_flops [string map {\\ {}} [$instance getName]] $instance
  }
}

set members {}
foreach pin [all_registers -clock_pins] {
  set name [regsub {/[^/]+$} [get_full_name $pin] {}]
  if {![dict exists $scan_flops $name]} {
    continue
  }
  set instance [dict get $scan_flops $name]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[$instance getName] has [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  if {[regexp {^rx_fclk(\d)$} $clock -> lane]} {
    set chain $lane
  } elseif {$clock eq "core_clk"} {
    set chain core
  } else {
    error "[$instance getName] is clocked by $clock"
  }
  dict lappend members $chain [concat [list $instance] [centre $instance]]
}

# Regions of the core registers: four columns of equal count from west to
# east, each cut into three rows of equal count from south to north
proc split_even {items parts index} {
  set items [lsort -integer -index $index $items]
  set count [llength $items]
  set groups {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend groups [lrange $items [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $groups
}

set chain 4
foreach column [split_even [dict get $members core] 4 1] {
  foreach region [split_even $column 3 2] {
    dict set members $chain $region
    incr chain
  }
}
dict unset members core

# Order within a chain: north along the west half and back south along the
# east half, snaking east and west in bands, so that both ends lie at the
# south of the chain's region.
set band [ord::microns_to_dbu 2.7]

proc snake {items band north} {
  set bands {}
  foreach item $items {
    dict lappend bands [expr {[lindex $item 2] / $band}] $item
  }
  set order {}
  set east 1
  foreach key [lsort -integer [expr {$north ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    set order [concat $order $row]
    set east [expr {!$east}]
  }
  return $order
}

proc chain_order {items band} {
  set halves [split_even $items 2 1]
  return [concat [snake [lindex $halves 0] $band 1] [snake [lindex $halves 1] $band 0]]
}

# STITCHING
# SDFHx1 has QN only, so every register inverts the chain.
set record [open $build/scan_chains.txt w]
puts $record "# chain clock length inversions"
puts $record "# position instance parity"
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
  if {![dict exists $members $chain]} {
    error "chain $chain has no registers"
  }
  set order [chain_order [dict get $members $chain] $band]
  set clock [expr {$chain < 4 ? "rx_fclk$chain" : "core_clk"}]
  puts $record "chain $chain $clock [llength $order] [llength $order]"

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  set wire 0
  set previous {}
  foreach item $order {
    set instance [lindex $item 0]
    set input [$instance findITerm SI]
    if {[$input getNet] ne $enable} {
      error "[$instance getName]/SI is not on scan_enable"
    }
    $input disconnect
    $input connect $net
    puts $record "$position [$instance getName] [expr {$position % 2}]"
    if {$previous ne ""} {
      set wire [expr {$wire + abs([lindex $item 1] - [lindex $previous 1]) + abs([lindex $item 2] - [lindex $previous 2])}]
    }
    set previous $item

    set output [$instance findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $net
    }
    incr position
    incr stitched
  }

  puts [format "chain %2d: %4d registers on %s, %.0f um between them" $chain [llength $order] $clock \
    [ord::dbu_to_microns $wire]]

  # The RTL ties scan_out low. The tie cell goes once its net is empty.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    foreach terminal [$tie_net getITerms] {
      if {[string match TIE* [[[$terminal getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$terminal getInst]
      }
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
}
close $record
puts "stitched $stitched registers into 16 chains, order in $build/scan_chains.txt"
