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

set memory_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_$primary_vt]
set buffer_delay {ss 20.0 ff 12.0}
set reach [expr {60 * $units}]
set index 0
foreach inst $memory_insts {
  set old_net [lindex $memory_nets($inst) 0]
  if {![info exists candidates($old_net)]} {
    set candidates($old_net) [tree_nets $old_net]
    set clock [get_name [get_clocks [$old_net getName]]]
  }

  # The memory is clocked with the earliest register that writes it. Timed
  # to their mean, the band register files missed hold by 41 ps at ff on
  # their 50 ps hold time (run R3), while their write paths have setup to
  # spare.
  set arrivals {ss {} ff {}}
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  foreach path_end [find_timing_paths -path_delay min -to $inputs -group_path_count 1000 -endpoint_path_count 1] {
    set start [[[$path_end path] start_path] pin]
    if {[$start is_top_level_port]} {
      continue
    }
    set clock_pin [get_pins -quiet "[get_full_name [$start instance]]/CLK"]
    if {$clock_pin eq ""} {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
    foreach corner {ss ff} {
      if {[dict exists $times $clock $corner]} {
        dict lappend arrivals $corner [sta::time_sta_ui [dict get $times $clock $corner]]
      }
    }
  }
  foreach corner {ss ff} {
    set times [dict get $arrivals $corner]
    if {[llength $times] > 0} {
      set target($corner) [expr {[tcl::mathfunc::min {*}$times] - [dict get $buffer_delay $corner]}]
    } else {
      set target($corner) [expr {[mean_clock_arrival $clock $corner] - [dict get $buffer_delay $corner]}]
    }
  }

  set x 0
  set y 0
  foreach iterm $memory_iterms($inst) {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x [expr {round($pin_x / [llength $memory_iterms($inst)])}]
    incr y [expr {round($pin_y / [llength $memory_iterms($inst)])}]
  }

  # the latest net that arrives no later than the target, made up to it by a
  # chain of buffers; where every net near is late, the earliest of them
  set best ""
  set best_arrival -1e30
  set earliest ""
  set earliest_arrival 1e30
  foreach {net driver} $candidates($old_net) {
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance > $reach} {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [[get_pins "[$driver getName]/Y"] vertices] 0] rise]
    set arrival [sta::time_sta_ui [dict get $times $clock ss]]
    if {$arrival <= $target(ss) && $arrival > $best_arrival} {
      set best $net
      set best_arrival $arrival
    }
    if {$arrival < $earliest_arrival} {
      set earliest $net
      set earliest_arrival $arrival
    }
  }
  if {$best eq ""} {
    set best $earliest
    set best_arrival $earliest_arrival
  }
  if {$best eq ""} {
    error "cts: no clock net within reach of [$inst getName]"
  }
  set stages [expr {max(0, round(($target(ss) - $best_arrival) / [dict get $buffer_delay ss]))}]

  set source $best
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set name clkbuf_memory_${index}_$stage
    set buffer [odb::dbInst_create $block $memory_buffer $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_memory_${index}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set source $net
  }
  foreach iterm $memory_iterms($inst) {
    $iterm connect $source
  }
  puts [format "cts: %s from %s at %.1f ps, target %.1f ps at ss, %d buffers" [$inst getName] [$best getName] \
    $best_arrival [expr {$target(ss) + [dict get $buffer_delay ss]}] [expr {$stages + 1}]]
  incr index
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
repair_design
repair_timing -setup -hold -hold_margin 10 -skip_pin_swap -max_passes 10 -repair_tns 100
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
