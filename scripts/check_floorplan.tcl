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
  exit [expr {$::failed > 0 || $::passed == 0}]
}

proc um {value} {
  return [expr {double($value) / $::units}]
}

# targets
set targets {
  slice {
    module rc_slice utilization 46.0 top_layer M6 pin_layer M5 supply_layer M6 chains 4
    pairs {fakeram_256x128 fakeregfile_64x64} facing_core {}
    sides {north *}
  }
  lookup {
    module rc_lookup utilization 48.0 top_layer M6 pin_layer M5 supply_layer M6 chains 4
    pairs {} facing_core {fakeram7_64x256}
    sides {north *}
  }
  mbalen_rc {
    module mbalen_rc utilization {} top_layer M7 pin_layer {} supply_layer {} chains 7
    pairs {} facing_core {}
    sides {
      west {inst_* dec_clk dec_rst_n scan_*}
      east {out_*}
      north {miss_* fill_* core_clk core_rst_n}
    }
  }
}
set utilization_tolerance 2.0
set keep_out_um 1.0
set channel_um 10.0
set column_um 4.0

# inputs
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
if {![dict exists $targets $level]} {
  result inputs 0 "LEVEL is '$level', not one of [dict keys $targets]"
  finish
}
set target [dict get $targets $level]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "detail"}]
if {$stage ni {global detail}} {
  result inputs 0 "STAGE is '$stage', not global or detail"
  finish
}
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/levels/$level.mk"}]
foreach {name file} [list FLOORPLAN [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : ""}] \
                          PLACED [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : ""}] \
                          SETTINGS $settings_file] {
  if {$file eq "" || ![file isfile $file]} {
    result inputs 0 "$name: no file '$file'"
  }
}
if {$failed > 0} {
  finish
}

# flow settings
set settings {}
set text [read [set channel [open $settings_file]]]
close $channel
foreach line [split $text \n] {
  if {[regexp "^${level}_(\\w+)\\s*\\??=\\s*(.*)\$" $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
foreach key {MODULE TOP_LAYER SCAN_CHAINS} {
  if {![dict exists $settings $key]} {
    result settings 0 "$settings_file sets no ${level}_$key"
    finish
  }
}
result settings/module [expr {[dict get $settings MODULE] eq [dict get $target module]}] "[dict get $settings MODULE]"
result settings/top_layer [expr {[dict get $settings TOP_LAYER] eq [dict get $target top_layer]}] \
  "[dict get $settings TOP_LAYER] (target [dict get $target top_layer])"
set planned 0
dict for {clock numbers} [dict get $settings SCAN_CHAINS] {
  incr planned [llength $numbers]
}
set own_chains [expr {$level eq "mbalen_rc" ? 3 : [dict get $target chains]}]
result settings/scan_chains [expr {$planned == $own_chains}] "$planned chains stitched by the flow (target $own_chains)"

# starting utilization at the floorplan, taps left out
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN)
set block [[$floorplan_db getChip] getBlock]
set units [$block getDbUnitsPerMicron]

proc areas {block} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $core_area $cells $macros]
}

lassign [areas $block] core_area cell_area macro_area
set wanted [dict get $target utilization]
if {$wanted ne ""} {
  set share [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  result utilization [expr {abs($share - $wanted) <= $utilization_tolerance}] \
    [format "%.1f%% of the core less macros (target %.0f%% within %.0f points)" $share $wanted $utilization_tolerance]
}

# the placed database
read_db $::env(PLACED)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]

# routing layers
set highest [$block getMaxRoutingLayer]
result layers/routing [expr {$highest > 0 && $highest <= $top_level}] "signal routing up to routing level $highest (target [dict get $target top_layer])"

