set passed 0
set failed 0

proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS  $name  $detail"
  } else {
    incr ::failed
    puts "FAIL  $name  $detail"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  puts "flat_timing: [expr {$::failed == 0 && $::passed > 0 ? {PASS} : {FAIL}}]"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set modes [env_or MODES {func shift}]
set corners [env_or CORNERS {SS FF}]
set partitions {u_lookup rc_lookup lookup u_slice0 rc_slice slice u_slice1 rc_slice slice u_slice2 rc_slice slice u_slice3 rc_slice slice}
set out [env_or OUT build/flat_timing]

# Without MODE and CORNER this session runs one child session for each
# mode and corner, since a session with several corners loaded mixes their
# clock latencies.
if {![info exists ::env(MODE)] || ![info exists ::env(CORNER)]} {
  file mkdir $out
  set jobs [env_or JOBS 4]
  set waiting {}
  foreach mode $modes {
    foreach corner $corners {
      lappend waiting [list $mode $corner]
    }
  }
  set running {}
  set logs {}
  set start [clock seconds]
  while {[llength $waiting] > 0 || [llength $running] > 0} {
    while {[llength $waiting] > 0 && [llength $running] < $jobs} {
      lassign [lindex $waiting 0] mode corner
      set waiting [lrange $waiting 1 end]
      set log $out/${mode}_$corner.log
      set ::env(MODE) $mode
      set ::env(CORNER) $corner
      set pid [exec sta -no_init -no_splash -exit [info script] > $log 2>@1 &]
      lappend running $pid
      lappend logs [list $mode $corner $log]
    }
    after 2000
    set still {}
    foreach pid $running {
      if {[file exists /proc/$pid] && ![catch {exec ps -o stat= -p $pid} state] && ![string match Z* $state]} {
        lappend still $pid
      }
    }
    set running $still
  }
  foreach entry $logs {
    lassign $entry mode corner log
    set text [read [set channel [open $log]]]
    close $channel
    set verdict ""
    foreach line [split $text \n] {
      if {[regexp {^(PASS|FAIL)  (\S+)  (.*)$} $line -> state name detail]} {
        result $mode/$corner/$name [expr {$state eq "PASS"}] $detail
      } elseif {[regexp {^(note|path)  (.*)$} $line -> kind rest]} {
        puts "$kind  $mode/$corner  $rest"
      }
      regexp {^flat_timing: (\w+)} $line -> verdict
    }
    if {$verdict eq ""} {
      result $mode/$corner/session 0 "no verdict, see $log"
    }
  }
  puts "note  run time  [expr {[clock seconds] - $start}] s for [llength $logs] sessions"
  finish
}

set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni $modes || $corner ni $corners} {
  result inputs 0 "MODE $mode or CORNER $corner unknown"
  finish
}

# inputs
set platform [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7
set lib_dir $platform/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set memories {fakeram_256x128 fakeregfile_64x64 fakeram7_64x256}
foreach memory $memories {
  lappend libraries $lib_dir/$memory.lib
}
set corner_name [string tolower $corner]
set netlists [list mbalen_rc [env_or NETLIST_mbalen_rc build/mbalen_rc/final.v] \
                   lookup [env_or NETLIST_lookup build/lookup/final.v] \
                   slice [env_or NETLIST_slice build/slice/final.v]]
set parasitics {}
foreach level {mbalen_rc lookup slice} {
  dict set parasitics $level [env_or SPEF_${level}_$corner build/$level/final_${corner_name}.spef]
}
set sdc [env_or SDC constraints/mbalen_rc.sdc]
set missing 0
foreach file [concat $libraries [dict values $netlists] [dict values $parasitics] [list $sdc]] {
  if {![file isfile $file]} {
    result inputs 0 "no file $file"
    incr missing
  }
}
# PARTIAL=1 lets a trial on placed netlists go on without parasitics; the
# missing files have failed above, so the verdict stays FAIL.
if {$missing > 0 && [env_or PARTIAL 0] ne "1"} {
  finish
}

# netlists, the top linked over both partitions
foreach library $libraries {
  if {[file isfile $library]} {
    read_liberty $library
  }
}
foreach {level netlist} $netlists {
  if {[file isfile $netlist]} {
    read_verilog $netlist
  }
}
if {[catch {link_design mbalen_rc} message]} {
  result link 0 $message
  finish
}
set blocks 0
foreach {instance module level} $partitions {
  set found [get_cells -quiet $instance]
  if {[llength $found] == 1 && [get_property $found ref_name] eq $module} {
    incr blocks
  }
}
result link [expr {$blocks == 5}] "$blocks of 5 partitions linked from their netlists"

# parasitics, the top's own and each partition copy's
set annotated {}
if {[file isfile [dict get $parasitics mbalen_rc]]} {
  read_spef [dict get $parasitics mbalen_rc]
  lappend annotated top
}
foreach {instance module level} $partitions {
  if {[file isfile [dict get $parasitics $level]]} {
    read_spef -path $instance [dict get $parasitics $level]
    lappend annotated $instance
  }
}

# Every loaded net must have parasitics. A partition SPEF whose names miss
# the netlist leaves its nets bare, which would read optimistic.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set bare 0
set unread 0
set unloaded 0
set partial -1
set example ""
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) partially} $name -> partial] || $name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    incr unread
    set example $name
    continue
  }
  set loads 0
  foreach net [get_nets -quiet -of_objects $pin] {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    incr bare
    set example $name
  }
}
result parasitics [expr {[llength $annotated] == 6 && $bare == 0 && $unread == 0 && $partial == 0}] \
  "SPEF read for [llength $annotated] of 6 (top and five partition copies), $bare loaded drivers unannotated, $unread names not found[expr {$bare + $unread ? " (e.g. $example)" : ""}], $partial partly, $unloaded drivers of unloaded nets left out"

