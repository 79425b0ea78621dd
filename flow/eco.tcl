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

# ECO_IN, ECO_OUT and ECO_TAG name the routed database that the stage
# starts from, the one it writes and the prefix of its parasitics and
# reports: 8_route, 9_eco and eco unless set. A second ECO on the level's
# last routed database (FIX at a level) runs the same script.
set eco_in [expr {[info exists ::env(ECO_IN)] && $::env(ECO_IN) ne "" ? $::env(ECO_IN) : "8_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] && $::env(ECO_OUT) ne "" ? $::env(ECO_OUT) : "9_eco"}]
set tag [expr {[info exists ::env(ECO_TAG)] && $::env(ECO_TAG) ne "" ? $::env(ECO_TAG) : "eco"}]
# ECO_HOLD_MARGIN (ps): hold is repaired to this much beyond the
# constraint's uncertainty, 5 unless set
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne "" ? $::env(ECO_HOLD_MARGIN) : 5}]
read_corner_libraries
# The routed wires are extracted in a session of their own: extraction
# drops the router's patches from the wires it reads, and the R6 lookup's
# first ECO, extracted here, lost them on every net, so that the router took
# untouched nets again and read 565,136 violations at 30% of its first pass.
exec env ODB=$build/$eco_in.odb SPEF=$build/${tag}_in.spef openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
read_db $build/$eco_in.odb
# ECO_ESTIMATE placement: every net is first given the placement's wire
# estimate, which the extracted parasitics then replace, so that the nets
# that the repair makes or changes keep an estimate of their wires. Without
# it they have none (EST-0027): the R8 top's repair read +5.0 ps at SS on
# 114 new slew buffers' nets, and -99.9 ps once they were routed.
set estimate [expr {[info exists ::env(ECO_ESTIMATE)] ? $::env(ECO_ESTIMATE) : ""}]
if {$estimate eq "placement"} {
  read_constraints 1
  estimate_parasitics -placement
} elseif {$estimate ne ""} {
  error "eco: ECO_ESTIMATE is '$estimate', not placement or empty"
}
read_spef -corner ss $build/${tag}_in.spef
read_spef -corner ff $build/${tag}_in.spef
# ECO_SDC_ON_SPEF 1: the constraints are read again on the extraction. With
# the placement's estimate they were read before any parasitics, so the
# port budgets counted from a register chosen as nearest the mean clock
# arrival without the tree's wires: run R15's ECO repaired the top's
# fill_valid input to -0.3 ps of hold at FF from such a register, and the
# final report, reading the constraints on the extraction, counted from
# another (u_out_buffer.skid[26]_reg) and read -6.4 ps.
if {$estimate eq "" || ([info exists ::env(ECO_SDC_ON_SPEF)] && $::env(ECO_SDC_ON_SPEF) eq "1")} {
  read_constraints 1
}
# ECO_BLOCK_DERATE 1: the partitions' views take the 5% of on-chip
# variation, as at sign-off. The views hold their arcs without it (slice
# 0's rot_out_data[67] leaves 417.7 ps after the clock in the view, 438.6
# ps in the slice with its derates), and the flow's constraints set the
# partitions to 1.0, so the flow read +14.2 ps of setup at SS on run R15's
# top where sign-off read -7.2 ps from that pin.
if {[info exists ::env(ECO_BLOCK_DERATE)] && $::env(ECO_BLOCK_DERATE) eq "1"} {
  foreach block $::env(BLOCKS) {
    set cells [get_lib_cells */[file tail $block]]
    set_timing_derate -cell_delay -early 0.95 $cells
    set_timing_derate -cell_delay -late 1.05 $cells
  }
}
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
write_summary ${tag}_before

