source flow/common.tcl

# static drop at typical, where sign-off reads power
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl
foreach lib [concat [cell_libraries TT] $macro_libs] {
  read_liberty $lib
}
foreach block $::env(BLOCKS) {
  read_liberty ${block}_TT.lib
}
set build $::env(BUILD)
read_db $build/final.odb
read_spef $build/final_ss.spef
set ::sdc_mode func
read_constraints 1

# The platform gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# bumps on M9 at the specification's pitch
set_pdnsim_source_settings -bump_dx 40 -bump_dy 40
set reports $build/reports
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type BUMPS -voltage_file $reports/ir_$net.csv -error_file $reports/ir_$net.rpt
}