# pin sides and layers
set misplaced {}
set high {}
set supply_wrong {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {[dict get $target supply_layer] ne "" && $layer ne [dict get $target supply_layer]} {
        lappend supply_wrong "$name on $layer"
      }
    }
    continue
  }
  incr pins
  if {[llength $boxes] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex $boxes 0]
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > $top_level} {
    lappend high "$name on [$layer getName]"
  }
  if {[dict get $target pin_layer] ne "" && [$layer getName] ne [dict get $target pin_layer]} {
    lappend high "$name on [$layer getName]"
  }
  set edges {}
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  set side ""
  dict for {edge patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq "" || $side ni $edges} {
    lappend misplaced "$name on [expr {$edges eq {} ? {no edge} : $edges}] (target [expr {$side eq {} ? {none listed} : $side}])"
  }
}
result pins/sides [expr {$pins > 0 && [llength $misplaced] == 0}] \
  "$pins signal pins, [llength $misplaced] off their edge[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"
result pins/layers [expr {[llength $high] == 0}] \
  "[llength $high] signal pins on a wrong layer[expr {[llength $high] ? ": [lrange $high 0 4]" : ""}]"
if {[dict get $target supply_layer] ne ""} {
  result pins/supply [expr {[llength $supply_wrong] == 0}] \
    "supply pins on [dict get $target supply_layer][expr {[llength $supply_wrong] ? ", except [lrange $supply_wrong 0 4]" : ""}]"
}

# macro halos and keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bare {}
set blocked {}
foreach inst $macros {
  set halo [$inst getHalo]
  set least [expr {round($keep_out_um * $units)}]
  set ring [list $least $least $least $least]
  if {$halo eq "NULL"} {
    lappend bare [$inst getName]
  } else {
    set ring [lmap side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {expr {max($side, $least)}}]
    if {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < $least} {
      lappend bare [$inst getName]
    }
  }
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - [lindex $ring 0]}] [expr {[$box yMin] - [lindex $ring 1]}] \
                        [expr {[$box xMax] + [lindex $ring 2]}] [expr {[$box yMax] + [lindex $ring 3]}]]
}
set loose {}
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
    lappend loose [$inst getName]
  }
}
if {[llength $macros] > 0} {
  result macros/placed [expr {[llength $loose] == 0}] \
    "[llength $macros] macros, [llength $loose] not placed[expr {[llength $loose] ? ": [lrange $loose 0 2]" : ""}]"
  result macros/halos [expr {[llength $bare] == 0}] \
    "[llength $macros] macros, [llength $bare] without a halo of $keep_out_um um[expr {[llength $bare] ? ": [lrange $bare 0 2]" : ""}]"
  if {$stage eq "global"} {
    puts "note  macros/keep_out  not judged before legalization"
  } else {
    set inside 0
    set example ""
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
        continue
      }
      lassign [$inst getLocation] x y
      set x [expr {$x + [$master getWidth] / 2}]
      set y [expr {$y + [$master getHeight] / 2}]
      foreach area $blocked {
        lassign $area x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          incr inside
          set example [$inst getName]
          break
        }
      }
    }
    result macros/keep_out [expr {$inside == 0}] "$inside cells inside a macro's keep-out[expr {$inside ? " (e.g. $example)" : ""}]"
  }
}

# macro orientation
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

foreach kind [dict get $target pairs] {
  set rows {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $kind} {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
  }
  set faults {}
  set columns {}
  set count 0
  dict for {y row} $rows {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    if {[llength $row] % 2} {
      lappend faults "a row at [format %.2f [um $y]] um holds an odd number"
      continue
    }
    foreach {west east} $row {
      incr count 2
      set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      lappend columns [format %.2f $gap]
      if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
        lappend faults "[$west getName] ([$west getOrient]) and [$east getName] ([$east getOrient]) do not face each other"
      } elseif {$gap < $column_um} {
        lappend faults "[$west getName] and [$east getName] share a column of [format %.2f $gap] um"
      }
    }
  }
  result macros/pairs/$kind [expr {$count > 0 && [llength $faults] == 0}] \
    "$count in mirrored pairs, pin columns [lsort -unique $columns] um[expr {[llength $faults] ? "; [lrange $faults 0 1]" : ""}]"
}