# constraints of the top in this mode
set ::sdc_mode $mode
set ::clock_tree_built 1
read_sdc $sdc

# 10% on the memories, which have only a typical view; the top's SDC
# leaves them to the partitions' own
foreach memory $memories {
  set cells [get_lib_cells -quiet */$memory]
  if {[llength $cells] > 0} {
    set_timing_derate -cell_delay -early 0.90 $cells
    set_timing_derate -cell_delay -late 1.10 $cells
  }
}
puts "note  setup  $mode at $corner, SPEF for [expr {[llength $annotated] ? [join $annotated {, }] : "nothing"}], 5% derate from the SDC and 10% on $memories"

# worst slack
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# sta::worst_slack gives ps, a path's slack gives seconds
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
result setup [expr {$setup >= 0}] [format "worst setup slack %.1f ps" $setup]
result hold [expr {$hold >= 0}] [format "worst hold slack %.1f ps" $hold]

# which partition, if any, a pin belongs to
proc owner {pin} {
  set name [get_full_name $pin]
  foreach {instance module level} $::partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

# pins from the endpoint back to the startpoint, clock network left out
proc crossing {path_end} {
  set path [$path_end path]
  set start [get_full_name [[$path start_path] pin]]
  set owners {}
  foreach pin [$path pins] {
    set who [owner $pin]
    if {$who ni $owners} {
      set owners [linsert $owners 0 $who]
    }
    if {[get_full_name $pin] eq $start} {
      break
    }
  }
  return $owners
}

# worst paths through a partition's pins
set boundary {}
foreach {instance module level} $partitions {
  foreach pin [get_pins -quiet $instance/*] {
    if {[get_property $pin direction] ne "internal"} {
      lappend boundary $pin
    }
  }
}
foreach {kind delay} {setup max hold min} {
  set shown 0
  set worst ""
  foreach path_end [find_timing_paths -through $boundary -path_delay $delay -group_path_count 5 -sort_by_slack] {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$shown < 5} {
      set path [$path_end path]
      puts "path  $kind  [ps $slack] ps  [get_full_name [[$path start_path] pin]] to [get_full_name [$path_end pin]] ([join [crossing $path_end] { to }])"
      incr shown
    }
  }
  if {$worst eq ""} {
    result crossing/$kind 0 "no timed path through a partition pin"
  } else {
    result crossing/$kind [expr {$worst >= 0}] "worst $kind slack through a partition pin [ps $worst] ps"
  }
}

# Hold inside each partition, which reads 4 to 6 ps worse flat than in the
# partition's own run, is printed rather than hidden.
foreach {instance module level} $partitions {
  set path_end [lindex [find_timing_paths -from [get_cells $instance/*] -to [get_cells $instance/*] -path_delay min -sort_by_slack] 0]
  if {$path_end eq ""} {
    puts "note  hold inside $instance  no path found"
    continue
  }
  set alone ""
  set report [env_or REPORTS_$level build/$level/reports]/final_${mode}_hold_$corner_name.rpt
  if {[file isfile $report]} {
    set text [read [set channel [open $report]]]
    close $channel
    if {[regexp {(-?[0-9.]+)\s+slack \(} $text -> own]} {
      set alone [format " against %.1f ps in its own run (%s), %.1f ps worse" $own $report [expr {$own - [ps [$path_end slack]]}]]
    }
  }
  puts "note  hold inside $instance  [ps [$path_end slack]] ps flat$alone. Hold inside a partition reads 4 to 6 ps worse here than in the partition's own run, so its own run needs that margin."
}

finish
