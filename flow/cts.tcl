source flow/common.tcl
source flow/summary.tcl
open_design $::env(BUILD)/5_place.odb 1
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The tree builder puts the memories on a macro tree of their own, which
# arrived 150 ps ahead of the registers. Their clock pins are taken off
# here and joined to the register tree after it is built.
set memory_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macros} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      if {$inst ni $memory_insts} {
        lappend memory_insts $inst
      }
      lappend memory_iterms($inst) $iterm
      lappend memory_nets($inst) $net
      $iterm disconnect
    }
  }
}

# Synthesis gives regular-vt clock gates while the tree is built of low-vt
# buffers, and the two scale apart between corners: registers behind a gate
# arrived 37 ps before the mean at ss and after it at ff, which no data path
# repair can mend. The gates take the tree's vt.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9p]+_ASAP7_75t_)[A-Z]+$} $master -> stem] && $master ne "$stem$primary_vt"} {
    $inst swapMaster [[ord::get_db] findMaster $stem$primary_vt]
  }
}

# partitions at the top are sinks whose insertion delay comes from the
# max_clock_tree_path arcs of their views
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 12 -sink_clustering_max_diameter 25 \
  -buf_list "BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12_ASAP7_75t_$primary_vt" \
  -root_buf BUFx12_ASAP7_75t_$primary_vt

# Each memory gets clock buffers of its own beside its clock pins, fed from a
# net of the tree and chained to arrive with the registers that write it.
# The tree is the one that grows from the memory's clock net through buffers
# alone: a net below a clock gate would clock the memory only while the gate
# is open. A memory pin loads 25 fF, so the band register files put on one
# leaf drove it to 800 ps of slew, and the nearest leaf can sit behind the
# balancing buffers (the tag SRAM came 42 ps after its registers).
proc buffered_from {net root} {
  for {set hop 0} {$hop < 32} {incr hop} {
    if {$net eq $root} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc tree_nets {root} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $root} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [buffered_from $net $root]} {
      lappend nets $net [$driver getInst]
    }
  }
  return $nets
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl

set buffer_delay {ss 20.0 ff 12.0}

# In the slice the builder left the free registers behind three delay
# buffers, 70 ps after the gated ones at ff, and leaf nets of 110 to 134 um,
# with 145 to 170 ps of clock slew at ss (run R4 at the tree stage); the
# top's tree had both too. The lookup's tree passed its clock checks as
# built (run R3) and is left as the builder makes it.
if {$::env(CLOCK_TUNE)} {
  source flow/clock_tune.tcl
  tune_clock_tree core_clk [$block findNet core_clk]
}

set memory_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_$primary_vt]
set reach [expr {60 * $units}]

# The registers that write a memory, found through its input cones: with
# its clock pins off, a memory has no timing check that a path search could
# end on, and the search of run R3 found none, which left every memory timed
# to the mean.
proc memory_writers {inst} {
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set clock_pins {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set clock_pin [get_pins -quiet "[get_full_name [$pin instance]]/CLK"]
    if {$clock_pin ne "" && [lsearch -exact $clock_pins $clock_pin] < 0} {
      lappend clock_pins $clock_pin
    }
  }
  return $clock_pins
}

