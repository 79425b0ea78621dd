# Static IR drop of a level with each macro's current spread along its
# supply pins.
#
# signoff's check ir draws a macro's whole current at one node in the
# middle of each of its supply pin shapes. At the top (run R7) each of
# slice 0's 18 M6 VDD pins carried up to 7.4 mA into the node at the middle
# of the partition, x = 180.576 um; in the slice each band register file's
# current goes to the middles of its 0.096 um M4 bars. A partition's current
# comes up from its own M5 straps, which cross its M6 pins every 5.4 um,
# and its drop under its pins is its own run's; an SRAM draws along its
# bars. This check draws a partition's current at those crossings and an
# SRAM's every 0.54 um along its bars, in equal parts, and otherwise reads
# the level as the check does: the cells' and SRAMs' power from the power
# report of the level's own sign-off run (power/instances.tsv), plus each
# SRAM's figure of the specification (MACRO_MW, as the sign-off
# configuration adds it), each partition's power from its own run
# (report.json, power_mw), the layers' sheet and cut resistances that the
# check prints in its log, and the feed points of the configuration (the
# top) or the level's own supply pins (a partition).
#
# Inputs (environment): ODB, the level's final database; INSTANCES, its
# power/instances.tsv; PARTITIONS, a list of master and report.json, or
# "none"; MACRO_MW, a list of master and mW, or "none"; SOURCES, a file of
# lines "NET x y" in um on M9, or "pins"; NET; LIMIT, the level's share of
# the drop in percent of the supply; OUT, a folder. Prints the worst drop
# of the macros' loads and of the cells, writes it to OUT/NET.txt, and
# fails where it is over LIMIT.

# a database name without the escapes of its brackets, as the power
# report writes it
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

foreach name {ODB INSTANCES PARTITIONS MACRO_MW SOURCES NET LIMIT OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "no $name given"
  }
}
set files {ODB INSTANCES}
if {$::env(SOURCES) ne "pins"} {
  lappend files SOURCES
}
foreach name $files {
  if {![file isfile $::env($name)]} {
    fail "no file $::env($name)"
  }
}
set volts 0.7
set net_name $::env(NET)
file mkdir $::env(OUT)

read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# sheet resistance (ohm per square) of each routing layer and resistance of
# one cut (ohm), as signoff's ir log prints them for this kit
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer value} $ohms {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    fail "no layer $layer"
  }
  $tech_layer setResistance $value
}

# power of every top-level instance, in watts
set power {}
set file [open $::env(INSTANCES)]
gets $file header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  fail "$::env(INSTANCES) does not start with instance ... total_w"
}
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    fail "unparsed line in $::env(INSTANCES): $line"
  }
  dict set power [lindex $fields 0] [lindex $fields end]
}
close $file

# each partition's power, in watts, from its own run
set partition_power {}
foreach {master report} [expr {$::env(PARTITIONS) eq "none" ? {} : $::env(PARTITIONS)}] {
  if {![file isfile $report]} {
    fail "no file $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $text -> mw]} {
    fail "$report gives no power_mw"
  }
  dict set partition_power $master [expr {$mw / 1000.0}]
  puts [format "partition %s: %.2f mW from %s" $master $mw $report]
}

# the specification's power of each SRAM, added to its Liberty power
set macro_mw {}
foreach {master mw} [expr {$::env(MACRO_MW) eq "none" ? {} : $::env(MACRO_MW)}] {
  if {![string is double -strict $mw]} {
    fail "MACRO_MW: $master has no figure"
  }
  dict set macro_mw $master [expr {$mw / 1000.0}]
}

