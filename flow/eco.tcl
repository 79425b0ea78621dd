source flow/common.tcl
source flow/summary.tcl
source flow/route_again.tcl

# Timing ECO on the routed database. The routed wires are extracted, setup,
# hold and slew are repaired against those parasitics, only new and resized
# cells are legalized, and the nets whose pins changed or moved are routed
# again. At global route the lookup read -65.7 ps of setup at ss, mostly
# on paths launched 67 ps late by the tree (run R4); extracted timing
# differs from the global route's estimate by tens of ps either way, so the
# last repair is made here.
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
read_corner_libraries
# The routed wires are extracted in a session of their own: extraction
# drops the router's patches from the wires it reads, and the R6 lookup's
# first ECO, extracted here, lost them on every net, so that the router took
# untouched nets again and read 565,136 violations at 30% of its first pass.
exec env ODB=$build/8_route.odb SPEF=$build/eco_in.spef openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
read_db $build/8_route.odb
read_spef -corner ss $build/eco_in.spef
read_spef -corner ff $build/eco_in.spef
read_constraints 1
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
write_summary eco_before

set block [ord::get_db_block]

# each net's pins and their places, to find what the repair touched
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      # a cell swapped to another threshold voltage keeps its footprint and
      # pins, so its nets keep their wires
      set master [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {_ASAP7_75t}]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]@[$inst getOrient]@$master"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [net_signatures]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The routed database keeps each net's global-route guides, and the
# detailed router keeps a net's wires only while they lie in its guides. The
# incremental global route below starts with a whole route of its own, whose
# guides differ from those that the wires were routed on: the R6 lookup's
# first ECO, without this, took every net again over its old wires and read
# 1,469,902 violations at 80% of its first pass. So each net's guides are
# kept here, and those of the nets that the repair leaves alone are put back
# after the incremental route.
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
set guides_before [guide_snapshot $block]

# the level's own global-route settings, as in flow/global_route.tcl
foreach {layer adjustment} $::env(LAYER_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set route_args {}
if {$::env(GRT_RES_AWARE)} {
  lappend route_args -resistance_aware
}
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_pin_swap -max_passes 10 -repair_tns 100
# Hold is repaired to 5 ps beyond the constraint's 8 ps of uncertainty:
# with 10 ps the R6 slice took 528 hold buffers for a worst miss of 5.1 ps
# at FF, and three cells then found no place among the locked ones.
repair_timing -hold -hold_margin 5 -skip_pin_swap

# Cells that kept their master hold their place; new and resized cells are
# legalized around them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Where a new or resized cell finds no place among the locked ones (the
# placer names them in the log), the cells within 5 um of those cells are
# freed, then, if that fails too, within 20 um. Freed cells that move have
# their nets routed again below. (Freeing the cells around every new and
# resized cell of the R6 slice moved 14,271 nets.)
proc failed_placements {log} {
  set f [open $log]
  set lines [split [read $f] \n]
  close $f
  set names {}
  foreach line $lines {
    if {[string match "*DPL-0034*" $line]} {
      set names {}
    } elseif {[regexp {DPL-0035\]\s+(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}
if {[catch {detailed_placement} message]} {
  puts "eco: detailed placement among the locked cells failed: $message"
  set placed 0
  foreach reach {5 20} {
    set failed {}
    foreach name [failed_placements $build/9_eco.log] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: the placer named $name, which is not found"
      }
      lappend failed $inst
    }
    if {[llength $failed] == 0} {
      error "eco: detailed placement failed, and $build/9_eco.log names no cell"
    }
    set grow [expr {$reach * [$block getDbUnitsPerMicron]}]
    set freed 0
    foreach inst $failed {
      set r [$inst getBBox]
      set x1 [expr {[$r xMin] - $grow}]
      set y1 [expr {[$r yMin] - $grow}]
      set x2 [expr {[$r xMax] + $grow}]
      set y2 [expr {[$r yMax] + $grow}]
      foreach other $locked {
        if {[$other getPlacementStatus] ne "LOCKED"} {
          continue
        }
        set o [$other getBBox]
        if {[$o xMin] <= $x2 && [$o xMax] >= $x1 && [$o yMin] <= $y2 && [$o yMax] >= $y1} {
          $other setPlacementStatus PLACED
          incr freed
        }
      }
    }
    puts "eco: $freed cells within $reach um of the [llength $failed] cells without a place freed"
    if {![catch {detailed_placement} message]} {
      set placed 1
      break
    }
    puts "eco: detailed placement failed again: $message"
  }
  if {!$placed} {
    error "eco: detailed placement failed with the cells within 20 um freed"
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of the nets whose pins changed or moved are removed before the
# incremental global route gives them guides; every other wire is kept, and
# the detailed router routes only what has no wire. (With every wire
# removed, the ECO cost a whole detailed route; with the old wires kept and
# nothing removed, the R3 lookup's router took the moved cells' nets over
# their old wires and stood at 663,627 violations after 23 minutes.)
set after [net_signatures]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend touched $name
  }
}
puts "eco: [llength $touched] nets changed or moved"

# New and moved cells land under wires of nets that they don't touch, and
# the router keeps those wires: the R6 lookup's ECO stood at 660,646
# violations after 30% of its first pass, all at the new cells' pins.
# The nets with a guide on M1 to M3 over such a cell are routed again too.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    set master [[$inst getMaster] getName]
    set old [expr {[dict exists $masters $name] ? [dict get $masters $name] : ""}]
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $master {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $old {}]} {
      lappend changed $inst
    }
  }
}
set grow 300
set boxes {}
foreach inst $changed {
  set r [$inst getBBox]
  lappend boxes [list [expr {[$r xMin] - $grow}] [expr {[$r yMin] - $grow}] [expr {[$r xMax] + $grow}] [expr {[$r yMax] + $grow}]]
}
set under 0
set seen {}
foreach name $touched {
  dict set seen $name 1
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  set hit 0
  foreach guide [$net getGuides] {
    if {[lsearch -exact {M1 M2 M3} [[$guide getLayer] getName]] < 0} {
      continue
    }
    set r [$guide getBox]
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {[$r xMin] <= $bx2 && [$r xMax] >= $bx1 && [$r yMin] <= $by2 && [$r yMax] >= $by1} {
        set hit 1
        break
      }
    }
    if {$hit} {
      break
    }
  }
  if {$hit} {
    odb::dbWire_destroy [$net getWire]
    incr under
  }
}
puts "eco: [llength $changed] new or resized cells; $under more nets with guides over them routed again"
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt {*}$route_args
set skip {}
foreach name $touched {
  dict set skip $name 1
}
puts "eco: guides put back on [guide_restore $block $guides_before $skip] nets that the repair left alone"
# A level may cap the router's passes (ROUTE_END_ITER), as in its
# detailed route: the database is then written with what is left, which
# the report lists.
set route_args [list -output_drc $reports/eco_drc.rpt -output_maze $build/eco_maze.log -drc_report_iter_step 5 -verbose 1]
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(ROUTE_END_ITER)
}
route_again $build/9_eco.log {*}$route_args

write_db $build/9_eco.odb

# the repaired design with its routed wires, extracted again
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_out.spef
read_spef -corner ss $build/eco_out.spef
read_spef -corner ff $build/eco_out.spef
write_summary eco_after
report_checks -path_delay max -scenes ss -group_path_count 10 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 > $reports/eco_hold.rpt
