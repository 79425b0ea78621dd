source flow/common.tcl
read_libraries
read_db $::env(BUILD)/final.odb

# bump points on the top's m9 straps: every other strap of each net, so 40 um
# apart, and 40 um apart along it, printed as the power.sources entries of
# the top's sign-off configuration
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 40.0
set height [expr {double([$die dy]) / $units}]
foreach name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      }
    }
  }
  set points {}
  foreach x [lsort -real -unique $straps] index [lsearch -all [lsort -real -unique $straps] *] {
    if {$index % 2 != 0} {
      continue
    }
    for {set y [expr {$pitch / 2}]} {$y < $height} {set y [expr {$y + $pitch}]} {
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  puts "sources.$name = \[[join $points {, }]\]"
}
