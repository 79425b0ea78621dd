source flow/common.tcl

# One corner a session: with several loaded, the fast view got the slow
# clock-to-output. The views mode leaves out the clock port's driving cell,
# which write_timing_model would count into every arc.
set corner $::env(CORNER)
set ::sdc_mode views
set build $::env(BUILD)
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl
foreach lib [concat [cell_libraries $corner] $macro_libs] {
  read_liberty $lib
}
# The routed views come from the final database and its extraction. The
# early views, on which the top is built while the partitions route, come
# from the global route with the router's wire estimates (VIEW_DB 7_grt).
set view_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "final"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $build}]
read_db $build/$view_db.odb

# The inputs take no driving cell here, which would override the input
# slews at which the checks are measured below.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
read_constraints 1
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
if {$view_db eq "final"} {
  read_spef $build/final_ss.spef
} else {
  estimate_parasitics -global_routing
}

set module $::env(MODULE)
file mkdir $view_dir
set path $view_dir/${module}_$corner.lib
write_timing_model -library_name ${module}_$corner -cell_name $module $path

# The model's setup and hold checks are scalars taken without the derates
# and at one input slew, and the top derates no check. Flat timing of run
# R17 read 53 ps less setup on slice 3's drn_row[2] than its view (-29.4
# ps against +23.4 ps), 22 ps of it the derates and the rest the 180 ps
# slew that the top brought to the pin. Each input's checks are therefore
# measured again here, derated, at each slew of a table, from an input
# delay of 0 with no uncertainty.
set slews {5 20 40 80 160 320}

# Each input is measured against the clock of its checks in the model. An
# input delay with a reference pin can be replaced only on its own clock
# (the sign-off helper stops at any other), so at the top, with core_clk
# and dec_clk, the model names each input's clock.
set clocks [get_clocks *]
set groups [dict create]
if {[llength $clocks] == 1} {
  dict set groups [get_full_name $clocks] [all_inputs -no_clocks]
} else {
  set channel [open $path]
  set pin ""
  foreach line [split [read $channel] \n] {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {related_pin : "([^"]+)";} $line -> related] && $pin ne ""} {
      dict set related_clock $pin $related
    }
  }
  close $channel
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {[info exists related_clock] && [dict exists $related_clock $name]} {
      dict lappend groups [dict get $related_clock $name] $port
    }
  }
}
set inputs {}
set periods [dict create]
dict for {clock ports} $groups {
  set_input_delay 0 -clock $clock $ports
  foreach port $ports {
    lappend inputs $port
    dict set periods [get_full_name $port] [expr {[get_property [get_clocks $clock] period]}]
  }
}
set_clock_uncertainty 0 [all_clocks]
set checks [dict create]
foreach slew $slews {
  set_input_transition $slew $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    set period [dict get $periods $name]
    foreach edge {rise fall} {
      set setup [lindex [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1] 0]
      if {$setup ne "" && [$setup is_check]} {
        dict lappend checks $name,setup,$edge [format %.5f [expr {$period - [$setup slack] * 1e12}]]
      }
      set hold [lindex [find_timing_paths -${edge}_from $port -path_delay min -group_path_count 1] 0]
      if {$hold ne "" && [$hold is_check]} {
        dict lappend checks $name,hold,$edge [format %.5f [expr {-[$hold slack] * 1e12}]]
      }
    }
  }
}

# The model's clock-to-output arcs are its longest paths, which the top
# also reads for hold. The fast view, which carries hold at the top, takes
# the shortest instead: each arc moves by the gap between the shortest and
# the longest path to its output, measured underated at the view's load
# (the top derates delay arcs itself).
set shifts [dict create]
if {$corner eq "FF"} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set longest [lindex [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1] 0]
      if {$longest eq ""} {
        continue
      }
      set late [$longest data_arrival_time]
      set shortest [lindex [find_timing_paths -${edge}_to $port -path_delay min -group_path_count 1] 0]
      if {$shortest ne ""} {
        dict set shifts $name,$edge [expr {([$shortest data_arrival_time] - $late) * 1e12}]
      }
    }
  }
}

# The model's input constraints are also blind to the slew that the top
# brings, so each input pin gets the cell libraries' slew limit: the top's
# repair then buffers its nets up to the pin. Without it the R8 top
# brought 2.35 ns to slice 3's fwr_data[91], which flat timing read as
# 1.1 ns of delay.
set max_transition ""
foreach lib [cell_libraries $corner] {
  set channel [open "|zcat -f $lib"]
  while {[gets $channel line] >= 0} {
    if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $line -> max_transition]} {
      break
    }
  }
  catch {close $channel}
  if {$max_transition ne ""} {
    break
  }
}
if {$max_transition eq ""} {
  error "view: no default_max_transition in the cell libraries"
}
if {$max_transition > [lindex $slews end]} {
  error "view: slew limit $max_transition ps beyond the check table's [lindex $slews end] ps"
}

# rewrite the model
set channel [open $path]
set lines [split [read $channel] \n]
close $channel
set out {}
set pin ""
set type ""
set tables 0
set moved 0
set limits 0
set count [llength $lines]
for {set index 0} {$index < $count} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
    lappend out "${indent}lu_table_template(input_slew) \{" \
      "${indent}  variable_1 : constrained_pin_transition;" \
      "${indent}  index_1(\"[join $slews {, }]\");" "${indent}\}"
  }
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> kind pin]} {
    set type ""
  }
  regexp {timing_type : (\w+);} $line -> type
  if {[regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend out $line "${indent}max_transition : $max_transition;"
    incr limits
    continue
  }
  if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent edge] && $type in {setup_rising hold_rising}} {
    set check [string map {_rising ""} $type]
    set key $pin,$check,$edge
    if {[dict exists $checks $key] && [llength [dict get $checks $key]] == [llength $slews]} {
      lappend out "$indent${edge}_constraint(input_slew) \{" \
        "$indent  index_1(\"[join $slews {, }]\");" \
        "$indent  values(\"[join [dict get $checks $key] {, }]\");"
      incr index
      if {![string match *values* [lindex $lines $index]]} {
        error "view: no values after $line for $key"
      }
      incr tables
      continue
    }
  }
  if {[regexp {^(\s*)cell_(rise|fall)\(template_1\) \{} $line -> indent edge] && $type eq "rising_edge" \
        && [dict exists $shifts $pin,$edge]} {
    lappend out $line [lindex $lines [incr index]]
    set values [lindex $lines [incr index]]
    if {![regexp {^(\s*)values\("([^"]+)"\);} $values -> inner list]} {
      error "view: no values in $pin cell_$edge"
    }
    set shift [dict get $shifts $pin,$edge]
    set shifted {}
    foreach value [split $list ,] {
      lappend shifted [format %.5f [expr {[string trim $value] + $shift}]]
    }
    lappend out "${inner}values(\"[join $shifted {,}]\");"
    incr moved
    continue
  }
  lappend out $line
}
if {$limits == 0} {
  error "view: no input pin in $path"
}
if {$tables == 0} {
  error "view: no input check rewritten in $path"
}
if {$corner eq "FF" && $moved == 0} {
  error "view: no clock-to-output arc moved in $path"
}
set channel [open $path w]
puts -nonewline $channel [join $out \n]
close $channel
puts "view: max_transition $max_transition on $limits input pins and buses, $tables checks over input slews [join $slews {, }] ps, $moved clock-to-output arcs moved to the shortest path"
