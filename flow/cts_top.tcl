# The partitions' clock pins are sinks of the top's tree, and their views
# carry their own tree as min and max clock-tree paths. Their registers are
# taken at the midpoint of the two paths of the rising edge.
proc block_latency {block corner} {
  set file [open ${block}_[string toupper $corner].lib]
  set text [read $file]
  close $file
  set times {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> time]} {
      error "cts: no ${kind}_clock_tree_path in ${block}_$corner.lib"
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# partition registers against the top's own, in ps, at each corner loaded
proc block_skews {clock} {
  set skews {}
  foreach corner {ss ff} {
    set top($corner) [mean_clock_arrival $clock $corner]
  }
  foreach block $::env(BLOCKS) {
    set master [file tail $block]
    foreach name [find_macros $master] {
      set pin [get_pins $name/$clock]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      foreach corner {ss ff} {
        set pin_arrival [sta::time_sta_ui [dict get $times $clock $corner]]
        set registers [expr {$pin_arrival + [block_latency $block $corner]}]
        dict set skews $name $corner [list $pin_arrival $registers $top($corner) [expr {$top($corner) - $registers}]]
      }
    }
  }
  return $skews
}

proc report_block_skews {clock file} {
  set lines {}
  dict for {name corners} [block_skews $clock] {
    dict for {corner values} $corners {
      lassign $values pin registers top skew
      lappend lines [format "%-9s %s %s pin %6.1f  registers %6.1f  top registers %6.1f  top minus partition %6.1f ps" \
        $clock $name $corner $pin $registers $top $skew]
    }
  }
  set out [open $file a]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}

# The band's sparse registers (the drain's control, the reset synchronizers)
# were left on leaf nets 100 to 200 um long, with 135 ps of clock slew at ss
# before routing and 340 ps after. Registers further than reach from their
# leaf buffer are grouped along the band, each group behind a buffer of its
# own.
proc split_clock_leaves {reach span} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::primary_vt]
  set nets {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      lappend nets $net
    }
  }

  set index 0
  foreach net $nets {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach * $units} {
        lappend far [list $x $y $iterm]
      }
    }
    if {[llength $far] == 0} {
      continue
    }

    set groups {}
    set group {}
    foreach item [lsort -integer -index 0 $far] {
      if {[llength $group] > 0 && [lindex $item 0] - $start > $span * $units} {
        lappend groups $group
        set group {}
      }
      if {[llength $group] == 0} {
        set start [lindex $item 0]
      }
      lappend group $item
    }
    lappend groups $group

    foreach group $groups {
      set x 0
      set y 0
      foreach item $group {
        incr x [expr {[lindex $item 0] / [llength $group]}]
        incr y [expr {[lindex $item 1] / [llength $group]}]
      }
      set buffer [odb::dbInst_create $block $master clkbuf_split_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block clknet_split_$index]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $leaf
      }
      incr index
    }
  }
  puts "cts: $index groups of distant registers split off their leaf nets"
}

split_clock_leaves 25 30
estimate_parasitics -placement

# The free registers hang on a tree of their own behind a chain of delay
# buffers, which put them 130 ps after the gated ones at ff. Buffers are
# taken out of that chain until both corners come nearest.
proc tree_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[tree_registers $output]
      }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lappend pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc trim_register_chain {clock} {
  set block [ord::get_db_block]
  set root [$block findInst clkbuf_regs_0_$clock]
  if {$root eq "NULL"} {
    return
  }
  set chain {}
  set net [[$root findITerm A] getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match delaybuf_* [$driver getName]] || [llength [$net getITerms]] != 2} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }

  set names [tree_registers [[$root findITerm Y] getNet]]
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner {ss ff} {
    set sum 0.0
    set count 0
    dict for {pin corners} $pins {
      if {[string map {\\ {}} [sta::get_full_name $pin]] in $names} {
        set sum [expr {$sum + [dict get $corners $corner]}]
        incr count
      }
    }
    if {$count == 0} {
      return
    }
    set late($corner) [expr {($sum / $count - [dict get $means $corner]) * 1e12}]
  }

  set best 0
  set best_error 1e30
  for {set remove 0} {$remove <= [llength $chain]} {incr remove} {
    set error [expr {max(abs($late(ss) - $remove * [dict get $::buffer_delay ss]), abs($late(ff) - $remove * [dict get $::buffer_delay ff]))}]
    if {$error < $best_error} {
      set best $remove
      set best_error $error
    }
  }
  foreach buffer [lrange $chain 0 [expr {$best - 1}]] {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
  }
  puts [format "cts: %d free registers of %s %.1f ps late at ss, %.1f at ff, %d of %d delay buffers removed" \
    [llength $names] $clock $late(ss) $late(ff) $best [llength $chain]]
}

