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

# Routing. Capacity is kept free on M2 and M3, where detailed routing
# failed at 43% and 52% usage (run R1). M5 and M6 are the only layers over
# the memories, and nets between the tile SRAMs and the band register files
# cross them, so those two keep nearly all of theirs (run R3).
slice_SIGNOFF_SDC = constraints/rc_slice.sdc
slice_LAYER_ADJUST = M2 0.35 M3 0.3 M4 0.2 M5 0.05 M6 0.05
