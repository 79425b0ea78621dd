# setup and hold at each loaded corner, clock figures and cell counts, in
# reports/STAGE.txt and the log
proc write_summary {stage} {
  set build $::env(BUILD)
  file mkdir $build/reports
  set lines [list "level $::env(LEVEL), $stage"]

  foreach name [get_scenes *] {
    set scene [sta::find_scene $name]
    foreach side {max min} check {setup hold} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      set failing [llength [find_timing_paths -path_delay $side -scenes $name -group_path_count 100000 -slack_max 0 -unique_paths_to_endpoint]]
      lappend lines [format "%-3s %-5s wns %7.1f ps  tns %9.1f ps  endpoints %d" $name $check $worst $total $failing]
    }
  }

  # clock pins of registers and macros, at the slowest corner loaded
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set slew 0.0
    set pins 0
    foreach pin [all_registers -clock_pins] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
      incr pins
    }
    lappend lines [format "clock pins %d, worst slew %.1f ps" $pins $slew]
  }

  set block [ord::get_db_block]
  set cells 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      incr buffers
    }
  }
  lassign [design_areas] cell_area macro_area
  lappend lines [format "cells %d (buffers %d), cell area %.1f um2" $cells $buffers $cell_area]

  set file [open $build/reports/$stage.txt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}
