mbalen_rc_MODULE = mbalen_rc
mbalen_rc_SDC ?= constraints/mbalen_rc_flow.sdc

# synthesis
mbalen_rc_BLACKBOXES = rc_lookup rc_slice
mbalen_rc_ABC_DELAY = 1000

# floorplan and power grid
mbalen_rc_FLOORPLAN = flow/floorplan_top.tcl
mbalen_rc_PDN = flow/pdn_top.tcl
mbalen_rc_BLOCKS = build/lookup/rc_lookup build/slice/rc_slice
mbalen_rc_TOP_LAYER = M7

# placement
mbalen_rc_DENSITY = 0.60
mbalen_rc_SCAN_CHAINS = core_clk {4 5} dec_clk {6}
mbalen_rc_SPARES = u_config 20 u_drain 20