# Arrivals are read from the search, which is brought up to date first,
# since the chains below change the tree between readings.
proc arrival_at {pin clock corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# A chain of buffers from a tree net to the memory's clock pins: the first
# beside the net's driver, so that the leaf keeps a short stub, the last
# beside the pins, so that the 25 fF pins hang on a short wire.
proc build_chain {inst source stages from_x from_y to_x to_y} {
  global block memory_buffer memory_index memory_iterms
  set buffers {}
  set nets {}
  set count [expr {$stages + 1}]
  for {set stage 0} {$stage < $count} {incr stage} {
    set fraction [expr {$count == 1 ? 1.0 : double($stage) / ($count - 1)}]
    set name clkbuf_${::chain_kind}_${memory_index}_$stage
    set buffer [odb::dbInst_create $block $memory_buffer $name]
    $buffer setLocation [expr {round($from_x + $fraction * ($to_x - $from_x))}] \
      [expr {round($from_y + $fraction * ($to_y - $from_y))}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_${::chain_kind}_${memory_index}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set source $net
    lappend buffers $buffer
    lappend nets $net
  }
  foreach iterm $memory_iterms($inst) {
    $iterm connect $source
  }
  return [list $buffers $nets]
}

proc remove_chain {inst chain} {
  global memory_iterms
  foreach iterm $memory_iterms($inst) {
    $iterm disconnect
  }
  lassign $chain buffers nets
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# Hangs the clock pins memory_iterms($inst) on a chain of buffers from the
# net among the candidates, within reach, that brings them nearest the goal
# (ps at ss).
proc hang_on_tree {inst clock candidates goal basis} {
  global memory_iterms memory_index buffer_delay reach
  set x 0
  set y 0
  foreach iterm $memory_iterms($inst) {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x [expr {round($pin_x / [llength $memory_iterms($inst)])}]
    incr y [expr {round($pin_y / [llength $memory_iterms($inst)])}]
  }
  set memory_pin [get_pins "[$inst getName]/[[[lindex $memory_iterms($inst) 0] getMTerm] getName]"]

  # tree nets within reach, latest first
  set nearby {}
  foreach {net driver} $candidates {
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} {
      continue
    }
    set arrival [arrival_at [get_pins "[$driver getName]/Y"] $clock ss]
    if {$arrival eq ""} {
      continue
    }
    lappend nearby [list $arrival $net $driver_x $driver_y]
  }
  if {[llength $nearby] == 0} {
    error "cts: no clock net within reach of [$inst getName]"
  }
  set nearby [lsort -real -decreasing -index 0 $nearby]

  # The chain is measured with placement parasitics and made shorter, or
  # fed from an earlier net, until the pins arrive within 8 ps of the goal:
  # estimated from buffer delays alone, the tag SRAM's chain came 65 ps late
  # (run R3).
  set start 0
  while {$start < [llength $nearby] - 1 && [lindex $nearby $start 0] > $goal - [dict get $buffer_delay ss]} {
    incr start
  }
  lassign [lindex $nearby $start] arrival net from_x from_y
  set stages [expr {max(0, round(($goal - [dict get $buffer_delay ss] - $arrival) / [dict get $buffer_delay ss]))}]
  set best ""
  for {set try 0} {$try < 8} {incr try} {
    set chain [build_chain $inst $net $stages $from_x $from_y $x $y]
    estimate_parasitics -placement
    set reached [arrival_at $memory_pin $clock ss]
    if {$reached eq ""} {
      error "cts: no clock arrival at [get_full_name $memory_pin]"
    }
    set error [expr {$reached - $goal}]
    if {$best eq "" || abs($error) < abs([lindex $best 0])} {
      set best [list $error $start $stages]
    }
    if {abs($error) <= 8} {
      break
    }
    remove_chain $inst $chain
    set chain ""
    if {$error < 0} {
      incr stages [expr {max(1, round(-$error / [dict get $buffer_delay ss]))}]
    } elseif {$stages > 0} {
      set stages [expr {max(0, $stages - max(1, round($error / [dict get $buffer_delay ss])))}]
    } elseif {$start < [llength $nearby] - 1} {
      # an earlier net, by the lateness measured
      set wanted [expr {$arrival - $error}]
      incr start
      while {$start < [llength $nearby] - 1 && [lindex $nearby $start 0] > $wanted} {
        incr start
      }
      lassign [lindex $nearby $start] arrival net from_x from_y
    } else {
      break
    }
  }
  if {$chain eq ""} {
    lassign $best error start stages
    lassign [lindex $nearby $start] arrival net from_x from_y
    set chain [build_chain $inst $net $stages $from_x $from_y $x $y]
    estimate_parasitics -placement
    set reached [arrival_at $memory_pin $clock ss]
  }
  puts [format "cts: %s from %s at %.1f ps, %d buffers, pins at %.1f ps against %.1f ps (%s) at ss" \
    [$inst getName] [$net getName] $arrival [expr {$stages + 1}] $reached $goal $basis]
  incr memory_index
}

set memory_index 0
set chain_kind memory
foreach inst $memory_insts {
  set old_net [lindex $memory_nets($inst) 0]
  if {![info exists candidates($old_net)]} {
    set candidates($old_net) [tree_nets $old_net]
    set clock [get_name [get_clocks [$old_net getName]]]
  }

  # The memory is clocked with the earliest register that writes it. Timed
  # to their mean, the band register files missed hold by 41 ps at ff on
  # their 50 ps hold time, and the lookup's tag SRAM, clocked 46 ps after
  # the registers that capture its read data, missed setup by 101 ps (run
  # R3); the write paths had setup to spare.
  set writers [memory_writers $inst]
  set times {}
  foreach clock_pin $writers {
    set time [arrival_at $clock_pin $clock ss]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] > 0} {
    set goal [tcl::mathfunc::min {*}$times]
    set basis "earliest of [llength $times] writers"
  } else {
    set goal [mean_clock_arrival $clock ss]
    set basis "mean of the registers, no writer found"
  }

  hang_on_tree $inst $clock $candidates($old_net) $goal $basis
}

# partitions' clock pins against the top's registers
if {$::env(LEVEL) eq "mbalen_rc"} {
  source flow/cts_top.tcl
}

# port budgets follow the tree, so the constraints are read again with it
read_constraints 1
estimate_parasitics -placement
write_summary cts_tree

# setup at ss, hold at ss and ff. hold inside a block reads 4 to 6 ps worse
# in flat timing than here, which the margin covers
# Hold repair runs to the end: capped at ten passes with setup, it left the
# slice 29 ps short at ff on 382 endpoints, and alone it met hold with the
# margin in 1,350 more buffers (run R4).
repair_design
repair_timing -setup -skip_pin_swap -max_passes 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_summary cts
report_clock_skew -setup > $::env(BUILD)/reports/cts_skew.rpt
report_clock_skew -hold >> $::env(BUILD)/reports/cts_skew.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 > $::env(BUILD)/reports/cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 > $::env(BUILD)/reports/cts_hold.rpt

write_db $::env(BUILD)/6_cts.odb
