source flow/common.tcl

# Supply via stacks taken out at shorts that the router leaves, for a level
# that sets DRC_REPAIR to supply (REPAIR_IN, and REPAIR_DRC for the last
# router's report). The partition's grid joins each M2 rail to each M5
# strap that crosses it by a stack of V2, an M3 pad, V3 and V4. A signal
# wire that the router cannot take off such a pad stays shorted to the
# supply: run R16's ECO ended with one short on M3 between VDD and
# u_drain.g_bank[1].g_slot[3].u_gate.gated_clk, 3 nm wide on the pad's
# edge at (101.43, 60.21) um, and the DRC repair's router, with the wires
# of 24 nets around it removed, stood at one violation from its 13th pass
# to its 21st (run R17). The stack at the short goes; the rail and the
# strap keep every other stack, so the net stays in one piece.
#
# Every violation of the report must be such a short: any other stops the
# stage, as does a short whose supply has no stack at its box. The report's
# lines are read as in flow/drc_repair.tcl.
set build $::env(BUILD)
set reports $build/reports
read_db $build/$::env(REPAIR_IN).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set violations {}
set current {}
set path $reports/$::env(REPAIR_DRC)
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
    error "supply_short: $path:$number: text before the first violation: $text"
  } elseif {[regexp {^srcs:\s*(.*)$} $text -> srcs]} {
    dict set current srcs $srcs
  } elseif {[regexp {^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$} $text -> x1 y1 x2 y2 layer]} {
    dict set current box [list $x1 $y1 $x2 $y2]
    dict set current layer $layer
  } elseif {[regexp {^comment:} $text]} {
    continue
  } else {
    error "supply_short: $path:$number: unparsed line: $text"
  }
}
close $f
if {$current ne ""} {
  lappend violations $current
}
puts "supply_short: [llength $violations] violations in $path"

# the stack's layers: the pads and cuts between the rails' M2 and the
# straps' M5
set stack_layers {V2 M3 V3 M4 V4}
set removed 0
foreach v $violations {
  set type [dict get $v type]
  set layer [dict get $v layer]
  if {$type ne "Short" || $layer ni {M3 M4}} {
    error "supply_short: a $type on $layer is not a supply short on a stack's pad: $v"
  }
  set supply ""
  set signal ""
  foreach src [regexp -all -inline {\S+} [dict get $v srcs]] {
    if {![regexp {^net:(.+)$} $src -> name]} {
      error "supply_short: a source that is not a net: $src"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "supply_short: net $name of a violation is not in the design"
    }
    if {[$net isSpecial] && [lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} {
      set supply $net
    } else {
      set signal $name
    }
  }
  if {$supply eq "" || $signal eq ""} {
    error "supply_short: not a short between a supply and a signal: [dict get $v srcs]"
  }
  lassign [dict get $v box] x1 y1 x2 y2
  set bx1 [expr {round($x1 * $dbu)}]
  set by1 [expr {round($y1 * $dbu)}]
  set bx2 [expr {round($x2 * $dbu)}]
  set by2 [expr {round($y2 * $dbu)}]
  # the pad that the short touches
  set pad ""
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$box xMin] <= $bx2 && [$box xMax] >= $bx1 && [$box yMin] <= $by2 && [$box yMax] >= $by1} {
        set pad $box
      }
    }
  }
  if {$pad eq ""} {
    error "supply_short: no [$supply getName] pad on $layer at [dict get $v box]"
  }
  # The stack: the supply's boxes on the stack's layers, or vias whose cut
  # is on them, that overlap the pad's footprint.
  set px1 [$pad xMin]
  set py1 [$pad yMin]
  set px2 [$pad xMax]
  set py2 [$pad yMax]
  set doomed {}
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        # a via's cut lies above its bottom layer
        set cut [dict get {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8} [[$via getBottomLayer] getName]]
        set name "[$via getName] ($cut)"
      } else {
        set cut [[$box getTechLayer] getName]
        set name $cut
      }
      if {$cut ni $stack_layers} {
        continue
      }
      if {[$box xMin] <= $px2 && [$box xMax] >= $px1 && [$box yMin] <= $py2 && [$box yMax] >= $py1} {
        lappend doomed [list $box $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  foreach entry $doomed {
    lassign $entry box name ax1 ay1 ax2 ay2
    puts "supply_short: [$supply getName] $name at ($ax1, $ay1) - ($ax2, $ay2) removed, shorted to $signal"
    odb::dbSBox_destroy $box
    incr removed
  }
}
puts "supply_short: $removed supply shapes removed"
write_db $build/10_repair.odb
