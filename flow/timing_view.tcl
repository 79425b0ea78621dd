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
