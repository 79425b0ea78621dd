source flow/common.tcl
open_design $::env(BUILD)/3_pdn.odb

global_placement -timing_driven -routability_driven -density $::env(DENSITY)

source flow/scan_stitch.tcl
source flow/spares.tcl

write_db $::env(BUILD)/4_gpl.odb
