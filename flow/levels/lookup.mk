lookup_MODULE = rc_lookup
lookup_SDC ?= constraints/rc_lookup_flow.sdc
lookup_VIEW_SDC ?= constraints/rc_lookup.sdc
lookup_CONSTRAINTS = $(lookup_SDC) $(lookup_VIEW_SDC)

# synthesis
lookup_BLACKBOXES =
lookup_ABC_DELAY = 1000

# floorplan and power grid
lookup_FLOORPLAN = flow/floorplan_lookup.tcl
lookup_PDN = flow/pdn_partition.tcl
lookup_BLOCKS =
lookup_TOP_LAYER = M6

# Clock tree tuned as in the slice and the top. The builder's own tree
# clocked the iss_* output registers 62 ps before the scoreboard registers
# that launch into them: setup -65.7 ps at global route and -111.1 ps at
# sign-off (run R4). Tuned, global route read -15.6 ps with hold met at SS
# and FF (run R5).
lookup_CLOCK_TUNE = 1

# placement
lookup_DENSITY = 0.60
lookup_SCAN_CHAINS = core_clk {0 1 2 3}
lookup_SPARES = u_scoreboard 40
# Nets with more than 24 loads get a fanout tree by location
# (flow/fanout_tree.tcl) before the gain repair, as in the slice. In run
# R10 the ECO's setup misses (-52.8 ps at SS at sign-off, 27 endpoints)
# ran through the gain repair's chains of BUFx24 from the scoreboard's
# eligible registers; with the trees (run R11, 353 nets) the ECO's
# extraction read -22.5 ps on 10 endpoints.
lookup_FANOUT_TREE = 24

# Routing. Capacity is kept free on M2 and M3, where detailed routing
# failed at 55% and 51% usage (run R1). With the tag SRAM at the middle of
# the west edge, these settings route without overflow (run R3).
lookup_SIGNOFF_SDC = constraints/rc_lookup.sdc
lookup_LAYER_ADJUST = M2 0.35 M3 0.3 M4 0.25 M5 0.2 M6 0.2
# setup and hold repaired after global route as well as in the ECO stage
lookup_GRT_REPAIR = 1
# resistance left out of the route, as in run R4
lookup_GRT_RES_AWARE = 0

# The ECO stage repairs setup, hold and slew on the extracted routed
# database and routes only the nets it touched. Sign-off of run R5 read
# setup -58.4 ps at SS and 11 pins over the slew limit; the ECO's repair
# met setup at SS with 87 threshold-voltage swaps and 6 larger cells, and
# added 13 hold buffers, but its router stopped in its third pass, 45
# minutes in, on a scan-enable pin left without an access point (DRT-1231,
# run R6). The router now starts again with the wires around such a pin's
# cell removed (flow/route_again.tcl).
lookup_ECO = 1
# New nets get the placement's wire estimate before the extracted
# parasitics replace the rest (as at the top): in run R10 the repair read
# +5.2 ps at SS with wire-load models on its new nets (EST-0027), and the
# extraction after routing -44.3 ps, through a clone of a BUFx24 gain
# buffer whose 19 loads took 141.6 ps. With the estimate, the incremental
# global route stopped on GRT-0703 (a pin without a segment; run R10, as at
# the top in run R9), so the touched nets' guides come from a whole global
# route, as at the top.
lookup_ECO_ESTIMATE = placement
lookup_ECO_GRT = full
# Threshold-voltage swaps after the ECO, on its own extraction
# (flow/post_swap.tcl): the ECO's repair met setup on its estimate (+5.1 ps
# at SS) and its extraction read -22.5 ps, on deep paths from the
# scoreboard into the issue registers (run R11).
lookup_POST_SWAP = 1