trim_register_chain core_clk

# The free registers' tree is an H-tree over the whole band, and some of its
# leaves reach back across it, so about 50 registers came 40 to 130 ps after
# the mean at ff. Each is moved to the net of that tree nearest in time
# within reach.
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found $inst
        lappend found {*}[tree_buffers $output]
      }
    }
  }
  return $found
}

proc rehook_late_registers {clock limit reach} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set root [$block findInst clkbuf_regs_0_$clock]
  if {$root eq "NULL"} {
    return
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set mean_ss [expr {[dict get $means ss] * 1e12}]
  set mean_ff [expr {[dict get $means ff] * 1e12}]

  set candidates {}
  foreach buffer [concat $root [tree_buffers [[$root findITerm Y] getNet]]] {
    set name [string map {\\ {}} [$buffer getName]]
    set times [::clock_arrival::at_vertex [lindex [[get_pins $name/Y] vertices] 0] rise]
    lassign [$buffer getLocation] x y
    lappend candidates [list [[$buffer findITerm Y] getNet] $x $y \
      [expr {[dict get $times $clock ss] * 1e12}] [expr {[dict get $times $clock ff] * 1e12}]]
  }

  set registers [tree_registers [[$root findITerm Y] getNet]]
  set moved 0
  dict for {pin corners} $pins {
    set label [sta::get_full_name $pin]
    if {[dict get $corners ff] * 1e12 < $mean_ff + $limit || $label ni $registers} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $label]]]
    set iterm [$inst findITerm [file tail $label]]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_error 1e30
    foreach candidate $candidates {
      lassign $candidate net net_x net_y arrival_ss arrival_ff
      if {abs($net_x - $x) + abs($net_y - $y) > $reach * $units} {
        continue
      }
      set error [expr {max(abs($arrival_ss + 15 - $mean_ss), abs($arrival_ff + 9 - $mean_ff))}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne "" && $best ne [$iterm getNet]} {
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  puts "cts: $moved late free registers of $clock moved to earlier nets"
}

rehook_late_registers core_clk 30 60
estimate_parasitics -placement

# The tree builder balances the top's registers against the views' late
# insertion delay, which lies past the partitions' registers, so the top's
# registers came 60 to 90 ps after them at ss. Each partition's clock pin
# gets a chain of buffers of its own, as many as bring both corners nearest,
# set in two rounds since a chain also unloads the leaf that fed the pin.
proc set_block_chain {name clock stages} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $name] findITerm $clock]
  if {![info exists ::block_roots($name)]} {
    set ::block_roots($name) [$iterm getNet]
    set ::block_chains($name) {}
  }
  $iterm disconnect
  foreach buffer $::block_chains($name) {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set ::block_chains($name) {}

  lassign [$iterm getAvgXY] found x y
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$::primary_vt]
  set source $::block_roots($name)
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master clkbuf_${name}_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_${name}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    lappend ::block_chains($name) $buffer
    set source $net
  }
  $iterm connect $source
}

set report $::env(BUILD)/reports/cts_partitions.rpt
file delete $report
foreach round {1 2} {
  dict for {name corners} [block_skews core_clk] {
    set skew_ss [lindex [dict get $corners ss] 3]
    set skew_ff [lindex [dict get $corners ff] 3]
    set now [expr {[info exists block_chains($name)] ? [llength $block_chains($name)] : 0}]
    set best $now
    set best_error 1e30
    for {set stages 0} {$stages <= 10} {incr stages} {
      set change [expr {$stages - $now}]
      set error [expr {max(abs($skew_ss - $change * [dict get $buffer_delay ss]), abs($skew_ff - $change * [dict get $buffer_delay ff]))}]
      if {$error < $best_error} {
        set best $stages
        set best_error $error
      }
    }
    if {$best != $now} {
      set_block_chain $name core_clk $best
    }
    puts [format "cts: round %d, %s %.1f ps late at ss, %.1f at ff, %d buffers" $round $name $skew_ss $skew_ff $best]
  }
  estimate_parasitics -placement
}
report_block_skews core_clk $report
