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
read_db $build/final.odb
read_spef $build/final_ss.spef
read_constraints 1

set module $::env(MODULE)
write_timing_model -library_name ${module}_$corner -cell_name $module $build/${module}_$corner.lib
