Run R8: the lookup's timing ECO, the top's power grid and bump feed, and the top rebuilt with its ECO
=====================================================================================================

Run R8 takes the lookup through the ECO stage on its routed database, gives
the top a new grid on M8 and M9 and a feed under bump pads, rebuilds the top
from its floorplan on the lookup's new views and run R6's slice, with the
ECO stage on, and signs every level off again. The slice keeps run R6's
layout: its ECO was tried and stopped (see below).

Changes and what they gained
----------------------------

ECO stage (flow/eco.tcl, flow/route_again.tcl)
   The router starts again when it stops on a pin without an access point
   (DRT-1231), with the wires of the nets around that pin's cell removed,
   up to five times; the DRC repair stage shares this. A new or resized
   cell that finds no place among the locked cells gets the cells within
   5 um (then 20 um) of it freed; hold is repaired to 5 ps beyond the
   uncertainty instead of 10. A level may set its ECO's threads and a cap
   on the router's passes.

   Lookup (run R5's routed database): the repair took setup at SS from
   -58.4 to +7.9 ps with 87 threshold-voltage swaps and 6 larger cells, and
   one hold buffer; 27 nets changed or moved, 334 more under the new cells
   were routed again, and the router ended with no violation after its
   fourth pass (7,288, 1,072, 841 and 18 violations; detailed routing 50
   minutes at 7 threads, the stage 56; no DRT-1231). Extracted again
   after routing: setup +7.9 ps at SS, hold +6.1 ps at FF (build report
   eco_after).

   Slice (run R6's routed database), tried and stopped: the repair took
   setup at SS from -268.8 to -44.6 ps (223 threshold-voltage swaps, 20
   larger cells, 35 clones, 35 buffers on 69 nets over the slew limit, 122
   hold buffers). Three cells found no place among the locked ones; with
   the 393 cells around them freed, 984 nets changed or moved and 4,187
   more lay under the new cells. The incremental global route then ran for
   37 minutes on one thread without ending, as the slice's did in runs R3
   and R4, and was stopped. The slice's ECO stays off (slice_ECO = 0).

Top power grid (flow/pdn_top.tcl) and feed (flow/power_sources.tcl)
   M8 and M9 carry power only, so their straps are now 1.9 um wide, a pair
   every 6 um (the deck allows 2 um), instead of 1.6 um every 20 um. The
   bumps stand at 40 um per net, VDD and VSS interleaved 20 um apart both
   ways, each taken as a 16 um pad that feeds its net's M9 straps under it
   at points 4 um apart; before, one point a bump, with VSS 3.2 um beside
   VDD. Trials on the grid alone with run R7's powers (scripts/ir_spread.tcl
   on the top's power grid stage with the cells removed):

   ====================================== ========== ==========
   grid and feed                           VDD         VSS
   ====================================== ========== ==========
   run R7's grid, one point a bump         9.86%       4.77%
   2 um straps every 6 um, one point       2.08%       3.28%
   the same with M7 every 5.4 um           1.54%       2.57%
   2 um straps every 6 um, 16 um pads      0.90%       1.65%
   1.9 um straps (taken), 16 um pads       0.95%       1.38%
   the same, partitions drawn at centres   4.71%       5.85%
   ====================================== ========== ==========

   The last row draws each partition's current as signoff's IR check does,
   at one node in the middle of each supply pin; the rest draw it along the
   pins. M7 stays at 10.8 um, since it routes the top's signals.

IR drop own check (make check-ir-spread, scripts/ir_spread.tcl)
   signoff's check ir draws a hardened partition's whole current at the
   middle of each of its M6 supply pins (run R7's current file: up to
   7.4 mA along each of slice 0's pins into the node at x = 180.576 um),
   where the partition's own straps draw it every 5.4 um along the pin.
   The check stands in for the top's share (signoff/pending, a 'tool:'
   row): it draws each partition's power, from its own sign-off run, at
   those crossings, and reads the rest as the check does. It fails on a top
   fed at one point and on a missing power report (make
   check-ir-spread-fault). On run R7's top it read 9.91% on VDD and 4.78%
   on VSS. On the slice, with each SRAM's current drawn along its bars, it
   reads 1.61% and 1.70%, above signoff's 1.25% and 1.35%: the slice's
   drop is its grid's. Trials of the slice's grid alone: M5 0.312 um and
   M6 0.544 um straps, 0.87% and 1.21%; straps of today's widths every
   2.7 um instead of 5.4, 0.49% and 0.48% (cells' power left out). Both
   cost routing tracks on M5 and M6, where the slice is most crowded; they
   are for the slice's next rebuild.

The final stage run again (Makefile)
   GNU make 4.4.1 made the final stage's grouped rule (five outputs) again
   whenever two of its outputs were prerequisites, with its key unchanged;
   a small copy of the rules showed it. Rules now name final.odb alone. In
   this run it had already made the slice's and the lookup's final stages
   again (databases the same, GDS streamed again), so their sign-off runs
   follow the top's build.

Results
-------

Slice (run R6's routed database; final stage and GDS made again, see above)
   ``signoff run signoff/slice.toml --record``: SIGNOFF OPEN, 22 passed;
   open: routing (7 violations), lvs (the short), ir (1.25% VDD, 1.35% VSS),
   slack (setup -268.9 ps at SS, 138 endpoints, TNS -15.81 ns; hold -3.3 ps
   at FF, 11 endpoints), electrical (371 pins at SS), as in run R7.

Lookup (ECO on run R5's routed database)
   ``signoff run signoff/lookup.toml --record``: the first run ended SIGNOFF
   FAIL only because its pending slack row no longer failed; with the row
   removed, SIGNOFF OPEN, 25 passed. Setup +7.9 ps at SS, +63.5 ps at TT;
   hold +6.1 ps at FF, +16.1 ps at SS. Open: electrical (11 pins over the
   slew limit at SS and TT, 13 at FF, worst s1_y[15]_reg/SI 368.2 ps), ir
   (0.532%). 29,272 cells placed; power 14.0 mW.

Top (floorplan to GDS on the lookup's R8 views and the slice's R6 views)
   Floorplan to GDS took 145 minutes at 4 threads (7 in routing), of them
   59 in detailed routing and 60 in the ECO. Global route after
   repair read setup -14.9 ps at SS and hold -2.1 ps at FF; extracted after
   routing, setup -181.4 ps at SS and hold -15.8 ps at FF (140 endpoints).
   The ECO inserted 114 buffers on 109 nets over the slew limit, resized 95
   cells (93 threshold-voltage swaps), cloned 8 and added 260 hold buffers;
   its router took 769 changed nets and 2,328 more under the new cells and
   ended with no violation after four passes (15,228, 987, 621, 0).
   Extracted after it: setup -99.9 ps at SS, hold +4.8 ps at FF.

   The first ``signoff run signoff/mbalen_rc.toml --record`` ran beside the
   partitions' runs, which empty their folders first, so it read the
   partitions' power as nothing (top 10.8 mW) and its IR check passed at
   0.634% on that; it ended SIGNOFF FAIL on the pending rows of clocks and
   IR, under which nothing failed. Its levels check found no partition run
   on their GDS yet. The second run, after the partitions' runs:
   SIGNOFF OPEN, 24 passed (equiv, rtl, crossings, macros, lvs, routing,
   clocks, gatesim, mutants, power and the rest); open: ir, drc, slack,
   electrical, levels, each on its pending row. Power 437.5 mW with the
   partitions at their own runs' figures (426.6 mW).
   Setup -99.9 ps at SS (29 endpoints, TNS -0.636 ns, worst from
   u_fill_path.band_data[91]_reg to slice 3's fwr_data[91]), -12.2 ps at
   TT; hold +4.8 ps at FF, +14.0 ps at SS; clock slew 27.9 ps; one pin over
   the slew limit (wire9749/A, 402.4 ps at SS); IR 4.709% on VDD and 5.844%
   on VSS at the partitions' middles (the 'tool:' row), where
   ``make check-ir-spread`` reads 0.945% and 1.377%; one V5 spacing at
   (167.72, 73.77 um); levels open on the partitions' verdicts. 19,823
   cells placed.

Own checks (make own-checks on the final data, and make check-ir-spread)
   Scan shift through every chain of every level, four-state on RTL and
   netlists, SLVT share, utilization and the top's IR drop pass. Flat
   timing fails: func setup -441.1 ps at SS and -203.0 ps at FF, func hold
   +14.0 ps at SS and -8.4 ps at FF through partition pins; shift passes
   (hold +3.9 ps at FF). The IR shares fail on the partitions (slice
   1.354%, lookup 0.532%); the top (1.377%) and the top with the slice
   (2.731%) pass. ``make check-ir-spread-fault`` saw the check fail on a top
   fed at one point and on a missing power report.
