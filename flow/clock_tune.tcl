# Corrections to the tree that the builder leaves, for the levels that set
# CLOCK_TUNE: long leaf nets split, the branches behind clock gates moved
# or delayed to the mean, the free registers' delay chain trimmed to the
# gated ones, and late free registers moved to earlier nets. Sourced by the
# tree stage before the memories are hooked on.

# Leaf nets of 100 to 200 um in the top's band gave 135 ps of clock slew at
# ss before routing and 340 ps after, and the slice's drain leaves spanned
# 110 to 134 um (run R4). Where a leaf net has a register further than reach
# from its driver, all its registers are grouped in squares of span, each
# group behind a buffer of its own, so that every register of the net passes
# the same number of stages.
# With all_nets, nets that the builder's own wire repair added without the
# clock type are taken too, by their registers' clock pins: at the top one
# such leaf ran 194 um with 172 ps of clock slew at ss (run R4, scratch
# views).
proc split_clock_leaves {reach span {all_nets 0}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::primary_vt]
  set nets {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {($all_nets || [$net getSigType] eq "CLOCK") && $driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      lappend nets $net
    }
  }

  if {![info exists ::split_index]} {
    set ::split_index 0
  }
  set first $::split_index
  foreach net $nets {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set sinks {}
    set far 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      if {$all_nets && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach * $units} {
        set far 1
      }
      lappend sinks [list $x $y $iterm]
    }
    if {!$far} {
      continue
    }

    array unset groups
    foreach item $sinks {
      set key [expr {int([lindex $item 0] / ($span * $units))}],[expr {int([lindex $item 1] / ($span * $units))}]
      lappend groups($key) $item
    }

    foreach key [lsort [array names groups]] {
      set group $groups($key)
      set x 0
      set y 0
      foreach item $group {
        incr x [expr {[lindex $item 0] / [llength $group]}]
        incr y [expr {[lindex $item 1] / [llength $group]}]
      }
      set buffer [odb::dbInst_create $block $master clkbuf_split_$::split_index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block clknet_split_$::split_index]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $leaf
      }
      incr ::split_index
    }
  }
  puts "cts: [expr {$::split_index - $first}] groups of registers split off long leaf nets"
}

# The builder balances the branches behind clock gates coarsely: in the
# slice, the drain's gates were clocked 88 to 137 ps after the root at ff,
# and their registers 145 to 241 ps, which left 55 ps hold misses between
# the drain's words that hold repair could not mend (run R4). Each gate
# whose registers come more than tolerance from the mean of all registers
# is fed from the tree net nearest in time within reach, and one that is
# still early gets a chain of buffers in front of it.
proc gate_registers {gate} {
  return [tree_registers [[$gate findITerm GCLK] getNet]]
}

proc balance_gated_branches {clock root_net tolerance reach} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$::primary_vt]

  lassign [::clock_arrival::measure $clock] name pins means
  set mean_ss [expr {[dict get $means ss] * 1e12}]
  set mean_ff [expr {[dict get $means ff] * 1e12}]
  set arrival_of {}
  dict for {pin corners} $pins {
    dict set arrival_of [string map {\\ {}} [sta::get_full_name $pin]] $corners
  }

  # the ungated tree's nets, with their arrivals
  set candidates {}
  foreach {net driver} [tree_nets $root_net] {
    set times [::clock_arrival::at_vertex [lindex [[get_pins "[$driver getName]/Y"] vertices] 0] rise]
    if {![dict exists $times $clock ss] || ![dict exists $times $clock ff]} {
      continue
    }
    lassign [$driver getLocation] x y
    lappend candidates [list $net $x $y [expr {[dict get $times $clock ss] * 1e12}] [expr {[dict get $times $clock ff] * 1e12}]]
  }

  set moved 0
  set delayed 0
  # buffer names count on across rounds
  if {![info exists ::gate_buffer_index]} {
    set ::gate_buffer_index 0
  }
  foreach gate [$block getInsts] {
    if {![regexp {^ICG} [[$gate getMaster] getName]]} {
      continue
    }
    set sum_ss 0.0
    set sum_ff 0.0
    set count 0
    foreach pin [gate_registers $gate] {
      if {[dict exists $arrival_of $pin]} {
        set sum_ss [expr {$sum_ss + [dict get $arrival_of $pin ss] * 1e12}]
        set sum_ff [expr {$sum_ff + [dict get $arrival_of $pin ff] * 1e12}]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set late_ss [expr {$sum_ss / $count - $mean_ss}]
    set late_ff [expr {$sum_ff / $count - $mean_ff}]
    if {max(abs($late_ss), abs($late_ff)) <= $tolerance} {
      continue
    }

    set clock_iterm [$gate findITerm CLK]
    set times [::clock_arrival::at_vertex [lindex [[get_pins "[$gate getName]/CLK"] vertices] 0] rise]
    set at_ss [expr {[dict get $times $clock ss] * 1e12}]
    set at_ff [expr {[dict get $times $clock ff] * 1e12}]
    lassign [$clock_iterm getAvgXY] found x y

    # the net whose arrival at the gate best takes out the error
    set best [$clock_iterm getNet]
    set best_error [expr {max(abs($late_ss), abs($late_ff))}]
    set best_ss $at_ss
    set best_ff $at_ff
    foreach candidate $candidates {
      lassign $candidate net net_x net_y arrival_ss arrival_ff
      if {abs($net_x - $x) + abs($net_y - $y) > $reach * $units} {
        continue
      }
      set error [expr {max(abs($late_ss + $arrival_ss + 8 - $at_ss), abs($late_ff + $arrival_ff + 5 - $at_ff))}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
        set best_ss [expr {$arrival_ss + 8}]
        set best_ff [expr {$arrival_ff + 5}]
      }
    }
    if {$best ne [$clock_iterm getNet]} {
      $clock_iterm disconnect
      $clock_iterm connect $best
      incr moved
    }

    # still early: buffers in front of the gate
    set early_ss [expr {-($late_ss + $best_ss - $at_ss)}]
    set early_ff [expr {-($late_ff + $best_ff - $at_ff)}]
    set stages 0
    set stage_error [expr {max(abs($early_ss), abs($early_ff))}]
    for {set count 1} {$count <= 6} {incr count} {
      set error [expr {max(abs($early_ss - $count * [dict get $::buffer_delay ss]), abs($early_ff - $count * [dict get $::buffer_delay ff]))}]
      if {$error < $stage_error} {
        set stages $count
        set stage_error $error
      }
    }
    if {$stages > 0} {
      set source [$clock_iterm getNet]
      $clock_iterm disconnect
      for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [odb::dbInst_create $block $master clkbuf_gate_${::gate_buffer_index}_$stage]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_gate_${::gate_buffer_index}_$stage]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        set source $net
      }
      $clock_iterm connect $source
      incr delayed
      incr ::gate_buffer_index
    }
  }
  puts "cts: $moved clock gates of $clock moved to other tree nets, $delayed delayed by buffers"
}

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

proc tune_clock_tree {clock root_net} {
  split_clock_leaves 25 25
  estimate_parasitics -placement
  foreach round {1 2} {
    balance_gated_branches $clock $root_net 10 60
    estimate_parasitics -placement
  }
  trim_register_chain $clock
  rehook_late_registers $clock 30 60
  estimate_parasitics -placement
}