# After cells are resized or removed outside the repair commands, the
# parasitics are half updated (EST-0104 in the next repair): the
# placement's estimate and the extraction are read again, as above.
proc reread_parasitics {} {
  if {$::estimate eq "placement"} {
    estimate_parasitics -placement
  }
  read_spef -corner ss $::build/${::tag}_in.spef
  read_spef -corner ff $::build/${::tag}_in.spef
}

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
# ECO_GRT incremental (the default): the guides of the nets that the
# repair touches come from the incremental global route. ECO_GRT full: they
# come from a whole global route after the repair, as in the level's own
# global route stage; the R6 slice's incremental route, with 5,171 nets
# to route, stood in its congestion passes after 37 minutes (run R8).
set eco_grt [expr {[info exists ::env(ECO_GRT)] && $::env(ECO_GRT) ne "" ? $::env(ECO_GRT) : "incremental"}]
if {[lsearch -exact {incremental full} $eco_grt] < 0} {
  error "eco: ECO_GRT is '$eco_grt', not incremental or full"
}
# ECO_MOVES all (the default): slew, setup and hold repair with any move,
# legalization and routing of what changed. ECO_MOVES swap: setup repair by
# threshold-voltage swaps alone, which keep every cell's footprint and pins,
# so that no cell moves and no wire is routed again; the router does not
# run. ECO_MOVES swap_hold: the same swaps, and hold buffers, which are
# legalized and routed as in the default. (The slice's ECO of run R9, with
# every move, left 5,784 nets for its router, which stood at 27,504
# violations after five passes.)
set eco_moves [expr {[info exists ::env(ECO_MOVES)] && $::env(ECO_MOVES) ne "" ? $::env(ECO_MOVES) : "all"}]
if {[lsearch -exact {all swap swap_hold} $eco_moves] < 0} {
  error "eco: ECO_MOVES is '$eco_moves', not all, swap or swap_hold"
}
set swap_only [expr {$eco_moves eq "swap"}]
# Nets that repair_design leaves over the slew limit: on the R8 lookup it
# found five and left them, among them one BUFx24 of the pre-placement gain
# buffering with 44 loads over 50 um (11 pins up to 368 ps at sign-off). The
# loads over the limit move to a copy of the driver, a buffer or an
# inverter, placed at their centre; the other drivers are reported.
# {net {load pin names}}: the loads over the slew limit by net, from the
# violators' report written to the named file
proc slow_loads {block report} {
  report_check_types -max_slew -violators > $report
  set f [open $report]
  set lines [split [read $f] \n]
  close $f
  set loads {}
  foreach line $lines {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      # the database keeps escaped brackets in names that are not bus bits
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} {
        set name [string map {[ \\[ ] \\]} $name]
        set iterm [$block findITerm $name]
      }
      if {$iterm eq "NULL"} {
        error "eco: slew report names $name, which is not found"
      }
      if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {![dict exists $loads [$net getName]] || [lsearch -exact [dict get $loads [$net getName]] $name] < 0} {
        dict lappend loads [$net getName] $name
      }
    }
  }
  return $loads
}

