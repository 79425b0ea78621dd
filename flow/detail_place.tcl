source flow/common.tcl
open_design $::env(BUILD)/4_gpl.odb
estimate_parasitics -placement

# buffers from synthesis and the placer are rebuilt as fanout trees. repaired
# for slew alone, scan_en became a chain of 30 buffers that missed by 580 ps
remove_buffers
buffer_ports
# a level with FANOUT_TREE builds the trees of its nets with more loads than
# that by location (flow/fanout_tree.tcl), which the gain repair then leaves
# alone
set tree_nets {}
if {$::env(FANOUT_TREE) > 0} {
  source flow/fanout_tree.tcl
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
