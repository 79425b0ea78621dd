# Global-route guides of every net, kept before an incremental global route
# and put back afterwards on the nets that an edit left alone: the detailed
# router takes a net whose guides no longer cover its wires again, over
# those wires.
proc guide_snapshot {block} {
  set snapshot {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set r [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$r xMin] [$r yMin] [$r xMax] [$r yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set snapshot [$net getName] $guides
  }
  return $snapshot
}

proc guide_restore {block snapshot skip} {
  set restored 0
  dict for {name guides} $snapshot {
    if {[dict exists $skip $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    $net clearGuides
    foreach g $guides {
      lassign $g layer via x1 y1 x2 y2 congested jumper term
      set rect [odb::Rect]
      $rect init $x1 $y1 $x2 $y2
      set guide [odb::dbGuide_create $net $layer $via $rect $congested]
      if {$jumper} {
        $guide setIsJumper 1
      }
      if {$term} {
        $guide setIsConnectedToTerm 1
      }
    }
    incr restored
  }
  return $restored
}
