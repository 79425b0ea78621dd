Run R17: the slice's short and fill gate, and the top on the mended RTL
======================================================================

Run R17 starts from run R16's databases. The slice is taken from its ECO
stage's database (9_eco) on; the lookup's stages repeat run R16's; the top
is built from its floorplan on both.

Slice
-----

The swap stage (flow/post_swap.tcl) gained one step: a clock gate whose
enable still misses setup by the repair's 5 ps margin after the swaps is
taken to SLVT, since the flow bars clock gates from the repair. It made
run R16's 47 swaps again and then took u_tile.u_fill_gate.u_icg from
ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL: its enable went from -1.4 to
+6.6 ps, the worst setup from -1.4 to +0.5 ps (drn_out_data[120]), and
the worst hold at FF from 0.4 to 0.3 ps.

The one short that run R16's ECO left, on M3 between VDD and
u_drain.g_bank[1].g_slot[3].u_gate.gated_clk, lies 3 nm deep on the left
edge of the M3 pad of the VDD via stack that joins the M2 rail at y =
60.21 um to the M5 strap at x = 101.47 um. The DRC repair stage
(flow/drc_repair.tcl), which now restarts its router in a session of its
own after a stop on a pin without an access point, removed the wires of
the short's net and 23 nets around it, and its router read 637, 468, 451,
109, 78, 39, 25, 25, 4, 4, 2, 2 and then 1 violation in each of nine
passes; it was stopped after 21 passes and 1 h 53 at 7 threads. The
stage's new mode (flow/supply_short.tcl, DRC_REPAIR = supply) takes out
the supply's via stack at such a short instead: here V2, the M3 pad, V3
and V4 of that one crossing. The rail and the strap keep their other
stacks. The slice's LEF and its three Liberty views came out byte for byte
as those written from the database before the stack was taken out.

The final report reads setup +0.5 ps at SS and hold +0.3 ps at FF, with
26,276 cells.

``signoff run signoff/slice.toml --record``: SIGNOFF OPEN, 26 passed,
open: ir. Setup +1.2 ps at SS, hold +0.3 ps at FF; routing, LVS and DRC
(36 of 160 windows) pass, and so do the bench, gate-level simulation,
coverage, mutants and the rest. The static drop reads 0.59986% on VDD and
0.581% on VSS at band register file u_band.g_group[1].g_bank[1] (116.0,
44.4 um), against the slice's 0.5% share (pending as before). Power 102.9
mW at TT.

Lookup
------

The swap stage ran again (its script changed) and found no clock gate
enable under the margin; its database came out byte for byte as run R16's,
so no later stage ran again and run R16's sign-off stands.
