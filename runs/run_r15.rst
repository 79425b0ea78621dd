Runs R14 and R15: the top with its SDC mended, and the slice's ECO again
=======================================================================

Run R14 builds the top again from its floorplan on the lookup's run R11
and the slice's run R12 views, with the flow's SDC mended after run R13
(the registers that take a partition output keep their clock's setup
uncertainty beside their 16 ps of hold uncertainty). It ran to GDS and the
flow's final reports; its sign-off run was left out, since run R15 builds
the top again on a new slice.

Run R15 takes the slice's ECO again on run R12's routed slice, with new
moves, and builds the top again from its floorplan on that slice's views.
The lookup is run R11's: its swap stage ran again under the changed swap
script and gave the same database (the same content of 9_swap.odb,
final.odb, its LEF and its three Liberty views). Every stage ran at 7
threads at the slice and 8 at the top. Extracted figures come from the
flow's final reports (the sign-off SDC on the flow's extraction) and from
``signoff run``.

Run R14: the top with the SDC mended
------------------------------------

Global route read -14.6 ps of setup at SS and -28.1 ps of hold at FF (24
endpoints) after its repair. The detailed route went 7,258, 729, 381, 9, 0
violations. The ECO read -31.7 ps of setup (4 endpoints) and -20.2 ps of
hold at FF (22 endpoints) on the routed extraction; it gave
clkbuf_leaf_14_core_clk_regs three sizes (BUFx8 to BUFx24, 109.8, 93.0 and
84.2 ps at SS before each), put 75 buffers on 82 nets over the slew limit,
swapped 6 cells (+6.7 ps in its own view) and added 49 hold buffers (+5.1
ps). Its whole route went 6,946, 749, 456, 2, 0 violations (34 minutes).
After that route the flow read -6.6 ps of setup at SS on 3 endpoints, -0.8
ps of hold at FF on 3 and 15 pins over the slew limit, up to 381.4 ps at
slice 3's fwr_data[93]; the swaps after it (3) took setup to +5.5 ps. The
final report (func) reads setup +5.5 ps at SS and hold -0.8 ps at FF, from
u_rotation.g_destination[2].data[1], [71] and [72] into slice 2's
rot_in_data pins. The SDC's mend thus took the input FIFO's -24.6 ps of run
R13 away; the hold into the slice and the slew after the ECO's whole route
are mended for run R15 (below). The flow's shift report reads -7.2 ps of
hold at FF from the out_ready and fill_valid ports: the flow times no
register behind a clock gate whose test enable is held at 1, so its port
budgets in shift mode count from another mean than sign-off's, and this
figure was not checked by a sign-off run.

Run R15: the slice
------------------

Changes and what they gained
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold buffers off the paths short of setup (flow/hold_trim.tcl, ECO_TRIM_HOLD)
   Run R12's slice missed setup by 20.9 ps at SS from rot_in_data[79] and
   [80] into u_band.rot_in_q[79] and [80]. Each input had four hold
   buffers (hold9170, hold6399, hold9171 and hold6400 on [79]), all from
   the tree stage's hold repair (3,949 hold buffers there), and the flow
   and sign-off both read +69.9 ps of hold at FF on that path at the end:
   a BUFx2 gives about 50 ps at SS and 25 ps at FF. The ECO now first
   takes out a hold buffer on a path short of setup by 5 ps where the worst
   hold slack through its output, less its largest delay, stays at 5 ps or
   more. A probe on run R12's final database took out three and read +25.6
   ps of setup at SS and +43.6 ps of hold at FF on those inputs. Within
   the incremental global route the first removal stopped the router's
   callback (GRT-0703); the trim now runs before that route starts. In
   this run's ECO it took out 47 hold buffers.

Slew in the ECO (ECO_SLEW, ECO_ESTIMATE placement)
   repair_design now runs in the slice's ECO, the new nets on the
   placement's estimate until they are routed: 34 buffers on 20 nets, most
   at the drain's OAI21x1 output multiplexers, which have no larger size.
   Buffers and inverters still driving loads over the limit would be
   upsized; none were left.

