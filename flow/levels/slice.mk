slice_MODULE = rc_slice
slice_SDC ?= constraints/rc_slice_flow.sdc
slice_VIEW_SDC ?= constraints/rc_slice.sdc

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
