source flow/common.tcl
open_design $::env(BUILD)/4_gpl.odb
estimate_parasitics -placement

# buffers from synthesis and the placer are rebuilt as fanout trees. repaired
# for slew alone, scan_en became a chain of 30 buffers that missed by 580 ps
remove_buffers
buffer_ports
# a level with SCAN_TREE builds the scan enable's tree by location, which
# the gain repair then leaves alone
set tree_nets {}
if {[info exists ::env(SCAN_TREE)] && $::env(SCAN_TREE) eq "1"} {
  source flow/scan_enable_tree.tcl
}
repair_design -pre_placement
foreach net $tree_nets {
  $net setDoNotTouch 0
}
repair_design

# setup repair by sizing and vt swap; the clock tree is not built yet, so
# this only closes what wires and fanout cost over synthesis
repair_timing -setup -skip_pin_swap -max_passes 5

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(BUILD)/5_place.odb
