source flow/common.tcl
source flow/route_retry.tcl

# DRC repair on the routed database, after the ECO where the level has
# one (REPAIR_IN, and REPAIR_DRC for its router's report). The last report
# names each violation it left, with its layer, box and the nets in it. The
# wires of those nets, and of the nets whose wires pass through the box, are
# removed, and the router routes them again on their global-route guides
# with every other wire kept. In run R5 the slice's route stood at 6
# violations from its 36th pass to its 46th: the router's own passes keep
# the wires around a stuck spot and do not get out of it.
#
# The stage runs up to three rounds, each in a session of its own on the
# database and report of the round before; this session, without
# REPAIR_ROUND, drives them. Each round's router runs in a session of its
# own too (flow/reroute.tcl). On run R6's seven violations the router
# stopped four times in a row on a register pin without an access point
# (DRT-1231), each time on another pin, and the ECO of run R16 stopped so on
# a drain register's D pin in its first pass, on a net that it had not
# touched. After such a stop, the wires of every net on the named pin's
# cell are removed as well and the router starts again, up to six times;
# the level is never routed whole here.
set build $::env(BUILD)
set reports $build/reports

# A line of the report that is not understood stops the stage: a
# violation that is not read is not repaired.
proc read_violations {path} {
  set violations {}
  set current {}
  set f [open $path]
  set number 0
  while {[gets $f line] >= 0} {
    incr number
    set text [string trim $line]
    if {$text eq ""} {
      continue
    }
    if {[regexp {^violation type:\s*(.+)$} $text -> type]} {
      if {$current ne ""} {
        lappend violations $current
      }
      set current [dict create type $type srcs {} box {} layer {}]
    } elseif {$current eq ""} {
      error "drc_repair: $path:$number: text before the first violation: $text"
    } elseif {[regexp {^srcs:\s*(.*)$} $text -> srcs]} {
      dict set current srcs $srcs
    } elseif {[regexp {^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$} $text -> x1 y1 x2 y2 layer]} {
      dict set current box [list $x1 $y1 $x2 $y2]
      dict set current layer $layer
    } elseif {[regexp {^comment:} $text]} {
      continue
    } else {
      error "drc_repair: $path:$number: unparsed line: $text"
    }
  }
  close $f
  if {$current ne ""} {
    lappend violations $current
  }
  foreach v $violations {
    if {[dict get $v box] eq ""} {
      error "drc_repair: $path: a violation without a box: $v"
    }
  }
  return $violations
}

# A net's wire is taken with the violation when it is named in it, or when
# one of its global-route guides, which the routed database keeps, meets the
# violation's box grown by 0.5 um in the first round and 0.5 um more in each
# later one; of the second kind the 24 with the smallest span of guides, so
# that the wide nets that merely cross the spot keep their wires.
proc nets_at {block violations grow limit} {
  set chosen {}
  foreach v $violations {
    # words, not a Tcl list: the names keep the escapes of their brackets
    foreach src [regexp -all -inline {\S+} [dict get $v srcs]] {
      if {[regexp {^net:(.+)$} $src -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "drc_repair: net $name of a violation is not in the design"
        }
        if {![$net isSpecial]} {
          dict set chosen $name 1
        }
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach v $violations {
    lassign [dict get $v box] x1 y1 x2 y2
    lappend boxes [list [expr {round($x1 * $dbu) - $grow}] [expr {round($y1 * $dbu) - $grow}] \
      [expr {round($x2 * $dbu) + $grow}] [expr {round($y2 * $dbu) + $grow}]]
  }
  set near [lrepeat [llength $boxes] {}]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set rects {}
    foreach guide [$net getGuides] {
      set r [$guide getBox]
      lappend rects [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]]
    }
    if {$rects eq ""} {
      continue
    }
    set xs {}
    set ys {}
    foreach r $rects {
      lappend xs [lindex $r 0] [lindex $r 2]
      lappend ys [lindex $r 1] [lindex $r 3]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {double([lindex $xs end] - [lindex $xs 0]) + ([lindex $ys end] - [lindex $ys 0])}]
    set i 0
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      foreach r $rects {
        lassign $r nx1 ny1 nx2 ny2
        if {$nx1 <= $bx2 && $nx2 >= $bx1 && $ny1 <= $by2 && $ny2 >= $by1} {
          lset near $i [linsert [lindex $near $i] end [list $span [$net getName]]]
          break
        }
      }
      incr i
    }
  }
  foreach list $near {
    foreach entry [lrange [lsort -real -index 0 $list] 0 [expr {$limit - 1}]] {
      dict set chosen [lindex $entry 1] 1
    }
  }
  return [dict keys $chosen]
}

if {![info exists ::env(REPAIR_ROUND)]} {
  # the driver: up to three rounds, each on the report of the one before
  set from $::env(REPAIR_IN)
  set report $reports/$::env(REPAIR_DRC)
  set rounds 3
  for {set round 1} {$round <= $rounds} {incr round} {
    set count [llength [read_violations $report]]
    puts "drc_repair: round $round: $count violations in $report"
    if {$count == 0} {
      break
    }
    exec env REPAIR_ROUND=$round REPAIR_FROM=$from REPAIR_REPORT=$report \
      openroad -no_init -no_splash -exit flow/drc_repair.tcl >@ stdout 2>@ stderr
    set from 10_repair
    set report $reports/repair_drc_$round.rpt
  }
  if {$round > $rounds} {
    set left [llength [read_violations $report]]
    puts "drc_repair: $left violations left after $rounds rounds ($report)"
  } elseif {$round == 1} {
    # nothing to repair: the stage's database is its input
    file copy -force $build/$from.odb $build/10_repair.odb
  }
  exit
}

# one round
set round $::env(REPAIR_ROUND)
set_thread_count $::env(THREADS)
read_db $build/$::env(REPAIR_FROM).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set violations [read_violations $::env(REPAIR_REPORT)]
foreach v $violations {
  puts "drc_repair: [dict get $v type] on [dict get $v layer] at [dict get $v box]: [dict get $v srcs]"
}
set names [nets_at $block $violations [expr {round(0.5 * $round * $dbu)}] 24]
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "drc_repair: round $round: [llength $names] nets to route again: [lsort $names]"
route_retry $block $build/10_repair_unrouted.odb $build/10_repair.odb $build/repair_route_$round \
  -output_drc $reports/repair_drc_$round.rpt -output_maze $build/repair_maze.log -verbose 1
