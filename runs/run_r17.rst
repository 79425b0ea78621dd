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

Top
---

make built the top from its floorplan on the lookup of run R16 and the
slice above (``make gds views``, 12 threads), from 02:31 to 04:48. The
partitions' views at every stage carry sign-off's 5% derate (commit
5db00c1); this is the first top built with it.

- Clock tree stage, at its end: -1.3 ps of setup at SS and -65.3 ps of
  hold at FF.
- Global route: -133.1 ps of setup at SS and -156.3 ps of hold at FF on
  the routed estimate before its repair, -26.5 ps and -8.3 ps after it
  (22,084 cells); no overflow.
- Detailed route: 7,358, 630, 337, 3, 0 violations (25 minutes).
- ECO (9_eco): -18.4 ps of setup at SS and -33.1 ps of hold at FF on the
  routed extraction; 2 hold buffers trimmed, 165 buffers on 158 nets over
  the slew limit, 8 hold buffers; its whole route went 7,667, 782, 437, 8,
  0 (30 minutes). The swap stage took 3 threshold-voltage swaps and found
  no clock gate enable under the margin: +10.5 ps of setup at SS, +1.0
  ps of hold at FF.
- Second ECO (10_fix, partitions derated, constraints read on the
  extraction): no setup miss, 82 buffers on 85 nets over its 20% slew
  margin, 20 hold buffers for 20 endpoints under its 8 ps margin. Its
  incremental route stopped in its third pass on
  u_input_fifo.g_word[5].word[11]_reg/D without an access point (DRT-1231),
  and the stage routed the whole top again: 7,807, 762, 427, 4, 0.
- Final report: setup +14.9 ps at SS, hold +4.4 ps at FF, 22,357 cells.

``signoff run signoff/mbalen_rc.toml --record`` (signoff 1.6d, 12
cores): SIGNOFF OPEN, 26 passed, open: ir, electrical, levels.

- setup +14.9 ps at SS, hold +4.4 ps at FF, in both modes; 19,772 timed
  endpoints
- one pin over the 320 ps slew limit: slice 3's fwr_data[64], 333.9 ps
  at SS, 325.4 ps at TT, 321.1 ps at FF (the pin of run R15b, 324.9 ps)
- clock slew 30.5 ps at TT; port skew 31.4 ps (core_clk) and 30.7 ps
  (dec_clk) at SS
- DRC (237 of 1,184 windows), LVS and routing pass; mutants, bench,
  coverage, gate-level simulation, equivalence and crossings pass
- IR in sign-off's model (each partition's current at its pins'
  middles): 2.816% on VDD and 3.478% on VSS at slice 0's middle (x =
  181.656 um), the tool's pending row, tried again
- power 436.9 mW at TT on the workload, with the partitions at their own
  runs' figures
- levels open while the slice is open on ir

The project's own checks on the final data of the top of run R17, the
lookup of run R16 and the slice of run R17, each run by its make target:

- check-flat-timing: FAIL, 20 passed and 4 failed. func at SS: setup
  -29.4 ps from the top's u_drain.row[2]_reg to slice 3's
  u_drain.row_q[2]_reg (the next path +2.4 ps, from the lookup's
  iss_slot_q[4] into slice 3), hold +2.6 ps. func at FF: hold -3.3 ps
  from slice 2's u_drain.out_data_q[19]_reg into the top's
  u_drain_chain.g_stage[2].data[19]_reg, then -2.1, -1.3, -0.8 and -0.2
  ps from u_rotation.g_destination[1] into slice 1's rot_in_q. Shift mode
  passes (hold +3.5 ps at FF). Sign-off, on the partitions' views, reads
  +14.9 ps and +4.4 ps. A flat report of the setup path (an own sta
  session on the check's set-up, not kept) reads: launch clock 716.2 ps at
  u_drain.row[2]_reg; four hold buffers (hold15296, hold13394, hold15297,
  hold13395, about 110 ps); gain9577 and _09728_; repeaters wire10262,
  wire13626, wire10261, wire17709 and wire10260 (BUFx16f, up to 150.7 ps
  each with their wires) to slice 3; inside slice 3 hold7232 (130.5 ps
  with the wire to it), input3837, hold7233, _30361_ and hold7234 to the
  register's D at 1674.2 ps, against a capture clock of 1694.4 ps (259.4
  ps of it inside the slice), 30 ps of uncertainty and 19.6 ps of setup.
  The cause of the gap to the views has not been traced.
- check-scan-shift (slice, lookup, top), check-four-state (RTL and
  netlist), check-slvt (slice 2.5%, lookup 2.2%, top 0.9%) and
  check-utilization (slice 44.9%, lookup 47.8%, channels 4.32 um): PASS.
- check-ir-spread: PASS, 0.718% on VDD and 0.958% on VSS with each
  partition's current drawn at its pins' crossings with the top's straps.
- check-ir-shares: FAIL on the slice's 0.600% against its 0.5% share; the
  lookup's 0.299%, the top's 0.958% and the top with the slice, 1.558%
  against 3%, pass.

Not run or left open
--------------------

``make signoff`` as one command; the DRC repair's router restart after
a DRT-1231 stop, which no run has met yet; the cause
of the flat timing misses.
