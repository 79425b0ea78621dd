source flow/common.tcl
open_design $::env(BUILD)/3_pdn.odb

global_placement -timing_driven -routability_driven -density $::env(DENSITY)

# Partial blockages of the floorplan hold global placement's density down;
# the detailed placer would take them for hard ones, so they end here.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

source flow/scan_stitch.tcl
source flow/spares.tcl

write_db $::env(BUILD)/4_gpl.odb