# Masters of loads that draw at one point, one a layer (M4 for the SRAMs'
# bars, M6 for the partitions' pins), placed on a macro's pin. PSM takes an
# instance's power only with a Liberty cell, so the loads have LEF and
# Liberty views, both written here.
set load_layers {M4 M5 M6}
set lef $::env(OUT)/ir_load.lef
set file [open $lef w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach layer $load_layers {
  puts $file "MACRO ir_load_$layer\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.02 BY 0.02 ;"
  foreach {pin use} {VDD POWER VSS GROUND} {
    puts $file "  PIN $pin\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;\n        RECT 0 0 0.02 0.02 ;\n    END\n  END $pin"
  }
  puts $file "END ir_load_$layer"
}
puts $file "END LIBRARY"
close $file
set lib_file $::env(OUT)/ir_load.lib
set file [open $lib_file w]
puts $file "library (ir_loads) {
  delay_model : table_lookup ;
  time_unit : \"1ns\" ;
  voltage_unit : \"1V\" ;
  current_unit : \"1mA\" ;
  pulling_resistance_unit : \"1kohm\" ;
  leakage_power_unit : \"1nW\" ;
  capacitive_load_unit (1, ff) ;
  nom_process : 1 ;
  nom_temperature : 25 ;
  nom_voltage : $volts ;
  voltage_map (VDD, $volts) ;
  voltage_map (VSS, 0) ;"
foreach layer $load_layers {
  puts $file "  cell (ir_load_$layer) {
    area : 0 ;
    pg_pin (VDD) { pg_type : primary_power ; voltage_name : VDD ; }
    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : VSS ; }
  }"
}
puts $file "}"
close $file
read_lef $lef
read_liberty $lib_file
foreach layer $load_layers {
  if {[$db findMaster ir_load_$layer] eq "NULL"} {
    fail "the loads' LEF gave no ir_load_$layer"
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $volts
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# a box of a master's shape where the instance places it
proc placed_box {inst x1 y1 x2 y2} {
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  switch [$inst getOrient] {
    R0 {}
    MX { lassign [list $x1 [expr {$h - $y2}] $x2 [expr {$h - $y1}]] x1 y1 x2 y2 }
    MY { lassign [list [expr {$w - $x2}] $y1 [expr {$w - $x1}] $y2] x1 y1 x2 y2 }
    R180 { lassign [list [expr {$w - $x2}] [expr {$h - $y2}] [expr {$w - $x1}] [expr {$h - $y1}]] x1 y1 x2 y2 }
    default { fail "[$inst getName] has orientation [$inst getOrient]" }
  }
  lassign [$inst getLocation] x y
  return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

# Each macro's loads. A partition: at every crossing of its pins of this
# net with a line every 5.4 um (its own straps' pitch), its power in equal
# parts. An SRAM: every 0.54 um along each of its pins of this net, its
# Liberty power and the specification's in equal parts.
set loads {}
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match ir_load_* [$master getName]]} {
    continue
  }
  set name [$master getName]
  if {[dict exists $partition_power $name]} {
    set watts [dict get $partition_power $name]
    set pitch 5.4
  } elseif {[dict exists $power [plain [$inst getName]]]} {
    set watts [dict get $power [plain [$inst getName]]]
    if {[dict exists $macro_mw $name]} {
      set watts [expr {$watts + [dict get $macro_mw $name]}]
    }
    set pitch 0.54
  } else {
    fail "[$inst getName] ($name) has no power figure"
  }
  set iterm [$inst findITerm $net_name]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $net_name"
  }
  set step [expr {round($pitch * $units)}]
  set points {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $load_layers} {
        fail "[$inst getName]: a pin shape of $net_name on $layer, where no load is drawn"
      }
      lassign [placed_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      # along the shape's longer side, at its middle across
      if {$x2 - $x1 >= $y2 - $y1} {
        set y [expr {($y1 + $y2) / 2}]
        for {set x [expr {$x1 + min($step, $x2 - $x1) / 2}]} {$x < $x2} {incr x $step} {
          lappend points [list $x $y $layer]
        }
      } else {
        set x [expr {($x1 + $x2) / 2}]
        for {set y [expr {$y1 + min($step, $y2 - $y1) / 2}]} {$y < $y2} {incr y $step} {
          lappend points [list $x $y $layer]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    fail "[$inst getName] has no pin shape on $net_name"
  }
  set each [expr {$watts / [llength $points]}]
  set index 0
  foreach point $points {
    lassign $point x y layer
    set load [odb::dbInst_create $block [$db findMaster ir_load_$layer] "ir_load_[$inst getName]_$index"]
    $load setLocation [expr {$x - 10}] [expr {$y - 10}]
    $load setPlacementStatus FIRM
    [$load findITerm $net_name] connect [$block findNet $net_name]
    dict set loads [$load getName] [list [$inst getName] $each]
    incr index
  }
  incr instances
}
puts "$instances macros drawn along their pins, [dict size $loads] load points"

# every instance's power; macros draw through their loads only
set missing 0
set unplaced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $loads $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [lindex [dict get $loads $name] 1]
  } elseif {[[$inst getMaster] isBlock]} {
    psm::set_inst_power $inst [sta::cmd_scene] 0.0
  } elseif {![$inst isPlaced]} {
    incr unplaced
    psm::set_inst_power $inst [sta::cmd_scene] 0.0
  } elseif {[dict exists $power [plain $name]]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $power [plain $name]]
  } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
    incr missing
  } else {
    fail "$name ([[$inst getMaster] getName]) has no power figure in $::env(INSTANCES)"
  }
}
puts "fill, tap and decap cells, without power: $missing; not placed, left out: $unplaced"

