# Fanout tree of the scan enable, built by location on the globally placed
# design. The repair before placement buffers a net by gain alone and groups
# the loads by their order in the netlist: in run R6 one leaf buffer of the
# slice's scan enable drove 19 drain registers spread over 110 x 80 um, and
# 371 scan-enable pins had up to 1.25 ns of slew at SS. Here the loads are
# split in halves across their longer span until a group has at most
# LEAF_LOADS of them, each group gets a buffer at its centre, and the
# buffers are grouped the same way, level by level, until the net of the
# scan_en port (or of its port buffer) drives at most UPPER_LOADS.
# Sourced by flow/detail_place.tcl after buffer_ports; the tree's nets are
# left alone by the gain repair and taken by the repairs by location after.

set tree_block [ord::get_db_block]
set tree_leaf_loads 20
set tree_upper_loads 12
set tree_leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$primary_vt]
set tree_upper_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$primary_vt]
if {$tree_leaf_master eq "NULL" || $tree_upper_master eq "NULL"} {
  error "scan enable tree: buffer masters not found"
}

# the net that the port drives, or that its port buffer drives
set tree_port [$tree_block findBTerm scan_en]
if {$tree_port eq "NULL" || [$tree_port getNet] eq "NULL"} {
  error "scan enable tree: no scan_en port or net"
}
set tree_root [$tree_port getNet]
set tree_loads {}
foreach iterm [$tree_root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_loads $iterm
  }
}
if {[llength $tree_loads] == 1} {
  set port_buffer [[lindex $tree_loads 0] getInst]
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      set tree_root [$iterm getNet]
    }
  }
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

set tree_items {}
foreach iterm [$tree_root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_items [concat [tree_pin_xy $iterm] [list $iterm]]
  }
}
set tree_sinks [llength $tree_items]
set tree_level 0
set tree_buffers 0
set tree_nets {}
while {[llength $tree_items] > $tree_upper_loads} {
  set limit [expr {$tree_level == 0 ? $tree_leaf_loads : $tree_upper_loads}]
  set master [expr {$tree_level == 0 ? $tree_leaf_master : $tree_upper_master}]
  set next {}
  set group_index 0
  foreach group [tree_split $tree_items $limit] {
    set name "scan_en_tree_${tree_level}_$group_index"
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
    [$buffer findITerm A] connect $tree_root
    lappend next [list $cx $cy [$buffer findITerm A]]
    lappend tree_nets $net
    incr group_index
    incr tree_buffers
  }
  set tree_items $next
  incr tree_level
}
lappend tree_nets $tree_root
foreach net $tree_nets {
  $net setDoNotTouch 1
}
puts "scan enable tree: $tree_sinks loads, $tree_buffers buffers in $tree_level levels, [llength $tree_items] on [$tree_root getName]"