foreach kind [dict get $target facing_core] {
  set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set faults {}
  set count 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $kind} {
      continue
    }
    incr count
    set box [$inst getBBox]
    set toward [expr {([$box xMin] + [$box xMax]) / 2.0 < $centre ? "east" : "west"}]
    if {[pin_side $inst] ne $toward} {
      lappend faults "[$inst getName] ([$inst getOrient]) has its pins [pin_side $inst]"
    }
  }
  result macros/facing/$kind [expr {$count > 0 && [llength $faults] == 0}] \
    "$count with the pin edge toward the logic[expr {[llength $faults] ? "; [lindex $faults 0]" : ""}]"
}

# partitions in one row along the south, channels between them
if {$level eq "mbalen_rc"} {
  set row {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] in {rc_lookup rc_slice}} {
      lappend row $inst
    }
  }
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  set names [lmap inst $row {$inst getName}]
  set order {u_lookup u_slice0 u_slice1 u_slice2 u_slice3}
  result partitions/order [expr {$names eq $order}] "west to east: $names"
  set widest 0.0
  set narrowest 1e9
  for {set index 1} {$index < [llength $row]} {incr index} {
    set gap [um [expr {[[[lindex $row $index] getBBox] xMin] - [[[lindex $row [expr {$index - 1}]] getBBox] xMax]}]]
    set widest [expr {max($widest, $gap)}]
    set narrowest [expr {min($narrowest, $gap)}]
  }
  result partitions/channels [expr {[llength $row] == 5 && $widest <= $channel_um && $narrowest >= 0}] \
    [format "channels %.2f to %.2f um (at most %.0f, no overlap)" $narrowest $widest $channel_um]
  set south [expr {[llength $row] > 0}]
  foreach inst $row {
    if {[[$inst getBBox] yMin] > [$core yMin] + [$die dy] / 10} {
      set south 0
    }
  }
  result partitions/south $south "partitions stand along the south edge of the core"
}

# scan chains
proc scan_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
      lappend found $iterm
    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_sinks [$out getNet]]
        }
      }
    }
  }
  return $found
}

proc to_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set port [to_port [$out getNet]]
          if {$port ne ""} {
            return $port
          }
        }
      }
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set complete 0
set faults {}
for {set number 0} {$number < [dict get $target chains]} {incr number} {
  set port [$block findBTerm "scan_in\[$number\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "chain $number: no scan_in\[$number\]"
    continue
  }
  set net [$port getNet]
  set last ""
  set length 0
  set ended ""
  while {$length <= $scan_flops + 8} {
    set port_name [to_port $net]
    set sinks [scan_sinks $net]
    if {$port_name ne "" && [llength $sinks] == 0} {
      set ended $port_name
      break
    }
    if {[llength $sinks] != 1} {
      lappend faults "chain $number: [llength $sinks] scan inputs after [expr {$last eq {} ? {the port} : $last}]"
      break
    }
    set sink [lindex $sinks 0]
    set inst [$sink getInst]
    if {[[$inst getMaster] isBlock]} {
      set pin [string map {scan_in scan_out} [[$sink getMTerm] getName]]
      set out [$inst findITerm $pin]
    } else {
      incr length
      set last [$inst getName]
      set out [$inst findITerm QN]
    }
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      lappend faults "chain $number: [$inst getName] drives nothing"
      break
    }
    set net [$out getNet]
  }
  if {$ended ne "scan_out\[$number\]"} {
    if {$ended ne ""} {
      lappend faults "chain $number ends on $ended"
    }
    continue
  }
  if {[string match *sync_stage1* $last]} {
    lappend faults "chain $number ends on the synchronizer first stage $last"
    continue
  }
  incr complete
  incr chained $length
}
result scan/chains [expr {$complete == [dict get $target chains] && [llength $faults] == 0}] \
  "$complete of [dict get $target chains] chains complete (scan_in to scan_out, last flop no first synchronizer stage)[expr {[llength $faults] ? "; [lrange $faults 0 2]" : ""}]"
result scan/flops [expr {$scan_flops > 0 && $chained == $scan_flops}] "$chained of $scan_flops scan flops of this level on a chain"

finish