# Buffers and inverters that still drive loads over the slew limit take the
# next size of their threshold voltage, up to three rounds. repair_design
# leaves nets whose loads are partition pins: in run R13 the top's wire
# repeater wire9611 gave slice 3's fwr_data[1] 335.4 ps at sign-off, and a
# repair_design on the routed top of run R13 left that pin and
# fwr_data[5] and [6] over the limit while it buffered every other net.
proc upsize_slow_drivers {block reports} {
  set ladders {
    BUF {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
    INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  }
  set upsized 0
  for {set round 1} {$round <= 3} {incr round} {
    set count 0
    dict for {net_name names} [slow_loads $block $reports/${::tag}_slew_upsize_$round.rpt] {
      set net [$block findNet $net_name]
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^((BUF|INV)x[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> size kind vt]} {
        continue
      }
      set ladder [dict get $ladders $kind]
      set index [lsearch -exact $ladder $size]
      if {$index < 0 || $index + 1 >= [llength $ladder]} {
        puts "eco: $net_name over the slew limit, driven by [$inst getName] ($master), has no larger size, left"
        continue
      }
      set larger [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$vt
      replace_cell [get_cells [$inst getName]] $larger
      puts "eco: round $round, [$inst getName] drives [llength $names] loads over the slew limit: $master to $larger"
      incr count
    }
    incr upsized $count
    if {$count == 0} {
      break
    }
    reread_parasitics
  }
  puts "eco: $upsized drivers of loads over the slew limit upsized"
  return $upsized
}

proc split_slow_loads {block reports} {
  set loads [slow_loads $block $reports/${::tag}_slew_before_split.rpt]
  set split 0
  dict for {net_name names} $loads {
    set net [$block findNet $net_name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      puts "eco: net $net_name over the slew limit has no cell driver, left"
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![regexp {^(BUF|INV)x} [$master getName]]} {
      puts "eco: net $net_name over the slew limit is driven by [$inst getName] ([$master getName]), left"
      continue
    }
    # the copy takes the driver's inputs
    set name eco_split_$split
    while {[$block findInst $name] ne "NULL"} {
      incr split
      set name eco_split_$split
    }
    set copy [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm isOutputSignal]} {
        [$copy findITerm [$mterm getName]] connect $new_net
      } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [$mterm getName]] connect [$iterm getNet]
      }
    }
    set xs 0
    set ys 0
    foreach load $names {
      set iterm [$block findITerm $load]
      set location [[$iterm getInst] getLocation]
      set xs [expr {$xs + [lindex $location 0]}]
      set ys [expr {$ys + [lindex $location 1]}]
      $iterm disconnect
      $iterm connect $new_net
    }
    # Where every load of the net is over the limit, the net is one long
    # wire (the R9 top's wire repeaters), and a copy at the loads would leave
    # the whole wire on its own input (eco_split_4/A, 1.0 ns at sign-off):
    # the copy then stands halfway between the driver and the loads.
    set cx [expr {$xs / [llength $names]}]
    set cy [expr {$ys / [llength $names]}]
    set loads_left 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads_left
      }
    }
    if {$loads_left == 0} {
      set origin [$inst getLocation]
      set cx [expr {([lindex $origin 0] + $cx) / 2}]
      set cy [expr {([lindex $origin 1] + $cy) / 2}]
    }
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    puts "eco: [llength $names] loads of $net_name over the slew limit moved to $name ([$master getName])"
    incr split
  }
  return $split
}

# ECO_SLEW 1 (with ECO_MOVES swap_hold): slew and capacitance are
# repaired first, by buffers and larger drivers. The slice of run R12 left
# 15 pins over the 320 ps limit at SS, most on the drain's OAI21x1 output
# multiplexers over long wires, which have no larger size.
set eco_slew [expr {[info exists ::env(ECO_SLEW)] && $::env(ECO_SLEW) eq "1"}]
if {$eco_slew && $eco_moves ne "swap_hold"} {
  error "eco: ECO_SLEW 1 is for ECO_MOVES swap_hold, not '$eco_moves'"
}
# ECO_SLEW_MARGIN: repair_design's slew margin in percent (10 unless set).
# The top's whole route after its ECO gave some nets longer wires than
# those extracted before it: in run R13 the four rotation loads of slice
# 3's rot_out_data[119] read 368.4 ps at sign-off, which the ECO's
# repair_design had left alone at a 10% margin.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] && $::env(ECO_SLEW_MARGIN) ne "" ? $::env(ECO_SLEW_MARGIN) : 10}]
if {![string is integer -strict $slew_margin] || $slew_margin < 0 || $slew_margin > 50} {
  error "eco: ECO_SLEW_MARGIN is '$slew_margin', not a percentage from 0 to 50"
}
# ECO_TRIM_HOLD 1: hold buffers on paths that miss setup by the margin are
# taken out where hold keeps its margin without them (flow/hold_trim.tcl),
# ahead of the repairs. It runs before the incremental global route starts:
# within it, the first removal on the slice stopped the router's callback
# with GRT-0703 (no segment connects to the pin position). The incremental
# route's own whole route then takes the merged nets as they are.
set trim_hold [expr {[info exists ::env(ECO_TRIM_HOLD)] && $::env(ECO_TRIM_HOLD) eq "1"}]
if {$trim_hold && $swap_only} {
  error "eco: ECO_TRIM_HOLD 1 moves nets, which ECO_MOVES swap does not route"
}
if {$trim_hold} {
  source flow/hold_trim.tcl
  if {[llength [trim_hold_buffers 5 5]] > 0} {
    reread_parasitics
  }
}

