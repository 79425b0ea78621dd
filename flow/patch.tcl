source flow/common.tcl
source flow/summary.tcl
source flow/route_retry.tcl
source flow/guides.tcl

# A last patch of the routed top: threshold-voltage swaps where setup
# comes within PATCH_SETUP_MARGIN ps, and repeaters on partition pins whose
# slew comes within PATCH_SLEW_MARGIN percent of the limit.
#
# The swaps: the partitions' views time a path launched in a partition
# from a clock pin without slew, and flat timing of run R18 read 7.4 ps
# less setup than sign-off on slice 3's drn_out_valid into the top's
# u_drain.sent[3]_reg (-9.8 against -2.4 ps at SS), where the top brings
# 22 ps of slew to the slice's clock pin. The swaps are chosen in a
# session of their own and made on the routed database by
# flow/apply_swaps.tcl, as in flow/post_swap.tcl.
#
# The repeaters: the slew at slice 3's fwr_data[64] stayed over the limit
# through every ECO of runs R15 to R17 (333.9 ps at sign-off in run R17):
# one BUFx16f above slice 2 drove slice 2's pin beside it and slice 3's
# pin some 150 um away, and the ECO's repair takes such a net as met at
# its slew margin before the route and can only upsize it after. Each such
# pin moves to a copy of its net's driver placed halfway between the
# driver and the pin, only the new cells are legalized, and only the
# changed nets are routed again.
set build $::env(BUILD)
set reports $build/reports
set patch_in $::env(PATCH_IN)
set margin $::env(PATCH_SLEW_MARGIN)
if {![string is integer -strict $margin] || $margin < 0 || $margin > 50} {
  error "patch: PATCH_SLEW_MARGIN is '$margin', not a percentage from 0 to 50"
}
set setup_margin $::env(PATCH_SETUP_MARGIN)
set hold_guard $::env(PATCH_HOLD_GUARD)
foreach value [list $setup_margin $hold_guard] {
  if {![string is double -strict $value]} {
    error "patch: PATCH_SETUP_MARGIN and PATCH_HOLD_GUARD must be slacks in ps, not '$value'"
  }
}

# a routed database on its own extraction (taken in a session of its own,
# which keeps the router's patches), with the partitions' views derated as
# at sign-off
proc open_extracted {odb spef} {
  read_corner_libraries
  exec env ODB=$odb SPEF=$spef openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
  read_db $odb
  read_constraints 1
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  foreach block_path $::env(BLOCKS) {
    set cells [get_lib_cells */[file tail $block_path]]
    set_timing_derate -cell_delay -early 0.95 $cells
    set_timing_derate -cell_delay -late 1.05 $cells
  }
  set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
}

# swaps, chosen in a session of their own (PATCH_STEP swap)
if {[info exists ::env(PATCH_STEP)] && $::env(PATCH_STEP) eq "swap"} {
  open_extracted $build/$patch_in.odb $build/patch_in.spef
  write_summary patch_before
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set setup_before [sta::worst_slack_cmd max]

  # Without the incremental route open, a swap crashes in the router's
  # callback (run R10); this session's wires are not written.
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap -skip_last_gasp -max_passes 10 -repair_tns 100

  # A swapped cell on a hold path under the guard goes back to its old
  # master, unless setup would then read worse than before the swaps.
  for {set round 1} {$round <= 5} {incr round} {
    set cells {}
    foreach end [find_timing_paths -path_delay min -slack_max $hold_guard -group_path_count 100000 -endpoint_path_count 1] {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL"} {
          continue
        }
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst ne "NULL"} {
          dict set cells [$db_inst getName] $inst
        }
      }
    }
    set reverted 0
    dict for {name inst} $cells {
      set db_inst [$block findInst $name]
      if {![dict exists $masters $name] || [dict get $masters $name] eq [[$db_inst getMaster] getName]} {
        continue
      }
      set new [[$db_inst getMaster] getName]
      replace_cell $inst [dict get $masters $name]
      if {[sta::worst_slack_cmd max] < min($setup_before, 0)} {
        replace_cell $inst $new
        puts "patch: $name kept at $new for setup, on a hold path under [format %.1f $hold_guard] ps"
      } else {
        puts "patch: $name back from $new to [dict get $masters $name] for hold"
        incr reverted
      }
    }
    if {$reverted == 0} {
      break
    }
  }

  set f [open $build/patch_swaps.txt w]
  set swaps 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      error "patch: the repair added $name"
    }
    set old [dict get $masters $name]
    set master [[$inst getMaster] getName]
    if {$old eq $master} {
      continue
    }
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $old {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]} {
      puts "patch: $name from $old to $master is not a threshold-voltage swap, left out"
      continue
    }
    puts $f [list $name $master]
    incr swaps
  }
  close $f
  write_summary patch_swap_estimate
  puts "patch: $swaps threshold-voltage swaps"
  exit
}

