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
read_constraints 1
if {$view_db eq "final"} {
  read_spef $build/final_ss.spef
} else {
  estimate_parasitics -global_routing
}

set module $::env(MODULE)
file mkdir $view_dir
write_timing_model -library_name ${module}_$corner -cell_name $module $view_dir/${module}_$corner.lib

# The model's input constraints are scalars, blind to the slew that the
# top brings, so each input pin gets the cell libraries' slew limit: the
# top's repair then buffers its nets up to the pin. Without it the R8 top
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
set path $view_dir/${module}_$corner.lib
set channel [open $path]
set text [read $channel]
close $channel
set count [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $max_transition;" text]
if {$count == 0} {
  error "view: no input pin in $path"
}
set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "view: max_transition $max_transition on $count input pins and buses"
