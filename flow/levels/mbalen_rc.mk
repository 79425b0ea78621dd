mbalen_rc_MODULE = mbalen_rc
mbalen_rc_SDC ?= constraints/mbalen_rc_flow.sdc
mbalen_rc_VIEW_SDC ?= constraints/mbalen_rc.sdc
mbalen_rc_CONSTRAINTS = $(mbalen_rc_SDC) $(mbalen_rc_VIEW_SDC)

# synthesis
mbalen_rc_BLACKBOXES = rc_lookup rc_slice
mbalen_rc_ABC_DELAY = 1000

# floorplan and power grid
mbalen_rc_FLOORPLAN = flow/floorplan_top.tcl
mbalen_rc_PDN = flow/pdn_top.tcl
mbalen_rc_BLOCKS = build/lookup/rc_lookup build/slice/rc_slice
# Built on the partitions' routed views. Set to 1, the top is built on the
# early views from their global route (the slice's detailed route takes
# about three hours) and signed off on the routed ones; in run R6 the macros
# check then found the early abstracts 12 items apart from the routed ones,
# and the tree was balanced to the early clock latency.
mbalen_rc_EARLY_VIEWS = 0
mbalen_rc_TOP_LAYER = M7

# clock tree: far leaf sinks split off, the free registers' delay chain
# trimmed and late free registers moved to earlier nets
mbalen_rc_CLOCK_TUNE = 1

# placement
mbalen_rc_DENSITY = 0.60
mbalen_rc_SCAN_CHAINS = core_clk {4 5} dec_clk {6}
mbalen_rc_SPARES = u_config 20 u_drain 20
# Nets with more than 24 loads get a fanout tree by location
# (flow/fanout_tree.tcl) before the gain repair, as in the partitions. Run
# R11's top missed setup by 35.0 ps at SS from u_rotation.select[2]
# through seven BUFx24 of the gain repair in a row.
mbalen_rc_FANOUT_TREE = 24

# routing
mbalen_rc_SIGNOFF_SDC = constraints/mbalen_rc.sdc
mbalen_rc_LAYER_ADJUST = M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2
# setup and hold repaired after global route as well as in the ECO stage
mbalen_rc_GRT_REPAIR = 1
# The router does not weigh resistance here: in run R9 its
# resistance-aware maze stage stopped on GRT-0183 (heap underflow) at its
# second pass, on a repair buffer's net in the band. Setup on the long buses
# is left to the repair after global route and to the ECO.
mbalen_rc_GRT_RES_AWARE = 0

