source flow/common.tcl
source flow/summary.tcl

# Threshold-voltage swaps on the routed ECO database, timed on its own
# extraction. The ECO's repair times its new nets on the placement's
# estimate: on the R11 lookup it met setup there (+5.1 ps at SS), and the
# extraction after its route read -22.5 ps. A swap keeps the footprint and
# the pins, so nothing is legalized or routed here.
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
read_corner_libraries
exec env ODB=$build/9_eco.odb SPEF=$build/swap_in.spef openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
read_db $build/9_eco.odb
read_spef -corner ss $build/swap_in.spef
read_spef -corner ff $build/swap_in.spef
read_constraints 1
write_summary swap_before

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Without the incremental route open, a swap crashes in the router's
# callback (run R10). Its wires are then no longer the routed ones, so the
# swaps are made on the routed database by flow/apply_swaps.tcl.
global_route -start_incremental
# the last gasp sizes cells up, which changes footprints
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_pin_swap -skip_last_gasp -max_passes 10 -repair_tns 100

# SWAP_HOLD_GUARD (ps): a swap speeds a register's clock-to-output and a
# gate's delay on its hold paths too. In run R13 the slice's swaps took
# u_drain.out_data_q[101]_reg to SLVT for setup, and hold at FF from its QN
# into a drain register's scan input fell from +3.9 to -0.6 ps. Swapped
# cells on the worst hold path of an endpoint under the guard's slack go
# back to their old master, one at a time, where setup stays met.
proc hold_guard {masters margin} {
  set reverted 0
  set kept {}
  for {set round 1} {$round <= 5} {incr round} {
    # Path objects do not survive a timing update, so the instances come
    # first. Names are the database's, with its escaped brackets, as in
    # the masters' list.
    set cells {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL"} {
          continue
        }
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst eq "NULL"} {
          continue
        }
        set name [$db_inst getName]
        if {![dict exists $cells $name] && [lsearch -exact $kept $name] < 0} {
          dict set cells $name $inst
        }
      }
    }
    set count 0
    dict for {name cell} $cells {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || ![dict exists $masters $name]} {
        continue
      }
      set old [dict get $masters $name]
      set new [[$inst getMaster] getName]
      if {$old eq $new} {
        continue
      }
      replace_cell $cell $old
      set setup [sta::worst_slack_cmd max]
      if {$setup < 0} {
        replace_cell $cell $new
        lappend kept $name
        puts "post_swap: $name kept at $new, since setup would read [format %.1f [expr {$setup * 1e12}]] ps at $old"
      } else {
        puts "post_swap: $name back from $new to $old for hold"
        incr count
      }
    }
    incr reverted $count
    if {$count == 0} {
      break
    }
  }
  puts "post_swap: $reverted swaps taken back for hold"
}
if {[info exists ::env(SWAP_HOLD_GUARD)] && $::env(SWAP_HOLD_GUARD) ne ""} {
  if {![string is double -strict $::env(SWAP_HOLD_GUARD)]} {
    error "post_swap: SWAP_HOLD_GUARD is '$::env(SWAP_HOLD_GUARD)', not a slack in ps"
  }
  hold_guard $masters $::env(SWAP_HOLD_GUARD)
}

# Clock gates are barred from the repair (the flow's dont_use list), and
# flow/cts.tcl gives every gate the tree's threshold voltage. An enable
# that still misses setup by the repair's margin takes its gate to SLVT,
# whose ICGx1 needs 33.6 ps of enable setup at SS where LVT's needs 40.6
# (the kit's Liberty, at its smallest slews). In run R16 the slice's fill
# gate u_tile.u_fill_gate.u_icg ended -1.4 ps here (-2.8 ps at sign-off)
# with every cell of its enable path already at SLVT; at SLVT its enable
# read +6.6 ps, the worst setup +0.5 ps elsewhere, and the worst hold 0.3
# ps where it had read 0.4 (the gate's clock pin loads its clock net
# differently). The swap stays only where the enable's slack improves,
# setup elsewhere reads no worse than the enable did, and hold at either
# corner stays positive and no more than 0.5 ps under the smaller of its
# slack before and the guard.
proc gate_swaps {margin guard} {
  set gates {}
  foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    # the path's pins run from its endpoint back
    set pin [lindex [[$end path] pins] 0]
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_property $pin lib_pin_name] ne "ENA"} {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL"} {
      continue
    }
    set master [[$db_inst getMaster] getName]
    if {[regexp {^(ICGx[0-9p]+_ASAP7_75t_)(L|R)$} $master -> stem]} {
      dict set gates [$db_inst getName] [list $inst [get_full_name $pin] $stem $master]
    }
  }
  set swapped 0
  dict for {name entry} $gates {
    lassign $entry inst pin_name stem old
    set pin [get_pins $pin_name]
    # slacks in ps
    set enable [get_property $pin slack_max]
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    replace_cell $inst ${stem}SL
    set new_enable [get_property $pin slack_max]
    set new_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set new_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set text "enable [format %.1f $enable] to [format %.1f $new_enable] ps, worst setup [format %.1f $setup] to [format %.1f $new_setup] ps, worst hold [format %.1f $hold] to [format %.1f $new_hold] ps"
    if {$new_enable > $enable && $new_setup >= min($setup, $enable) && $new_hold > 0 && $new_hold >= min($hold, $guard) - 0.5} {
      puts "post_swap: clock gate $name from $old to ${stem}SL: $text"
      incr swapped
    } else {
      replace_cell $inst $old
      puts "post_swap: clock gate $name kept at $old: $text at ${stem}SL"
    }
  }
  puts "post_swap: [dict size $gates] clock gates' enables under the margin, $swapped gates swapped"
}
gate_swaps 5 [expr {[info exists ::env(SWAP_HOLD_GUARD)] && $::env(SWAP_HOLD_GUARD) ne "" ? $::env(SWAP_HOLD_GUARD) : 0}]
write_summary swap_estimate

set f [open $build/post_swaps.txt w]
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "post_swap: the repair added $name"
  }
  set old [dict get $masters $name]
  set master [[$inst getMaster] getName]
  if {$old eq $master} {
    continue
  }
  if {[regsub {_ASAP7_75t_(L|R|SL)$} $old {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]} {
    puts "post_swap: $name from $old to $master is not a threshold-voltage swap, left out"
    continue
  }
  puts $f [list $name $master]
  incr swaps
}
close $f
puts "post_swap: $swaps threshold-voltage swaps"
exec env IN=$build/9_eco.odb SWAPS=$build/post_swaps.txt OUT=$build/9_swap.odb \
  openroad -no_init -no_splash -exit flow/apply_swaps.tcl >@ stdout 2>@ stderr
