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

# The clock gate, or the clock port, that a clock net comes from through
# buffers. A register hung on another net keeps its gate: in run R12 the
# hangs took 11 rotation registers from behind their destination's clock
# gate onto the free tree, and sign-off's RTL check found their next
# states changed.
proc clock_source {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port [$net getName]"
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "cts: no clock source found"
}

proc same_source {candidates net} {
  set source [clock_source $net]
  set kept {}
  foreach {candidate driver} $candidates {
    if {[clock_source $candidate] eq $source} {
      lappend kept $candidate $driver
    }
  }
  return $kept
}

# The builder's wire repair put a long branch of the register tree to the
# east end behind four buffers, and the drain's and output buffer's control
# registers there arrived 100 ps after the mean at ff (hold -120 ps at ff
# after repair, run R5 at the tree stage). Registers later than the mean by
# more than the limit at ff, or the slow limit at ss, are taken off their
# leaf, a group a leaf, and hung like the memories on a chain from the
# earlier tree net within reach that brings them nearest the mean at ss.
# Behind a split buffer at the end of a long wire, core_reset_reg came
# 70 ps late at ss and less than 30 ps at ff, and launched the worst setup
# miss at global route (run R12's second tree).
proc hang_late_registers {clock limit slow_limit} {
  global memory_iterms
  set block [ord::get_db_block]
  lassign [::clock_arrival::measure $clock] name pins means
  set mean_ss [expr {[dict get $means ss] * 1e12}]
  set mean_ff [expr {[dict get $means ff] * 1e12}]
  set groups {}
  dict for {pin corners} $pins {
    if {[dict get $corners ff] * 1e12 < $mean_ff + $limit && [dict get $corners ss] * 1e12 < $mean_ss + $slow_limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      continue
    }
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  set candidates [tree_nets [$block findNet $clock]]
  set ::chain_kind late
  dict for {net iterms} $groups {
    set inst [[lindex $iterms 0] getInst]
    set memory_iterms($inst) $iterms
    set nets [same_source $candidates [$block findNet $net]]
    foreach iterm $iterms {
      $iterm disconnect
    }
    if {[catch {hang_on_tree $inst $clock $nets $mean_ss "mean of the registers, [llength $iterms] late on $net"} message]} {
      puts "cts: $message, [llength $iterms] registers left on $net"
      foreach iterm $iterms {
        $iterm connect [$block findNet $net]
      }
    }
  }
  estimate_parasitics -placement
}

# Leaves that the builder's wire repair made are split like the others,
# ahead of the late registers' chains: split after them (run R12's first
# tree), the last net of a chain to 18 registers got split buffers of its
# own, and its registers arrived 90 ps after the mean at ss at global route.
split_clock_leaves 25 25 1
estimate_parasitics -placement
hang_late_registers core_clk 30 40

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

# Sign-off holds the registers on the ports' paths within 5% of the period
# of the registers' mean at every corner. In run R11 the top's
# u_out_buffer.output_last_reg passed one of the split buffers above behind
# a leaf on a long wire, and arrived 58.3 ps after the port registers' mean
# at ss. Port registers of the clock later than the mean by more than the
# limit at ss are hung like the late registers above. The scan enable is
# left out: it is held in every mode that sign-off times.
proc port_register_names {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  set names {}
  foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to [all_outputs] -flat -startpoints_only]] {
    if {![$pin is_top_level_port]} {
      dict set names [get_full_name [$pin instance]] 1
    }
  }
  return $names
}

proc hang_late_port_registers {clock limit} {
  global memory_iterms
  set block [ord::get_db_block]
  set ports [port_register_names]
  lassign [::clock_arrival::measure $clock] name pins means
  set mean_ss [expr {[dict get $means ss] * 1e12}]
  set groups {}
  set count 0
  dict for {pin corners} $pins {
    if {[dict get $corners ss] * 1e12 < $mean_ss + $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      continue
    }
    if {![dict exists $ports [get_full_name [$pin instance]]]} {
      continue
    }
    dict lappend groups [[$iterm getNet] getName] $iterm
    incr count
  }
  puts "cts: [dict size $ports] port registers, $count of $clock later than the mean by $limit ps or more at ss"
  set candidates [tree_nets [$block findNet $clock]]
  set ::chain_kind port
  dict for {net iterms} $groups {
    set inst [[lindex $iterms 0] getInst]
    set memory_iterms($inst) $iterms
    set nets [same_source $candidates [$block findNet $net]]
    foreach iterm $iterms {
      $iterm disconnect
    }
    if {[catch {hang_on_tree $inst $clock $nets $mean_ss "mean of the registers, [llength $iterms] late port registers on $net"} message]} {
      puts "cts: $message, [llength $iterms] registers left on $net"
      foreach iterm $iterms {
        $iterm connect [$block findNet $net]
      }
    }
  }
  estimate_parasitics -placement
}
hang_late_port_registers core_clk 20

# Timing repair after the tree buffered the top's drain control leaf as a
# data net (max_length and wire buffers, 172 ps of clock slew at ss, run
# R4 on scratch views): every net of the clock network is held from repair.
set held 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "cts: $held clock nets held from repair"
