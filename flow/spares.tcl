set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# spare gates in a small array at the centre of the logic that the ecos are
# expected in, each input tied low by a tie cell of its own and both
# dont_touch. no spare flops, because a dont_touch flop stops the tree builder
set kinds {NAND2x1 NOR2x1 INVx1 NAND2x1 NOR2x1 BUFx2 AOI21x1 XOR2x1}
set spare_insts {}
foreach {prefix count} $::env(SPARES) {
  set x 0
  set y 0
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr found
    }
  }
  if {$found == 0} {
    error "spares: no instance under $prefix"
  }
  set x [expr {$x / $found}]
  set y [expr {$y / $found}]

  for {set index 0} {$index < $count} {incr index} {
    set kind [lindex $kinds [expr {$index % [llength $kinds]}]]
    set name spare_[string trimleft $prefix u_]_$index
    set spare [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_$primary_vt] $name]
    set tie [odb::dbInst_create $block [$db findMaster $tie_low] ${name}_tie]
    set net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $net
    foreach mterm [[$spare getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        [$spare findITerm [$mterm getName]] connect $net
      }
    }
    set column [expr {$index % 8}]
    set row [expr {$index / 8}]
    $spare setLocation [expr {$x + round((2.16 * $column - 7.56) * $units)}] [expr {$y + round((0.54 * $row - 1.08) * $units)}]
    $tie setLocation [expr {$x + round((2.16 * $column - 6.48) * $units)}] [expr {$y + round((0.54 * $row - 1.08) * $units)}]
    foreach inst [list $spare $tie] {
      $inst setPlacementStatus PLACED
      lappend spare_insts $inst
    }
    $net setDoNotTouch 1
  }
  puts "spares: $count near $prefix at ([expr {double($x) / $units}], [expr {double($y) / $units}])"
}

# Supplies are joined before the spares are marked do-not-touch, since
# global_connect skips such cells (ODB-0383) and left them on no net (run R3).
global_connect
foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
