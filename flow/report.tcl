source flow/common.tcl
open_design $::env(BUILD)/5_place.odb
estimate_parasitics -placement

set build $::env(BUILD)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

report_checks -path_delay max -group_path_count 10 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 > $build/reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_drv.rpt

# counts and utilization over the core less the macros
set cells 0
set slvt 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
lassign [design_areas] cell_area macro_area
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($units * $units)}]

set summary [open $build/reports/place.txt w]
puts $summary "level $::env(LEVEL)"
set synthesis [open $build/synth_summary.txt]
puts $summary "synthesis: [join [split [string trim [read $synthesis]] \n] {, }]"
close $synthesis
set floorplan [open $build/2_floorplan.log]
foreach line [split [read $floorplan] \n] {
  if {[string match "floorplan:*" $line]} {
    puts $summary "start of $line"
  }
}
close $floorplan
puts $summary [format "die %.3f x %.3f um" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
puts $summary [format "core %.1f um2, macros %.1f um2, cells %.1f um2" $core_area $macro_area $cell_area]
puts $summary [format "utilization %.1f%% (cells without taps over core less macros)" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
puts $summary "placed cells $cells, taps and end caps $taps"
puts $summary [format "slvt %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary [format "setup wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

# worst endpoints, with the cells between start and end as depth
# and scan enable paths counted apart
puts $summary "\nworst paths: slack ps, depth, start, end"
set listed 0
set scan_enable 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -unique_paths_to_endpoint -sort_by_slack] {
  set path [$path_end path]
  set start [get_full_name [[$path start_path] pin]]
  set end [get_full_name [$path_end pin]]
  if {$start eq "scan_en"} {
    incr scan_enable
    continue
  }
  if {$listed == 20} {
    continue
  }
  set depth 0
  foreach pin [$path pins] {
    if {[get_full_name $pin] eq $start} {
      break
    }
    if {[get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  puts $summary [format "%8.1f %3d  %s  %s" [expr {[$path_end slack] * 1e12}] $depth $start $end]
  incr listed
}
puts $summary "$scan_enable of the 400 worst endpoints are timed from scan_en"
close $summary

write_def $build/5_place.def
