# Fanout trees built by location on the globally placed design, for every
# signal net with more than FANOUT_TREE loads (the scan enable among them).
#
# The repair before placement (repair_design -pre_placement) buffers a net
# by gain alone: it groups the loads by their required times and strings the
# groups on a chain. In run R6 the slice's drain beat select drove its 140
# multiplexers through four BUFx24 in a row, each with 28 to 39 loads spread
# over 125 x 80 um, and read -268.9 ps at SS once routed, against -62.8 ps
# at global route; one leaf of the scan enable drove 19 drain registers over
# 110 x 80 um, and 371 scan-enable pins had up to 1.25 ns of slew at SS.
#
# Here the loads are split in halves across their longer span until a group
# has at most tree_leaf_loads of them, each group gets a buffer at its
# centre, and the buffers are grouped the same way, level by level, until
# the root net drives at most tree_upper_loads. Clock nets (any load a CLK
# or clk pin) and nets marked do-not-touch are left alone. Sourced by
# flow/detail_place.tcl after buffer_ports; the trees' nets are left alone
# by the gain repair and taken by the repairs by location after it.

set tree_block [ord::get_db_block]
set tree_limit $::env(FANOUT_TREE)
set tree_leaf_loads 20
set tree_upper_loads 12
set tree_leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$primary_vt]
set tree_upper_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$primary_vt]
if {$tree_leaf_master eq "NULL" || $tree_upper_master eq "NULL"} {
  error "fanout tree: buffer masters not found"
}

proc tree_pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# items are {x y iterm}; halves across the longer span
proc tree_split {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set xspan [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set yspan [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$xspan >= $yspan ? 0 : 1}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tree_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [tree_split [lrange $sorted $half end] $limit]]
}

# the loads of a net, or an empty list for a net to leave alone
proc tree_loads {net} {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net isSpecial]} {
    return {}
  }
  set loads {}
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] in {CLK clk}} {
        return {}
      }
      lappend loads $iterm
    }
  }
  # a net driven from a port has no driving instance pin
  if {$drivers > 1} {
    return {}
  }
  return $loads
}

# builds the tree of one net; returns the number of buffers
proc tree_build {root loads} {
  global tree_block tree_leaf_loads tree_upper_loads tree_leaf_master tree_upper_master tree_nets
  set items {}
  foreach iterm $loads {
    lappend items [concat [tree_pin_xy $iterm] [list $iterm]]
  }
  set stem [regsub -all {[^A-Za-z0-9_]} [$root getName] _]
  set level 0
  set buffers 0
  while {[llength $items] > $tree_upper_loads} {
    set limit [expr {$level == 0 ? $tree_leaf_loads : $tree_upper_loads}]
    set master [expr {$level == 0 ? $tree_leaf_master : $tree_upper_master}]
    set next {}
    set index 0
    foreach group [tree_split $items $limit] {
      set name "tree_${stem}_${level}_$index"
      set net [odb::dbNet_create $tree_block "${name}_net"]
      set buffer [odb::dbInst_create $tree_block $master $name]
      set sx 0
      set sy 0
      foreach item $group {
        lassign $item x y iterm
        $iterm disconnect
        $iterm connect $net
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      lappend next [list $cx $cy [$buffer findITerm A]]
      lappend tree_nets $net
      incr index
      incr buffers
    }
    set items $next
    incr level
  }
  lappend tree_nets $root
  return [list $buffers $level]
}

set tree_nets {}
set tree_roots {}
foreach net [$tree_block getNets] {
  if {[llength [tree_loads $net]] > $tree_limit} {
    lappend tree_roots $net
  }
}
set tree_count 0
foreach root $tree_roots {
  set loads [tree_loads $root]
  lassign [tree_build $root $loads] buffers levels
  incr tree_count $buffers
  puts [format "fanout tree: %s, %d loads, %d buffers in %d levels" [$root getName] [llength $loads] $buffers $levels]
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}
puts "fanout tree: [llength $tree_roots] nets over $tree_limit loads, $tree_count buffers"