# The ECO stage repairs setup, hold and slew on the extracted routed
# database and routes only the nets it touched. Run R7's top, routed
# without it, read setup -139.0 ps at SS, hold -24.1 ps at FF and 119 pins
# over the slew limit at sign-off, against -17.0 ps and +2.9 ps at global
# route.
# In run R12, with swaps and hold buffers alone (13 buffers) as with every
# move (121 new or resized cells, 251 nets changed), the ECO's router
# stopped on a register pin without an access point
# (u_out_buffer.g_entry[1].entry[47]_reg/D, DRT-1231), and with the wires
# around the register removed it stood at 1,305 violations on clock nets;
# the top of run R12 went to the final stage unrepaired and missed hold by
# 7.0 ps at FF with 71 pins over the slew limit. After such a stop the
# router now routes the whole top again with the guides kept
# (flow/route_again.tcl), and the ECO takes every move again.
mbalen_rc_ECO = 1
mbalen_rc_ECO_MOVES =
# New nets need the placement's estimate, since the R8 top's repair met
# setup on nets without one and read -99.9 ps once they were routed, and a
# whole global route for their guides, since the incremental one stopped on
# GRT-0703 in run R9.
mbalen_rc_ECO_GRT = full
mbalen_rc_ECO_ESTIMATE = placement
# In run R13 the ECO's router stopped on a pin without an access point
# (DRT-1231) in its third pass, as in run R12, and a trial on the R12 top,
# routed again whole in the same session after that stop, stood at 645
# violations after 64 passes. The ECO's wires are all removed and the top
# is routed whole in a session of its own (about 35 minutes at 8 threads).
mbalen_rc_ECO_ROUTE = whole
# Clock buffers whose registers see more than 70 ps at SS (about 52 ps at
# TT, against the 60 ps limit there) take the next larger size in the ECO;
# in run R13 one leaf gave 64.8 ps at TT (flow/eco.tcl).
mbalen_rc_ECO_CLOCK_SLEW = 70
# No load copies: in run R13 both loads over the limit were slice 3's
# fill pins, and their copies stood at the partition's origin on a long
# input net, 0.97 ns at sign-off where the loads had read 330 ps.
mbalen_rc_ECO_SPLIT = 0
# repair_design in the ECO aims 20% under the slew limit: the whole route
# after it gave run R13's rotation loads of slice 3's rot_out_data[119]
# and [114] 355 to 368 ps at sign-off, which the ECO had left alone at 10%;
# on run R13's routed top a repair_design buffered those nets. Buffers and
# inverters that still drive loads over the limit, such as the wire
# repeaters into slice 3's fwr_data[1], [5] and [6] (up to 335.4 ps),
# are then upsized (flow/eco.tcl).
mbalen_rc_ECO_SLEW_MARGIN = 20
# Hold buffers on paths short of setup come out where hold keeps its
# margin without them (flow/hold_trim.tcl), as at the slice.
mbalen_rc_ECO_TRIM_HOLD = 1

# Twelve threads in every stage: make builds the top once both partitions
# are done, and three cores stay free for their sign-off runs.
mbalen_rc_THREADS = 12
mbalen_rc_ROUTE_THREADS = 12
mbalen_rc_ECO_THREADS = 12

# threshold-voltage swaps after the ECO, on its own extraction
# (flow/post_swap.tcl), as at the lookup
mbalen_rc_POST_SWAP = 1
# and swaps that cost hold taken back, as at the slice
mbalen_rc_SWAP_HOLD_GUARD = 3

# A second ECO on the swapped database (flow/eco.tcl as 10_fix), with the
# constraints read on its extraction: run R15's ECO read them before any
# parasitics, repaired the fill ports' hold against another reference
# register than the final report's, and the final report read -6.4 ps of
# hold at FF on 32 endpoints at fill_valid and fill_data, with 9 pins over
# the slew limit after the ECO's whole route (up to 359.9 ps at slice 3's
# fwr_data[39]). Its route is incremental, routing the whole top again
# only after a stop on DRT-1231, and hold is repaired to 8 ps beyond the
# uncertainty against the drift of such a route. The stage also derates
# the partitions' views as sign-off does. On run R15's top (run R15b) its
# route went to 0 violations without a restart, and sign-off read setup
# +9.9 ps at SS, hold +6.8 ps at FF and one pin over the slew limit.
mbalen_rc_FIX = 1
mbalen_rc_FIX_ROUTE = incremental
mbalen_rc_FIX_SLEW_MARGIN = 20
mbalen_rc_FIX_HOLD_MARGIN = 8

# A last patch on the second ECO's database (flow/patch.tcl). Threshold-
# voltage swaps where setup comes within 12 ps: the views time a path
# launched in a partition from a clock pin without slew, and flat timing of
# run R18 read 7.4 ps less setup than sign-off on slice 3's drn_out_valid
# (-9.8 against -2.4 ps at SS). Repeaters on partition pins within 5% of
# the slew limit: slice 3's fwr_data[64] read 324.9 ps at sign-off in run
# R15b and 333.9 ps in run R17, from a BUFx16f above slice 2 that also
# drives slice 2's pin.
mbalen_rc_PATCH = 1
mbalen_rc_PATCH_SETUP_MARGIN = 12
mbalen_rc_PATCH_HOLD_GUARD = 3
mbalen_rc_PATCH_SLEW_MARGIN = 5