# The swaps too start the incremental global route: without it, the R10
# slice's first swap crashed in the router's callback on the changed cell
# (Signal 11 in grt::GlobalRouter::addDirtyNet from dbInst::swapMaster),
# with or without the nets' guides. With it, the swaps took the wires off
# the swapped cells' nets (283 nets that sign-off found open, run R10), so
# this session only chooses the swaps, and flow/apply_swaps.tcl makes them
# on the routed database in a session of its own.
if {$eco_grt eq "incremental" || $swap_only} {
  global_route -start_incremental
}

# ECO_CLOCK_SLEW (ps at SS): a clock buffer whose registers' clock pins
# see more is given the next larger buffer of its threshold voltage, up to
# three times. In run R13 the top's clkbuf_leaf_14_core_clk_regs (BUFx8),
# which drives 17 rotation registers and two long wires of the tree, gave
# their clock pins 87.1 ps at SS and 64.8 ps at TT, over the 60 ps limit
# at TT, and launched u_rotation.select late enough to miss setup by 24.4
# ps. The new sizes are legalized and routed with the ECO's other cells.
set clock_slew [expr {[info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW) ne "" ? $::env(ECO_CLOCK_SLEW) : ""}]
if {$clock_slew ne ""} {
  set sizes {BUFx8 BUFx12 BUFx16f BUFx24}
  set resized {}
  for {set round 1} {$round <= 3} {incr round} {
    set worst {}
    foreach pin [all_registers -clock_pins] {
      # in the libraries' unit, ps
      set slew [get_property $pin slew_max]
      if {$slew <= $clock_slew} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        continue
      }
      set inst [get_cells -of_objects $driver]
      set name [get_full_name $inst]
      if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
        dict set worst $name $slew
      }
    }
    if {[dict size $worst] == 0} {
      break
    }
    dict for {name slew} $worst {
      set cell [get_cells $name]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
        puts "eco: clock driver $name ($master) gives [format %.1f $slew] ps at SS, not a buffer, left"
        continue
      }
      set index [lsearch -exact $sizes $size]
      if {$index < 0 || $index + 1 >= [llength $sizes]} {
        puts "eco: clock driver $name ($master) gives [format %.1f $slew] ps at SS, no larger size, left"
        continue
      }
      set larger [lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$vt
      replace_cell $cell $larger
      dict set resized $name $larger
      puts "eco: clock driver $name gives [format %.1f $slew] ps at SS: $master to $larger"
    }
  }
  # The new sizes leave the parasitics half updated (EST-0104 in the
  # repair that follows), so the placement's estimate and the extraction
  # are read again, as above.
  if {[dict size $resized] > 0} {
    reread_parasitics
  }
}

