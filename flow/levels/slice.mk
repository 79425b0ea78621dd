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

# clock tree: far leaf sinks split off, the free registers' delay chain
# trimmed and late free registers moved to earlier nets
slice_CLOCK_TUNE = 1

# placement
slice_DENSITY = 0.60
slice_SCAN_CHAINS = core_clk {0 1 2 3}
slice_SPARES =
# Nets with more than 24 loads get a fanout tree by location
# (flow/fanout_tree.tcl) before the gain repair. In run R6 the gain repair
# strung the drain beat select's 140 loads on four BUFx24 in a row, each
# load group spread over the whole slice, which read -268.9 ps at SS once
# routed; on R6's global placement the trees (128 nets, the scan enable's
# 4,403 loads among them, 1,031 buffers) took the placed wire length from
# 241,617 to 208,915 um and the repair's added area from 6.3% to 3.6%, with
# no setup miss left at placement (run R10).
slice_FANOUT_TREE = 24

# Routing. Capacity is kept free on M2 and M3, where detailed routing
# failed at 34% and 52% of their tracks (run R1). M5 and M6 are the only
# layers over the memories, and the nets between the tile SRAMs and the band
# register files cross them, so those two keep all of theirs. With 0.05 on
# M5 and M6 and 0.3 on M3, global route had not cleared its overflow after
# 220 extra iterations (run R3).
slice_SIGNOFF_SDC = constraints/rc_slice.sdc
slice_LAYER_ADJUST = M2 0.3 M3 0.25 M4 0.15 M5 0 M6 0
# No repair after global route: the incremental route after it did not
# converge in 40 minutes (runs R3, R4), and a second whole route after it
# stood at extra iteration 64 of 100 after 40 minutes (run R4), while the
# first route converged in 10. Setup, hold and slew wait for the ECO stage.
slice_GRT_REPAIR = 0
# the router weighs resistance (see flow/global_route.tcl)
slice_GRT_RES_AWARE = 1

# The slice's detailed route, the longest stage, runs at 7 threads beside
# the top's 8: at 8 (run R5) its 32 passes took 218 minutes, at 14
# (run R6, alone) 183.
slice_ROUTE_THREADS = 7
# passes of the detailed router, capped: in run R5 the route stood at 7
# violations after its 32nd pass (218 minutes at 8 threads) and at 6 from
# its 36th to its 46th; the violations left are repaired by the DRC repair
# stage on the routed database (flow/drc_repair.tcl)
slice_ROUTE_END_ITER = 32

# The ECO stage repairs on the extracted routed database and routes only
# the nets it touched. On the R6 slice, repair alone (without routing) took
# setup at SS from -268.8 to -44.6 ps with 223 threshold-voltage swaps, 20
# larger cells, 35 clones and 35 buffers on 69 nets over the slew limit,
# among them the drain's scan-enable nets at up to 1.27 ns.
# Run R8 ran this stage on the R6 slice, and its incremental global route
# stood in its congestion passes after 37 minutes (5,171 nets to route, as
# in runs R3 and R4). Run R9 took the touched nets' guides from a whole
# global route instead (5 minutes, overflow 110 left to the router): the
# repair moved 297 loads of 38 gain buffers' nets over the slew limit to
# copies, 5 cells found no place and 897 around them were freed, and 5,784
# nets were routed again. The detailed router stood at 58,244, 32,204,
# 30,216, 28,015 and 27,504 violations after its first five passes (about
# 14 minutes each at 8 threads) and was stopped. The stage stays off, and
# the slice waits for a rebuild with the drain's gain buffering and grid
# mended before its route.
# Run R10 took the ECO with threshold-voltage swaps alone (ECO_MOVES
# swap), which move no cell and route nothing, and left hold 18.3 ps short
# at FF on 19 endpoints. Run R11 adds hold buffers (ECO_MOVES swap_hold):
# 103 buffers, 319 nets changed and 2,369 more under the new cells, routed
# from guides of the incremental global route, since with a whole global
# route the swaps stopped in the router's callback (Signal 11, as in run
# R10). Its router ended at 13 violations after 16 passes, and hold at FF
# read +0.2 ps.
slice_ECO = 1
slice_ECO_MOVES = swap_hold
# Run R12's ECO (swaps and hold buffers) left setup 20.9 ps short at SS on
# rot_in_data[79] and [80], where the tree's hold repair had put four hold
# buffers on each input with 69.9 ps of hold to spare at FF, and 15 pins
# over the slew limit. The ECO now takes out such hold buffers first
# (ECO_TRIM_HOLD; on run R12's final database three went and setup read
# +25.6 ps at SS with hold +43.6 ps at FF on the same inputs) and repairs
# slew (ECO_SLEW), the new nets with the placement's wire estimate until
# they are routed (ECO_ESTIMATE).
slice_ECO_TRIM_HOLD = 1
slice_ECO_SLEW = 1
slice_ECO_ESTIMATE = placement
# seven threads, beside the top's eight
slice_ECO_THREADS = 7
# threshold-voltage swaps after the ECO, on its own extraction
# (flow/post_swap.tcl), for the ports' paths that the ECO left up to
# 19.1 ps short at SS (run R11)
slice_POST_SWAP = 1
# Swaps on the worst hold path of an endpoint under 3 ps of hold slack go
# back where setup stays met (flow/post_swap.tcl): in run R13 one register
# taken to SLVT for setup left hold at FF 0.6 ps short on a scan input,
# and with it back setup read +2.8 ps and hold +3.9 ps in the flow.
slice_SWAP_HOLD_GUARD = 3
# The ECO's router also takes the seven violations that the capped route
# left, where that route stood still from its 32nd pass on: capped at 16
# passes.
slice_ECO_END_ITER = 16
# The DRC repair stage routes again the wires at the violations that the
# ECO's router left (flow/drc_repair.tcl); after a stop on a pin without an
# access point (DRT-1231), which stopped it four times in a row on run R6's
# seven violations, it clears the wires of the named pin's cell and starts
# the router again. On run R16's one short on M3 between VDD and
# a drain slot's gated clock (run R17), its router, with the wires of 24
# nets around the short removed, read 637, 468, 451, 109, 78, 39, 25, 25,
# 4, 4, 2, 2 and then 1 violation in each of its next nine passes, and was
# stopped after 21 passes and 1 h 53 at 7 threads. The stage takes out the
# VDD via stack whose M3 pad the gated clock's wire touches instead
# (flow/supply_short.tcl): the M2 rail and the M5 strap keep their other
# stacks.
slice_DRC_REPAIR = supply