exec env PATCH_STEP=swap openroad -no_init -no_splash -exit flow/patch.tcl >@ stdout 2>@ stderr
set f [open $build/patch_swaps.txt]
set swaps [llength [split [string trim [read $f]] \n]]
close $f
if {[file size $build/patch_swaps.txt] == 0} {
  set swaps 0
}
if {$swaps > 0} {
  exec env IN=$build/$patch_in.odb SWAPS=$build/patch_swaps.txt OUT=$build/11_swapped.odb \
    openroad -no_init -no_splash -exit flow/apply_swaps.tcl >@ stdout 2>@ stderr
  set base 11_swapped
} else {
  set base $patch_in
}
open_extracted $build/$base.odb $build/patch_swapped.spef
write_summary patch_swapped

# partition pins near or over the limit
set block [ord::get_db_block]
set limit [expr {320.0 * (100 - $margin) / 100}]
set near {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "patch: no timing pin for $name"
    }
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend near [list $iterm $name $slew]
    }
  }
}
puts "patch: [llength $near] partition pins over [format %.0f $limit] ps at SS"
if {[llength $near] == 0} {
  file copy -force $build/$base.odb $build/11_patch.odb
  exit
}

set block_guides [guide_snapshot $block]
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set added {}
set touched {}
set count 0
foreach entry $near {
  lassign $entry iterm name slew
  set net [$iterm getNet]
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq "NULL"} {
    error "patch: $name ([format %.1f $slew] ps) has no cell driver"
  }
  set source [$driver getInst]
  set master [$source getMaster]
  if {![regexp {^BUFx} [$master getName]]} {
    error "patch: $name ([format %.1f $slew] ps) is driven by [$source getName] ([$master getName]), not a buffer"
  }
  set repeater [odb::dbInst_create $block $master patch_repeater_$count]
  set new_net [odb::dbNet_create $block patch_repeater_${count}_net]
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $new_net
  $iterm disconnect
  $iterm connect $new_net
  set pin_box [$iterm getBBox]
  set origin [$source getLocation]
  set x [expr {([lindex $origin 0] + ([$pin_box xMin] + [$pin_box xMax]) / 2) / 2}]
  set y [expr {([lindex $origin 1] + ([$pin_box yMin] + [$pin_box yMax]) / 2) / 2}]
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  puts "patch: $name at [format %.1f $slew] ps, driven by [$source getName] ([$master getName]), moved to patch_repeater_$count at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"
  lappend added $repeater
  lappend touched $net $new_net
  incr count
}

# only the repeaters are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach repeater $added {
  lassign [$repeater getLocation] x y
  puts "patch: [$repeater getName] legalized at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"
}
global_connect

# the changed nets' wires, routed again on new guides
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach {layer adjustment} $::env(LAYER_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental -congestion_report_file $reports/congestion_patch.rpt
set skip {}
foreach net $touched {
  dict set skip [$net getName] 1
}
puts "patch: guides put back on [guide_restore $block $block_guides $skip] nets that the patch left alone"
route_retry $block $build/11_patch_unrouted.odb $build/11_patch.odb $build/patch_route \
  -output_drc $reports/patch_drc.rpt -output_maze $build/patch_maze.log -verbose 1

# The routed database must be clean: a violation left here would go on to
# the GDS.
set violations 0
set f [open $reports/patch_drc.rpt]
while {[gets $f line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $f
if {$violations > 0} {
  error "patch: the router left $violations violations ($reports/patch_drc.rpt)"
}
puts "patch: $count repeaters routed without violations"