Swaps that cost hold taken back (flow/post_swap.tcl, SWAP_HOLD_GUARD 3)
   The swaps after the ECO took u_drain.out_data_q[101]_reg to SLVT for
   its output's setup, and the flow then read -0.6 ps of hold at FF from
   its QN into a drain register's scan input (+3.9 ps before). A swapped
   cell on the worst hold path of an endpoint under 3 ps of hold now goes
   back to its old master where setup stays met: that register went back,
   and the flow read setup +2.8 ps at SS and hold +3.9 ps at FF.

Figures
~~~~~~~

The ECO: 71 endpoints short of setup at its start, 58 threshold-voltage
swaps, 73 hold buffers, 272 nets changed and 2,401 more under the new
cells routed again; the router went 10,276, 1,685, 1,204, 178, 38, 17, 17,
0 violations (its cap is 16 passes). The swap stage made 31 swaps.

Sign-off (``signoff run signoff/slice.toml --record``): SIGNOFF OPEN, 26
passed, open: ir.

- setup +0.4 ps at SS (output setup, u_drain.out_data_q[101] into
  drn_out_data[101]; +5.9 ps inside the slice), +56.0 ps at TT, +84.2 ps
  at FF; shift +679.2 ps at SS
- hold +21.9 ps at SS, +12.1 ps at TT, +3.9 ps at FF (a drain register's
  scan input)
- slew: no pin over the limit (worst 306.6 ps at SS at
  u_drain.out_data_q[58]_reg/D); clock slew 36.6 ps at TT; port skew
  36.9 ps at SS
- DRC 0 (36 of 160 windows), LVS, routing (0 router violations), equiv,
  rtl, gatesim, bench, coverage and mutants pass
- static drop 0.600% on VDD and 0.581% on VSS at band register file
  u_band.g_group[1].g_bank[1] (116.0, 44.4 um), against its 0.5% share,
  as in run R12 (pending, with the locked register file power)
- power 102.9 mW at TT on the workload; wire 271,524 um; 26,342 cells in
  the final report; cell area 4,138.3 um2

Run R15: the top
----------------

The top was built from its floorplan on the lookup's run R11 and the
slice's run R15 views, with a 20% slew margin in the ECO, the hold trim and
the swap guard on, and the flow's SDC repairing hold into the partitions'
clock pins to 16 ps of uncertainty (commit b661a9a). Floorplan to global
route took 20 minutes, the route 34 (7,629, 679, 410, 9, 0 violations), the
ECO 35 with its whole route (7,610, 700, 350, 4, 0).

Global route read -21.2 ps of setup at SS and -2.3 ps of hold at FF after
its repair, the routed extraction +13.1 ps and -3.8 ps. The ECO removed no
hold buffer, put 229 buffers on 211 nets over the slew limit, found no
setup miss, and added 32 hold buffers. The flow's final report reads setup
+14.2 ps at SS and hold -6.4 ps at FF on 32 endpoints, from the fill_valid
and fill_data inputs into u_fill_path.

