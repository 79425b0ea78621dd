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
  puts "utilization: [expr {$::failed == 0 && $::passed > 0 ? {PASS} : {FAIL}}]"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# starting utilization of each partition, and the channels of the top
set targets {slice 46.0 lookup 48.0 mbalen_rc {}}
set tolerance 2.0
set channel_um 10.0
set partitions {u_lookup u_slice0 u_slice1 u_slice2 u_slice3}
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# inputs
set levels [env_or LEVELS ""]
if {$levels eq ""} {
  result inputs 0 "LEVELS names no level"
  finish
}
set files {}
foreach level $levels {
  if {![dict exists $targets $level]} {
    result inputs/$level 0 "not one of [dict keys $targets]"
    continue
  }
  foreach {kind default} {FLOORPLAN 2_floorplan.odb PLACED final.odb} {
    set file [env_or ${kind}_$level build/$level/$default]
    if {![file isfile $file]} {
      result inputs/$level 0 "no file $file"
    }
    dict set files $level $kind $file
  }
}
if {$failed > 0} {
  finish
}

proc open_block {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  return [list $database [[$database getChip] getBlock]]
}

proc areas {block} {
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ni $::physical && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $core_area $cells $macros]
}

foreach level $levels {
  set wanted [dict get $targets $level]

  # standard-cell area over the core less the macros, taps left out
  if {$wanted ne ""} {
    lassign [open_block [dict get $files $level FLOORPLAN]] database block
    lassign [areas $block] core_area cell_area macro_area
    set share [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    result $level/start [expr {abs($share - $wanted) <= $tolerance}] \
      [format "%.1f%% at the floorplan (target %.0f%% within %.0f points): %.1f um2 of cells, core %.1f um2 less %.1f um2 of macros" \
         $share $wanted $tolerance $cell_area $core_area $macro_area]
    odb::dbDatabase_destroy $database

    lassign [open_block [dict get $files $level PLACED]] database block
    lassign [areas $block] core_area cell_area macro_area
    puts [format "note  %s/placed  %.1f%% in %s, after placement and repair (not judged)" \
            $level [expr {100.0 * $cell_area / ($core_area - $macro_area)}] [dict get $files $level PLACED]]
    odb::dbDatabase_destroy $database
    continue
  }

  # partitions in one row, and the channels between them
  lassign [open_block [dict get $files $level PLACED]] database block
  set units [$block getDbUnitsPerMicron]
  set row {}
  foreach name $partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      result $level/partitions 0 "no instance $name in [dict get $files $level PLACED]"
      continue
    }
    lappend row $inst
  }
  if {[llength $row] != [llength $partitions]} {
    continue
  }
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  set names [lmap inst $row {$inst getName}]
  result $level/order [expr {$names eq $partitions}] "west to east: $names"
  set gaps {}
  set faults {}
  for {set index 1} {$index < [llength $row]} {incr index} {
    set west [[lindex $row [expr {$index - 1}]] getBBox]
    set east [[lindex $row $index] getBBox]
    set gap [expr {double([$east xMin] - [$west xMax]) / $units}]
    lappend gaps [format %.2f $gap]
    if {$gap < 0 || $gap > $channel_um} {
      lappend faults [format "%s to %s %.2f um" [[lindex $row [expr {$index - 1}]] getName] [[lindex $row $index] getName] $gap]
    }
    if {[$east yMax] <= [$west yMin] || [$east yMin] >= [$west yMax]} {
      lappend faults "[[lindex $row $index] getName] is not beside [[lindex $row [expr {$index - 1}]] getName]"
    }
  }
  result $level/channels [expr {[llength $faults] == 0}] \
    "channels $gaps um (at most [format %.0f $channel_um], no overlap)[expr {[llength $faults] ? "; [join $faults {; }]" : ""}]"
  odb::dbDatabase_destroy $database
}

finish
