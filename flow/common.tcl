set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# cell libraries at SS (0.63 V, 100 C), the flow's worst case
set vts {L R SL}
set primary_vt L
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vts {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# corner is SS, TT or FF
proc cell_libraries {corner} {
  set libs {}
  foreach vt $::vts {
    foreach group {AO OA SIMPLE} {
      lappend libs $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    lappend libs $::lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend libs $::lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $libs
}
set cell_libs [cell_libraries SS]
set seq_lib $lib_dir/asap7sc7p5t_SEQ_${primary_vt}VT_SS_nldm_220123.lib

# macros, with a typical view only
set macros {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach macro $macros {
  lappend macro_lefs $platform/lef/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

# hardened partitions of the top, from their own routed runs
set block_lefs {}
set block_libs {}
foreach block $::env(BLOCKS) {
  lappend block_lefs $block.lef
  lappend block_libs ${block}_SS.lib
}

# the smallest drives crowd the pins, every flop needs a scan twin, and
# latches and clock gates come only from instances in the rtl
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

set tie_low  TIELOx1_ASAP7_75t_$primary_vt
set tie_high TIEHIx1_ASAP7_75t_$primary_vt
set buffer   BUFx2_ASAP7_75t_$primary_vt
set tap      TAPCELL_ASAP7_75t_$primary_vt
set site     asap7sc7p5t

proc read_libraries {} {
  set_thread_count $::env(THREADS)
  source $::platform/liberty_suppressions.tcl
  foreach lib [concat $::cell_libs $::macro_libs $::block_libs] {
    read_liberty $lib
  }
}

# the stages from the clock tree on repair setup at ss and hold at ss and
# ff, with the macros' typical views in both corners
proc read_corner_libraries {} {
  set_thread_count $::env(THREADS)
  source $::platform/liberty_suppressions.tcl
  define_corners ss ff
  foreach corner {ss ff} {
    set name [string toupper $corner]
    foreach lib [concat [cell_libraries $name] $::macro_libs] {
      read_liberty -corner $corner $lib
    }
    foreach block $::env(BLOCKS) {
      read_liberty -corner $corner ${block}_$name.lib
    }
  }
}

proc open_design {odb {corners 0} {tree 0}} {
  if {$corners} {
    read_corner_libraries
  } else {
    read_libraries
  }
  read_db $odb
  read_constraints $tree
  set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
}

proc read_constraints {{tree 0}} {
  set_dont_use $::dont_use
  source $::platform/setRC.tcl

  # the tree's wires run on m5, not on the platform's average clock layer
  set_wire_rc -clock -layer M5

  set ::clock_tree_built $tree
  read_sdc $::env(SDC)

  # 5% ocv, and 10% on the macros that have only a typical view
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  foreach macro $::macros {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells] > 0} {
      set_timing_derate -cell_delay -early 0.90 $cells
      set_timing_derate -cell_delay -late 1.10 $cells
    }
  }

  # A partition's view holds its arcs without derates (timing_view.tcl
  # writes them underated), so the views take the 5% above, as at sign-off.
}

# pins of the groups in order, by bit within a group, spread evenly between
# two coordinates of one edge and set on the layer's tracks
proc place_pin_row {edge layer from to groups} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  set pins {}
  foreach pattern $groups {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $pins} {
        lappend group $name
      }
    }
    lappend pins {*}[lsort -dictionary $group]
  }
  if {[llength $pins] == 0} {
    error "pins: nothing matches $groups"
  }

  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
    set size {0.024 0.24}
  } else {
    set tracks [$grid getGridY]
    set size {0.24 0.024}
  }
  set step [expr {($to - $from) / [llength $pins]}]
  set index 0
  foreach name $pins {
    set want [expr {round(($from + ($index + 0.5) * $step) * $units)}]
    set track [lindex $tracks [lsearch -sorted -integer -bisect $tracks $want]]
    set along [expr {double($track) / $units}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($units) - 0.12}]] }
      south { set location [list $along 0.12] }
      east  { set location [list [expr {[$die xMax] / double($units) - 0.12}] $along] }
      west  { set location [list 0.12 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

proc check_pins {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      error "pins: [$bterm getName] is not placed"
    }
  }
}

proc find_macros {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# standard cells without taps, and macro outlines, in um2
proc design_areas {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

proc add_macro_halos {x y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set x [expr {round($x * $units)}]
  set y [expr {round($y * $units)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      odb::dbBox_create $inst $x $y $x $y
    }
  }
}
