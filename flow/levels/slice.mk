slice_MODULE = rc_slice
slice_SDC ?= constraints/rc_slice_flow.sdc
slice_VIEW_SDC ?= constraints/rc_slice.sdc
slice_CONSTRAINTS = $(slice_SDC) $(slice_VIEW_SDC)

# synthesis
slice_BLACKBOXES =
slice_ABC_DELAY = 1000

# floorplan and power grid
slice_FLOORPLAN = flow/floorplan_slice.tcl
slice_PDN = flow/pdn_partition.tcl
slice_BLOCKS =
slice_TOP_LAYER = M6

# placement
slice_DENSITY = 0.60
slice_SCAN_CHAINS = core_clk {0 1 2 3}
slice_SPARES =

# Routing. The slice's first global route (0.5 on M2 down to 0.2 on M6)
# overflowed only vertically, on M3 and M5 under the band register files at
# 40% mean usage, so those two keep their full capacity. Detailed routing
# then found M2 and M3 too full (run R1).
slice_SIGNOFF_SDC = constraints/rc_slice.sdc
slice_LAYER_ADJUST = M2 0.2 M3 0 M4 0.1 M5 0 M6 0.1