if {$eco_slew} {
  repair_design -slew_margin $slew_margin -cap_margin 10
  upsize_slow_drivers $block $reports
}
if {$eco_moves ne "all"} {
  repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_pin_swap -max_passes 10 -repair_tns 100
  if {$eco_moves eq "swap_hold"} {
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
  }
} else {
repair_design -slew_margin $slew_margin -cap_margin 10

# ECO_SPLIT 0 leaves the loads over the slew limit where they are. In run
# R13 the top's two were partition pins, which the split placed at the
# partition's origin on a long input net (0.97 ns at sign-off).
if {[info exists ::env(ECO_SPLIT)] && $::env(ECO_SPLIT) eq "0"} {
  set split 0
  puts "eco: loads over the slew limit not split (ECO_SPLIT 0)"
} else {
  set split [split_slow_loads $block $reports]
}
if {$split > 0} {
  repair_design -slew_margin $slew_margin -cap_margin 10
}
upsize_slow_drivers $block $reports
repair_timing -setup -setup_margin 5 -skip_pin_swap -max_passes 10 -repair_tns 100
# Hold is repaired to 5 ps beyond the constraint's 8 ps of uncertainty:
# with 10 ps the R6 slice took 528 hold buffers for a worst miss of 5.1 ps
# at FF, and three cells then found no place among the locked ones.
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
}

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
if {$swap_only} {
  puts "eco: threshold-voltage swaps alone, no cell legalized"
} elseif {[catch {detailed_placement} message]} {
  puts "eco: detailed placement among the locked cells failed: $message"
  set placed 0
  foreach reach {5 20} {
    set failed {}
    foreach name [failed_placements $build/$eco_out.log] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: the placer named $name, which is not found"
      }
      lappend failed $inst
    }
    if {[llength $failed] == 0} {
      error "eco: detailed placement failed, and $build/$eco_out.log names no cell"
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
if {$swap_only} {
  if {[llength $touched] > 0 || [llength $changed] > 0 || $under > 0} {
    error "eco: threshold-voltage swaps changed [llength $touched] nets and [llength $changed] footprints"
  }
  set f [open $build/${tag}_swaps.txt w]
  set swaps 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      puts $f [list $name [[$inst getMaster] getName]]
      incr swaps
    }
  }
  close $f
  puts "eco: $swaps threshold-voltage swaps, made on the routed database by flow/apply_swaps.tcl"
  exec env IN=$build/$eco_in.odb SWAPS=$build/${tag}_swaps.txt OUT=$build/$eco_out.odb \
    openroad -no_init -no_splash -exit flow/apply_swaps.tcl >@ stdout 2>@ stderr
  # this session's wires are no longer the routed ones: the final stage
  # extracts and reports the swapped database
  exit
} elseif {$eco_grt eq "incremental"} {
  global_route -end_incremental -congestion_report_file $reports/congestion_${tag}.rpt {*}$route_args
} else {
  # The new cells stand where the placement was already full: on the R6
  # slice this route still had overflow after 65 passes, and began again
  # each time with one more clock net's spacing rule removed. The rules are
  # taken off for this route and put back for the detailed router, and the
  # overflow left after 30 passes is left to the detailed router.
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/congestion_${tag}.rpt -verbose {*}$route_args
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
  puts "eco: spacing rules of [expr {[llength $rules] / 2}] nets off for the global route"
}
set skip {}
foreach name $touched {
  dict set skip $name 1
}
puts "eco: guides put back on [guide_restore $block $guides_before $skip] nets that the repair left alone"
# A level may cap the router's passes (ROUTE_END_ITER), as in its
# detailed route: the database is then written with what is left, which
# the report lists.
set route_args [list -output_drc $reports/${tag}_drc.rpt -output_maze $build/${tag}_maze.log -drc_report_iter_step 5 -verbose 1]
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(ROUTE_END_ITER)
}
# ECO_ROUTE whole: every signal wire is removed and the whole level is
# routed again in a session of its own, guides kept (flow/route_again.tcl).
# In run R13 the top's incremental route stopped on a register pin without
# an access point (DRT-1231) in its third pass, as in run R12.
set eco_route [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) ne "" ? $::env(ECO_ROUTE) : "incremental"}]
if {[lsearch -exact {incremental whole} $eco_route] < 0} {
  error "eco: ECO_ROUTE is '$eco_route', not incremental or whole"
}
set rerouted 0
if {!$swap_only} {
  if {$eco_route eq "whole"} {
    route_whole $build/$eco_out.odb {*}$route_args
    set rerouted 1
  } else {
    set rerouted [route_again $build/$eco_out.log $build/$eco_out.odb {*}$route_args]
  }
}

# the repaired design with its routed wires, extracted again (in a session
# of its own where another session routed it)
if {$rerouted} {
  exec env ODB=$build/$eco_out.odb SPEF=$build/${tag}_out.spef openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
} else {
  write_db $build/$eco_out.odb
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/${tag}_out.spef
}
read_spef -corner ss $build/${tag}_out.spef
read_spef -corner ff $build/${tag}_out.spef
write_summary ${tag}_after
report_checks -path_delay max -scenes ss -group_path_count 10 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 > $reports/${tag}_setup.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/${tag}_electrical.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 > $reports/${tag}_hold.rpt