# The feed: the level's own supply pins (a partition), or the bump points
# as the net's only pin (the top).
set net [$block findNet $net_name]
if {$::env(SOURCES) eq "pins"} {
  set count 0
  foreach bterm [$net getBTerms] {
    incr count [llength [$bterm getBPins]]
  }
  if {$count == 0} {
    fail "$net_name has no pin to feed it"
  }
  puts "$net_name fed at its $count pins"
} else {
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net ir_source]
  }
  set bpin [odb::dbBPin_create $bterm]
  set m9 [$tech findLayer M9]
  set half [expr {round(0.8 * $units)}]
  set count 0
  set file [open $::env(SOURCES)]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 3} {
      fail "unparsed line in $::env(SOURCES): $line"
    }
    lassign $line which x y
    if {$which ne $net_name} {
      continue
    }
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    odb::dbBox_create $bpin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    incr count
  }
  close $file
  if {$count == 0} {
    fail "no source of $net_name in $::env(SOURCES)"
  }
  $bpin setPlacementStatus FIRM
  puts "$count sources on $net_name"
}

set csv $::env(OUT)/$net_name.voltage.csv
analyze_power_grid -net $net_name -voltage_file $csv

# worst drop among the loads and among the top's own cells
set file [open $csv]
gets $file header
set worst {}
while {[gets $file line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields end]]} {
    fail "unparsed line in $csv: $line"
  }
  lassign $fields inst terminal layer x y voltage
  # a macro's own pin node carries no current here
  set found [$block findInst $inst]
  if {$found ne "NULL" && [[$found getMaster] isBlock] && ![string match ir_load_* $inst]} {
    continue
  }
  set drop [expr {$net_name eq "VSS" ? $voltage : $volts - $voltage}]
  set group [expr {[string match ir_load_* $inst] ? "macro loads" : "cells"}]
  if {![dict exists $worst $group] || $drop > [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $drop $inst $x $y]
  }
}
close $file
if {[dict size $worst] == 0} {
  fail "$csv holds no voltage"
}
set overall 0
dict for {group value} $worst {
  lassign $value drop inst x y
  puts [format "%s: worst %.3f%% (%.1f mV) at %s (%s, %s)" $group [expr {100 * $drop / $volts}] [expr {1000 * $drop}] $inst $x $y]
  set overall [expr {max($overall, $drop)}]
}
set pct [expr {100 * $overall / $volts}]
set file [open $::env(OUT)/$net_name.txt w]
puts $file [format "%s %.3f" $net_name $pct]
close $file
if {$pct > $::env(LIMIT)} {
  puts [format "FAIL  %s  worst drop %.3f%% of the supply, over the level's share of %s%%" $net_name $pct $::env(LIMIT)]
  puts "ir_spread: FAIL"
  exit 1
}
puts [format "PASS  %s  worst drop %.3f%% of the supply (share %s%%)" $net_name $pct $::env(LIMIT)]
puts "ir_spread: PASS"
