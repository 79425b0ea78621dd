set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# follow a clock pin back through clock gates and buffers to its port
proc clock_source {iterm} {
  for {set hop 0} {$hop < 16} {incr hop} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# scan flops by clock domain
set chains $::env(SCAN_CHAINS)
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $chains $clock]} {
    error "scan: [$inst getName] is clocked from '$clock', which has no chain"
  }
  set box [$inst getBBox]
  dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# each domain is cut into as many strips as it has chains, side by side along
# the edge that holds the scan pins. a chain runs away from that edge through
# one half of its strip and back through the other, band by band, so that
# both of its ends are near the pins
set die [$block getDieArea]
set band [expr {round(4.32 * $units)}]
dict for {clock indices} $chains {
  if {![dict exists $domains $clock]} {
    error "scan: no flops on $clock"
  }
  set pin [[lindex [[$block findBTerm scan_in\[[lindex $indices 0]\]] getBPins] 0] getBBox]
  if {[$pin yMax] == [$die yMax]} {
    set edge north
  } elseif {[$pin xMin] == [$die xMin]} {
    set edge west
  } else {
    error "scan: scan pins must be on the north or west edge"
  }

  # each flop as {instance, position along the edge, distance from the edge}
  set flops {}
  foreach flop [dict get $domains $clock] {
    lassign $flop inst x y
    if {$edge eq "north"} {
      lappend flops [list $inst $x [expr {[$die yMax] - $y}]]
    } else {
      lappend flops [list $inst $y $x]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $indices]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set bands [dict create]
    foreach flop $strip {
      dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
    }
    set outward {}
    set back {}
    set forward 1
    foreach key [lsort -integer [dict keys $bands]] {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      set half [expr {([llength $row] + 1) / 2}]
      set near [lrange $row 0 [expr {$half - 1}]]
      set far [lrange $row $half end]
      if {$forward} {
        set far [lreverse $far]
      } else {
        set near [lreverse $near]
      }
      lappend outward {*}$near
      set back [concat $far $back]
      set forward [expr {!$forward}]
    }
    set ordered [concat $outward $back]

    # a chain must not end on a synchronizer's first stage
    set last [expr {[llength $ordered] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![string match *sync_stage1* [[lindex $ordered $index 0] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "scan: chain [lindex $indices $chain] holds only synchronizer flops"
    }
    set swap [lindex $ordered $index]
    lset ordered $index [lindex $ordered $last]
    lset ordered $last $swap

    set number [lindex $indices $chain]
    set previous [port_net scan_in\[$number\]]
    foreach flop $ordered {
      set inst [lindex $flop 0]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        $output connect $previous
      }
    }

    # the scan output leaves its tie cell for the last flop
    set scan_output [$block findBTerm scan_out\[$number\]]
    set tie_net [$scan_output getNet]
    $scan_output disconnect
    $scan_output connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
    puts "scan: chain $number on $clock, [llength $ordered] flops"
  }
}