Sign-off (``signoff run signoff/mbalen_rc.toml``, once to a scratch folder
and once with ``--record``, whose figures run R15b's record replaced):
SIGNOFF OPEN, open: ir, slack, electrical, levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R13
     - Run R15
   * - setup at SS
     - -24.6 ps, 3 endpoints (input FIFO)
     - -7.2 ps, 1 endpoint (slice 0's rot_out_data[67] into u_rotation)
   * - hold at FF
     - +2.6 ps
     - -8.7 ps, 76 endpoints, TNS -162.2 ps (fill_valid into u_fill_path.port_valid_reg)
   * - pins over the slew limit at SS
     - 16, up to 368.4 ps
     - 9, up to 359.9 ps (slice 3's fwr_data[39])
   * - clock slew at TT, port skew at SS
     - 46.1 ps, 30.0 ps
     - 37.3 ps, 32.1 ps
   * - IR drop in sign-off's check (VDD, VSS)
     - 2.815%, 3.477%
     - 2.815%, 3.477%
   * - DRC, LVS, routing
     - pass
     - pass (0 router violations)
   * - power at TT
     - 436.5 mW
     - 436.4 mW
   * - cells in the final report
     - 21,450
     - 21,245 (102,003 at all levels in sign-off's count)

Two causes lie behind the misses. The setup miss starts inside slice 0:
the partitions' views hold their arcs without on-chip variation (slice 0's
rot_out_data[67] leaves 417.7 ps after the clock in its view, 438.6 ps in
the slice's own timing with its derates), sign-off derates them by 5%, and
the flow's constraints set the partitions to 1.0, so the flow read +14.2 ps
where sign-off reads -7.2 ps. The hold misses come from the port budgets:
they count from the register whose clock arrival is nearest the mean, and
the ECO read its constraints before any parasitics (the placement's
estimate came after them), so it repaired the fill inputs against another
register than the final report's and left -0.3 ps in its own view.

Run R15b: the second ECO on the top
-----------------------------------

A second ECO stage (10_fix) now runs flow/eco.tcl again on the level's
last routed database (9_swap), with the constraints read on the
extraction and the partitions' views derated by 5% as at sign-off, an
incremental route, a 20% slew margin and 8 ps of hold margin. Its first
try stopped in the upsizing on a report name that a procedure could not
see (fixed in commit b7400e5). On run R15's routed top it read -7.2 ps of
setup at SS and -6.4 ps of hold at FF (33 endpoints), as sign-off's
setup and within 2.3 ps of its hold.

The stage put 66 buffers on 77 nets over the slew limit, gave two of its
own repeaters the next size (wire16184 and wire16238, BUFx16f to BUFx24),
swapped one cell for setup and added 154 hold buffers for 150 endpoints
under the margin; 453 nets changed and 2,137 more under the new cells
were routed again. The incremental route went 7,270, 814, 652, 2, 0
violations without a stop on a pin without an access point, and the stage
took 25 minutes at 8 threads. The flow read +9.9 ps of setup at SS and
+6.0 ps of hold at FF after it, with one pin over the slew limit.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run R15
     - Run R15b
   * - setup at SS
     - -7.2 ps
     - +9.9 ps (slice 0's rot_out_data[67] into u_rotation)
   * - hold at FF
     - -8.7 ps, 76 endpoints
     - +6.8 ps (a scan input in u_input_fifo)
   * - hold at TT and SS
     - +8.1 ps, +29.8 ps
     - +18.5 ps, +29.6 ps
   * - pins over the slew limit at SS
     - 9, up to 359.9 ps
     - 1, 324.9 ps at slice 3's fwr_data[64]

Sign-off of run R15b (``signoff run signoff/mbalen_rc.toml --record``):
SIGNOFF OPEN, 26 passed, open: ir, electrical, levels. Slack passes in
both modes at every corner. The one pin over the slew limit is slice 3's
fwr_data[64], driven by wire16396 (BUFx16f), a repeater that this stage
added, which also drives slice 2's pin nearby and reaches slice 3's over a
long wire. Clock slew is 36.6 ps at TT and port skew 31.8 ps at SS. DRC (237
of 1,184 windows), LVS and routing pass. Sign-off's IR check reads 2.815%
(VDD) and 3.477% (VSS) at slice 0's middle, as before (a pending row of
the tool's model). The power is 436.4 mW at TT. The levels check stays
open on the slice's ir.

The project's own checks on run R15b's top with the lookup of run R11 and
the slice of run R15 (``make own-checks``): flat timing passes (func setup
+1.8 ps at SS and hold +3.3 ps at FF, both through a partition pin; shift
hold +7.7 ps at FF), as do scan shift through every chain (the top's in
539 s), four-state on RTL and netlists, the SLVT share (slice 2.6%,
lookup 2.2%, top 1.0%), utilization and channels, and check-ir-spread
(0.717% on VDD, 0.958% on VSS). The IR shares fail on the slice's
0.600%.

A second round of the stage (R15c, not kept)
--------------------------------------------

To clear fwr_data[64], the stage was run once more on its own result, by a
Makefile rule that was then taken out again. It put 25 buffers on 35 nets
over its 20% slew margin and 11 hold buffers, routed 71 changed nets and
807 more under the new cells (4,465, 451, 349, 0 violations), and
sign-off's timing checks (to a scratch folder) read setup +11.1 ps and
hold +7.4 ps, with fwr_data[64] clear, but two other pins over the limit
at every corner: the inputs of the first ECO's repeaters wire9890 (339.7
ps at SS) and wire9810 (334.4 ps), whose long nets the incremental route
took again beside the new cells. The top stays at run R15b.

CI (.ci/run in a fresh clone with an empty HOME) passed 11 of 11 at
commit 4106a29.
