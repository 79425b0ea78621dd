source flow/common.tcl
read_libraries
read_db $::env(BUILD)/final.odb

# Feed points of the top's supplies, written to OUT as the power.sources
# entries of the top's sign-off configuration, a point a line. The bumps stand at a pitch of 40 um for
# each net, VDD at (20 + 40i, 20 + 40j) um and VSS offset from it by 20 um
# both ways, so that each bump's nearest neighbours are of the other net.
# A bump's pad is taken as 16 um square: it reaches the net's M9 straps
# under it, and is fed to them at points 4 um apart along each strap. (The
# requirements give the pitch; the pad's size is this power plan's.)
set pitch 40.0
set pad 16.0
set step 4.0
set offsets {VDD 20.0 VSS 40.0}
set out [open $::env(OUT) w]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]
foreach name {VDD VSS} {
  # centres of the net's M9 straps
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  if {[llength $straps] == 0} {
    error "power_sources: $name has no M9 strap"
  }
  set offset [dict get $offsets $name]
  set points {}
  for {set bx $offset} {$bx < $width} {set bx [expr {$bx + $pitch}]} {
    for {set by $offset} {$by < $height} {set by [expr {$by + $pitch}]} {
      set under 0
      foreach x $straps {
        if {abs($x - $bx) > $pad / 2} {
          continue
        }
        for {set y [expr {$by - $pad / 2 + $step / 2}]} {$y < $by + $pad / 2} {set y [expr {$y + $step}]} {
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
        incr under
      }
      if {$under == 0} {
        error "power_sources: no $name strap under the bump at ($bx, $by)"
      }
    }
  }
  puts $out "sources.$name = \["
  puts $out "  [join $points ",\n  "],"
  puts $out "\]"
}
close $out
