source flow/common.tcl
source flow/summary.tcl
source flow/route_retry.tcl
source flow/guides.tcl

# Repeaters on the routed top's long nets into partition pins. The slew at
# slice 3's fwr_data[64] stayed over the limit through every ECO of runs
# R15 to R17 (333.9 ps at sign-off in run R17): one BUFx16f above slice 2
# drives slice 2's pin beside it and slice 3's pin some 150 um away, and
# the ECO's repair takes the net as met at its slew margin before the
# route and can only upsize it after. Each partition pin whose slew comes
# within PATCH_SLEW_MARGIN percent of its limit is moved to a copy of its
# net's driver placed halfway between the driver and the pin, only the
# new cells are legalized, and only the changed nets are routed again.
set build $::env(BUILD)
set reports $build/reports
set patch_in $::env(PATCH_IN)
set margin $::env(PATCH_SLEW_MARGIN)
if {![string is integer -strict $margin] || $margin < 0 || $margin > 50} {
  error "slew_patch: PATCH_SLEW_MARGIN is '$margin', not a percentage from 0 to 50"
}

# extracted in a session of its own, which keeps the router's patches
read_corner_libraries
exec env ODB=$build/$patch_in.odb SPEF=$build/patch_in.spef openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
read_db $build/$patch_in.odb
read_constraints 1
read_spef -corner ss $build/patch_in.spef
read_spef -corner ff $build/patch_in.spef

# the partitions' views derated as at sign-off
foreach block_path $::env(BLOCKS) {
  set cells [get_lib_cells */[file tail $block_path]]
  set_timing_derate -cell_delay -early 0.95 $cells
  set_timing_derate -cell_delay -late 1.05 $cells
}
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
write_summary patch_before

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
      error "slew_patch: no timing pin for $name"
    }
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend near [list $iterm $name $slew]
    }
  }
}
puts "slew_patch: [llength $near] partition pins over [format %.0f $limit] ps at SS"
if {[llength $near] == 0} {
  file copy -force $build/$patch_in.odb $build/11_patch.odb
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
    error "slew_patch: $name ([format %.1f $slew] ps) has no cell driver"
  }
  set source [$driver getInst]
  set master [$source getMaster]
  if {![regexp {^BUFx} [$master getName]]} {
    error "slew_patch: $name ([format %.1f $slew] ps) is driven by [$source getName] ([$master getName]), not a buffer"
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
  puts "slew_patch: $name at [format %.1f $slew] ps, driven by [$source getName] ([$master getName]), moved to patch_repeater_$count at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"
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
  puts "slew_patch: [$repeater getName] legalized at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"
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
puts "slew_patch: guides put back on [guide_restore $block $block_guides $skip] nets that the patch left alone"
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
  error "slew_patch: the router left $violations violations ($reports/patch_drc.rpt)"
}
puts "slew_patch: $count repeaters routed without violations"
