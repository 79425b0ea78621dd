# Hold buffers on paths that miss setup, taken out where hold keeps its
# margin without them. The tree's hold repair gave the slice of run R12 four
# hold buffers on each of its rot_in_data[79] and [80] inputs, whose hold
# then read +69.9 ps at FF in the flow and at sign-off, while setup missed
# by 20.9 ps at SS: the buffers' delay at SS is twice their delay at FF.
#
# A buffer named hold* on a path whose setup slack at ss is under
# setup_margin is removed when the worst hold slack through its output,
# less its largest delay at any corner, stays at hold_margin or more.
# Removed buffers are listed; one buffer a path a round, up to five rounds,
# with the timing brought up to date between them.
proc trim_hold_buffers {setup_margin hold_margin} {
  set removed {}
  for {set round 1} {$round <= 5} {incr round} {
    # The path objects do not survive a timing update, so the names on each
    # path are taken first.
    set paths {}
    foreach end [find_timing_paths -path_delay max -scenes ss -slack_max $setup_margin \
                   -group_path_count 100000 -endpoint_path_count 1] {
      set names {}
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL"} {
          continue
        }
        set name [get_full_name $inst]
        if {[string match hold* $name] && [lsearch -exact $names $name] < 0} {
          lappend names $name
        }
      }
      if {[llength $names] > 0} {
        lappend paths $names
      }
    }
    set count 0
    foreach names $paths {
      foreach name $names {
        if {[lsearch -exact $removed $name] >= 0} {
          continue
        }
        set cell [get_cells -quiet $name]
        if {[llength $cell] != 1} {
          continue
        }
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {![string match BUF* $master]} {
          continue
        }
        set in [get_pins -of_objects $cell -filter "direction == input"]
        set out [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $in] != 1 || [llength $out] != 1} {
          continue
        }
        set delay 0
        foreach edge {rise fall} {
          set d [expr {[get_property $out arrival_max_$edge] - [get_property $in arrival_max_$edge]}]
          set delay [expr {max($delay, $d)}]
        }
        set hold [get_property $out slack_min]
        if {$hold - $delay < $hold_margin} {
          continue
        }
        set before [llength [get_cells *]]
        remove_buffers $cell
        set after [llength [get_cells *]]
        if {$after != $before - 1} {
          error "hold trim: removing $name took [expr {$before - $after}] cells"
        }
        puts "hold trim: round $round, $name ($master) removed: hold [format %.1f $hold] ps less its [format %.1f $delay] ps"
        lappend removed $name
        incr count
        break
      }
    }
    if {$count == 0} {
      break
    }
  }
  puts "hold trim: [llength $removed] hold buffers removed"
  return $removed
}
