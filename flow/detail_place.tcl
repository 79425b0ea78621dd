source flow/common.tcl
open_design $::env(BUILD)/4_gpl.odb
estimate_parasitics -placement

# buffers from synthesis and the placer are rebuilt as fanout trees. repaired
# for slew alone, scan_en became a chain of 30 buffers that missed by 580 ps
remove_buffers
buffer_ports
repair_design -pre_placement
repair_design

# setup repair by sizing and vt swap; the clock tree is not built yet, so
# this only closes what wires and fanout cost over synthesis
repair_timing -setup -skip_pin_swap -max_passes 5

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(BUILD)/5_place.odb
