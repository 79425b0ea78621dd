source flow/common.tcl
open_design $::env(BUILD)/$::env(ROUTED).odb

# every row filled, decaps first, in each vt so that a gap takes the fill of
# its neighbours' implant
set fillers {}
foreach vt $vts {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${kind}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# database, DEF and netlists before extraction, which drops the router's patches
set build $::env(BUILD)
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_physical.v

# asap7 has one set of rules, so both corners carry the same parasitics
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final_ss.spef
file copy -force $build/final_ss.spef $build/final_ff.spef
