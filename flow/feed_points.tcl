# Feed points for sign-off's IR analysis, as the chip feeds the block
# (doc/integration.rst, Power): bumps of each rail 50 um apart in four rows,
# VDD at x = 25 + 50k um and VSS at x = 50 + 50k um, rows at y = 20, 70, 120
# and 170 um (die coordinates), each bump a 16 um pad. A bump feeds every M9
# strap of its net under its pad, at points every 3.6 um along the strap.
# Writes the sources lines of signoff/osu_xc.toml to feed_points.toml.
source [file dirname [info script]]/open.tcl
open_checkpoint floorplan
set block [ord::get_db_block]
set pad 16.0
set step 3.6
set output [open $build/feed_points.toml w]
foreach {net first} {VDD 25.0 VSS 50.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  if {[llength $straps] == 0} {
    error "$net has no M9 strap"
  }
  set points {}
  for {set k 0} {$k < 6} {incr k} {
    set bump_x [expr {$first + 50.0 * $k}]
    foreach bump_y {20.0 70.0 120.0 170.0} {
      set found 0
      foreach strap [lsort -real -index 0 $straps] {
        lassign $strap x0 x1 y0 y1
        set x [expr {($x0 + $x1) / 2}]
        if {abs($x - $bump_x) > $pad / 2 || $bump_y - $pad / 2 < $y0 || $bump_y + $pad / 2 > $y1} {
          continue
        }
        for {set y [expr {$bump_y - $pad / 2 + $step / 2}]} {$y < $bump_y + $pad / 2} {set y [expr {$y + $step}]} {
          lappend points [format {["M9", %.3f, %.2f]} $x $y]
        }
        incr found
      }
      if {$found == 0} {
        error "no $net strap under the bump at ($bump_x, $bump_y)"
      }
    }
  }
  puts $output "sources.$net = \[[join $points {, }]\]"
}
close $output
