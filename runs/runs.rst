Runs
====

One row per run that reached a stage of the flow. Slack is setup at SS
(0.63 V, 100 C) with 5% on-chip variation and 10% on the SRAM views, with
ideal clocks up to placement and the built tree after it, from global
route's wire estimates where the stage reached is routing. Hold is the worst
of SS and FF. Hold, overflow and DRC are not measured before the clock tree
and routing. Area is the core area. Cells exclude taps and end caps, and
from the clock tree on include clock and hold buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - SLICE_PIXELS
     - Stage reached
     - Cells (synthesis / placed)
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Core area (um2)
     - Record
   * - P1-slice
     - slice
     - 32
     - placement
     - 20,870 / 23,239
     - +59.7
     - 0
     - not run
     - not run
     - not run
     - 14,822
     - first_placement
   * - P1-lookup
     - lookup
     - 32
     - placement
     - 23,391 / 24,377
     - -325.2
     - -218,256
     - not run
     - not run
     - not run
     - 9,197
     - first_placement
   * - P1-top
     - mbalen_rc
     - 32
     - placement
     - 14,328 / 16,236
     - -119.5
     - -1,091
     - not run
     - not run
     - not run
     - 113,940
     - first_placement
   * - P2-slice16
     - slice
     - 16
     - placement
     - 18,743 / 21,030
     - -18.5
     - -46
     - not run
     - not run
     - not run
     - 14,247
     - first_placement
   * - P3-slice
     - slice
     - 16
     - placement
     - 18,668 / 20,944
     - -19.7
     - -97
     - not run
     - not run
     - not run
     - 14,247
     - placement_timing
   * - P3-lookup
     - lookup
     - 16
     - placement
     - 23,932 / 25,217
     - -10.3
     - -16
     - not run
     - not run
     - not run
     - 9,238
     - placement_timing
   * - P3-top
     - mbalen_rc
     - 16
     - placement
     - 12,139 / 13,373
     - +5.2
     - 0
     - not run
     - not run
     - not run
     - 110,387
     - placement_timing
   * - R1-slice
     - slice
     - 16
     - detailed route, stopped
     - 18,668 / 25,933
     - -13.7
     - -46
     - -42.5 (FF)
     - 0
     - 20,832 after pass 0
     - 14,247
     - clock_tree_and_routing
   * - R1-lookup
     - lookup
     - 16
     - detailed route, stopped
     - 23,515 / 28,400
     - -13.8
     - -78
     - +2.4 (FF)
     - 0
     - 38,684 after pass 0
     - 9,197
     - clock_tree_and_routing
   * - R1-top
     - mbalen_rc
     - 16
     - detailed route, stopped
     - 12,259 / 17,383
     - -25.2
     - -89
     - -38.5 (FF)
     - 0
     - 7,695 after pass 0
     - not recorded
     - top_clock_tree
   * - R2-trial-lookup
     - lookup
     - 16
     - global route, overflow
     - 23,515 / not recorded
     - not recorded
     - not recorded
     - not recorded
     - 208 edges
     - not run
     - at 38% starting utilization
     - clock_tree_and_routing
   * - R3-lookup
     - lookup
     - 16
     - GDS, views, whole sign-off run
     - 23,515 / 27,875
     - -100.9 (extracted)
     - -1,889
     - -34.1 (FF)
     - 0
     - 0 after pass 8
     - 9,197
     - floorplan_round_r3
   * - R3-slice
     - slice
     - 16
     - global route, stopped
     - 18,668 / 26,993
     - -23.1 (repair, before legalization)
     - not recorded
     - -50.1 (FF, before repair)
     - 0, then not cleared after repair
     - not run
     - 14,247
     - floorplan_round_r3
   * - R4-lookup
     - lookup
     - 16
     - GDS, views, whole sign-off run
     - 23,515 / 28,543
     - -111.1 (extracted)
     - -1,383
     - +6.2 (FF)
     - 0
     - 0 (counts 15,236, 3,514, 3,101, 144, 13, 0; 2 h 05 at 7 threads)
     - 9,197
     - run_r4
   * - R5-lookup
     - lookup
     - 16
     - GDS, views, whole sign-off run
     - 23,515 / 29,224
     - -58.4 (extracted)
     - -1,297
     - +3.3 (FF)
     - 0
     - 0 (counts 15,217, 3,593, 3,388, 187, 28, 7, 7, 0; 1 h 27 at 7 threads)
     - 9,197
     - run_r5
   * - R5-slice
     - slice
     - 16
     - detailed routing, stopped (6 violations after 46 passes)
     - 18,668 / 25,980
     - -62.8 (global route)
     - -763
     - -0.1 (FF, global route)
     - 0
     - 6 after 46 passes, stopped (23,577 after the first; 5 h at 8 threads)
     - 14,247
     - run_r5
   * - R5-top
     - mbalen_rc
     - 16
     - detailed route on the partitions' early views
     - 12,262 / 19,816
     - -31.8 (global route)
     - -96
     - -5.6 (FF, global route)
     - 0
     - 0 (counts 9,715, 828, 430, 4, 1, 1, 0; 46 min at 7 threads)
     - 110,321
     - run_r5
   * - R6-slice
     - slice
     - 16
     - GDS, views, whole sign-off run (SIGNOFF FAIL)
     - 18,668 / 25,980
     - -268.9 (sign-off, SS)
     - -15,810
     - -3.3 (FF)
     - 0
     - 7 after the cap of 32 passes (3 h 03 at 14 threads); sign-off DRC passed on its sampled windows
     - 14,247
     - run_r6
   * - R6-lookup
     - lookup
     - 16
     - R5's route finished and streamed again, whole sign-off run (SIGNOFF OPEN)
     - 23,515 / 29,224
     - -58.4 (sign-off, SS)
     - -1,297
     - +3.3 (FF)
     - 0
     - 0
     - 9,197
     - run_r6
   * - R6-top
     - mbalen_rc
     - 16
     - GDS on the routed views, whole sign-off run (SIGNOFF FAIL)
     - 12,262 / 19,816
     - -115.2 (sign-off, SS)
     - -1,782
     - -21.7 (FF)
     - 0
     - 0 in the router; 1 V5 spacing at sign-off
     - 110,321
     - run_r6
   * - R7-top
     - mbalen_rc
     - 16
     - synthesis to GDS on the routed views, whole sign-off run (SIGNOFF FAIL on three pending rows that no longer fail)
     - 12,231 / 19,146 (global route)
     - -139.0 (sign-off, SS)
     - -3,741
     - -24.1 (FF)
     - 0
     - 0 in the router; 1 V5 spacing at sign-off
     - 110,321
     - run_r7
   * - R8-lookup
     - lookup
     - 16
     - timing ECO on run R5's routed database, GDS, views, whole sign-off run (SIGNOFF OPEN)
     - 23,515 / 29,272
     - +7.9 (sign-off, SS)
     - 0
     - +6.1 (FF)
     - 0
     - 0 (ECO route: 7,288, 1,072, 841, 18, 0; 50 min at 7 threads)
     - 9,197
     - run_r8
   * - R8-top
     - mbalen_rc
     - 16
     - floorplan to GDS with the new power grid and the timing ECO, on R8's lookup and R6's slice, whole sign-off run
     - 12,231 / 19,823
     - -99.9 (sign-off, SS)
     - -636
     - +4.8 (FF)
     - 0
     - 0 in the router; 1 V5 spacing at sign-off
     - 110,321
     - run_r8
   * - R9-lookup
     - lookup
     - 16
     - timing ECO on run R5's routed database again, with the slew repair for gain-buffered nets, GDS, views, whole sign-off run (SIGNOFF OPEN on IR alone)
     - 23,515 / 29,228
     - +6.7 (sign-off, SS)
     - 0
     - +6.0 (FF)
     - 0
     - 0 (ECO route, 64 min at 7 threads)
     - 9,197
     - run_r9
   * - R9-slice
     - slice
     - 16
     - timing ECO on run R6's routed database with guides from a global route of the unrouted nets; stopped in detailed routing
     - 18,668 / 25,980 (before the ECO)
     - +5.0 (the ECO's estimate, before routing)
     - n/a
     - n/a
     - 110 (left to the router)
     - 27,504 after five passes, stopped
     - 14,247
     - run_r9
   * - R9-top
     - mbalen_rc
     - 16
     - floorplan to GDS on the lookup's R9 views and the slice's R6 layout with slew-limited views, ECO, two whole sign-off runs (SIGNOFF FAIL on the clocks check, then SIGNOFF OPEN with its pending row)
     - 12,231 / 20,599
     - -99.6 (sign-off, SS)
     - -1,641
     - +0.5 (FF)
     - 0
     - 0 in the route; 1,006 after the ECO's route (double-spacing clock nets); 1 V5 spacing at sign-off
     - 110,321
     - run_r9
   * - R10-slice
     - slice
     - 16
     - rebuilt from the power grid with fanout trees by location and straps every 2.7 um, ECO by threshold-voltage swaps alone, GDS, views, whole sign-off run (SIGNOFF OPEN)
     - 18,668 / 26,749 (final report)
     - -19.8 (sign-off, SS)
     - -26.7
     - -18.3 (FF)
     - 0
     - 11 after the cap of 32 passes (2 h 52 at 8 threads), all M6 shorts
     - 14,247
     - run_r10
   * - R10-lookup
     - lookup
     - 16
     - rebuilt from the power grid with straps every 2.7 um, ECO with the placement's estimate on new nets and guides from a whole global route, GDS, views, whole sign-off run (SIGNOFF OPEN)
     - 23,515 / 30,071 (final report)
     - -52.8 (sign-off, SS)
     - -398.6
     - +5.6 (FF)
     - 0
     - 0 (route 1 h 28 and ECO route at 7 threads)
     - 9,197
     - run_r10
   * - R11-lookup
     - lookup
     - 16
     - rebuilt from placement with fanout trees by location, ECO, threshold-voltage swaps on the ECO's extraction, GDS, views, whole sign-off run (SIGNOFF PASS)
     - 23,515 / 30,791 (final report)
     - +5.0 (sign-off, SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0 (route 1 h 41 and ECO route at 7 threads)
     - 9,197
     - run_r11
   * - R11-slice
     - slice
     - 16
     - ECO with threshold-voltage swaps and 103 hold buffers on run R10's route, swaps on the ECO's extraction, GDS, views, whole sign-off run (SIGNOFF OPEN)
     - 18,668 / 26,852 (final report)
     - -20.3 (sign-off, SS)
     - -29.6
     - +0.2 (FF)
     - 0
     - 13 at the ECO router's cap of 16 passes (11 M6 shorts, 2 M4 spacings)
     - 14,247
     - run_r11
   * - R11-top
     - mbalen_rc
     - 16
     - synthesis to GDS on the current RTL and the partitions' run R10 views, ECO, whole sign-off run (SIGNOFF OPEN)
     - 12,102 / 20,798 (final report)
     - -35.0 (sign-off, SS)
     - -339
     - -6.5 (FF)
     - 0
     - 0 in the route and in the ECO's route
     - 110,321
     - run_r11
   * - R12-slice
     - slice
     - 16
     - rebuilt from the floorplan with 12.96 um register file columns, ECO with threshold-voltage swaps and 76 hold buffers, swaps on the ECO's extraction, GDS, views, whole sign-off run (SIGNOFF OPEN)
     - 18,668 / 26,874 (final report)
     - -20.9 (sign-off, SS)
     - -34.7
     - +4.5 (FF)
     - 0
     - 0 (route 1 h 43 and ECO route at 7 threads)
     - 14,452
     - run_r12
   * - R12-top
     - mbalen_rc
     - 16
     - floorplan to GDS on the partitions' run R11 views, with fanout trees and the tree's late and port registers hung; no ECO; whole sign-off run (SIGNOFF OPEN; rtl and equiv open on 11 registers hung outside their clock gate)
     - 12,102 / 21,354 (final report)
     - -19.4 (sign-off, SS)
     - -38.7
     - -7.0 (FF)
     - 0
     - 0 in the route (33 minutes at 8 threads)
     - 110,321
     - run_r12
   * - R13-top
     - mbalen_rc
     - 16
     - floorplan to GDS on the lookup's run R11 and the slice's run R12 views, the tree keeping registers behind their own clock gate; ECO with every move, a larger leaf clock buffer and the whole top routed again; whole sign-off run (SIGNOFF OPEN: slack, electrical, ir, levels)
     - 12,102 / 21,450 (final report)
     - -24.6 (sign-off, SS)
     - -32.3
     - +2.6 (FF)
     - 0
     - 0 in the route (29 minutes) and in the ECO's whole route (33 minutes), at 8 threads
     - 111,637
     - run_r13
   * - R14-top
     - mbalen_rc
     - 16
     - floorplan to GDS on the lookup's run R11 and the slice's run R12 views with the flow's SDC mended (setup uncertainty on the partition captures); ECO with every move and the whole top routed again; flow reports only, no sign-off run
     - 12,102 / 21,103 (final report)
     - +5.5 (flow's final report, SS)
     - 0
     - -0.8 (FF, flow)
     - 0
     - 0 in the route and in the ECO's whole route (34 minutes), at 8 threads
     - 111,637
     - run_r15
   * - R15-slice
     - slice
     - 16
     - the ECO again on run R12's routed slice, with hold buffers trimmed off paths short of setup, slew repair and the swap guard; GDS, views, whole sign-off run (SIGNOFF OPEN: ir)
     - 18,668 / 26,342 (final report)
     - +0.4 (sign-off, SS)
     - 0
     - +3.9 (FF)
     - 0
     - 0 in the ECO's route at 7 threads
     - 14,452
     - run_r15
   * - R15-top
     - mbalen_rc
     - 16
     - floorplan to GDS on the lookup's run R11 and the slice's run R15 views; ECO with a 20% slew margin and the whole top routed again; whole sign-off run (SIGNOFF OPEN: ir, slack, electrical, levels)
     - 12,102 / 21,245 (final report)
     - -7.2 (sign-off, SS)
     - -7.2
     - -8.7 (FF)
     - 0
     - 0 in the route (34 minutes) and in the ECO's whole route (35 minutes), at 8 threads
     - 111,637
     - run_r15
   * - R15b-top
     - mbalen_rc
     - 16
     - the second ECO (10_fix) on run R15's routed top, with the constraints read on the extraction, the partitions derated and an incremental route; GDS, whole sign-off run (SIGNOFF OPEN: ir, electrical, levels)
     - 12,102 / 21,471 (final report)
     - +9.9 (sign-off, SS)
     - 0
     - +6.8 (FF)
     - 0
     - 0 in the second ECO's incremental route (25 minutes for the stage at 8 threads)
     - 111,637
     - run_r15
   * - R16-lookup
     - lookup
     - 16
     - floorplan to GDS from an empty build folder on the mended RTL (the lookup's netlist unchanged); ECO and swaps; whole sign-off run (SIGNOFF PASS)
     - 23,515 / 30,791 (final report)
     - +5.0 (sign-off, SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0 in the route (1 h 19 at 7 threads) and in the ECO's route (54 minutes)
     - 9,197
     - run_r16
   * - R16-slice
     - slice
     - 16
     - floorplan to GDS from an empty build folder on the mended RTL; detailed route to its cap of 32 passes; the ECO's router stopped on DRT-1231 and routed the whole slice again; swaps; views; whole sign-off run (SIGNOFF FAIL: routing, lvs, slack; open: ir)
     - 18,779 / 26,276 (final report)
     - -2.8 (sign-off, SS)
     - -2.8
     - +0.4 (FF)
     - 0
     - 2 after the route's 32 passes (3 h 54 at 7 threads), 1 after the ECO's whole route of 16 passes (2 h 35)
     - 14,452
     - run_r16
   * - R17-slice
     - slice
     - 16
     - run R16's ECO database: the swap stage again with the clock gate swap, the supply via stack at the ECO's one short taken out, final, GDS, views; whole sign-off run (SIGNOFF OPEN: ir)
     - 18,779 / 26,276 (final report)
     - +1.2 (sign-off, SS)
     - 0
     - +0.3 (FF)
     - 0
     - 0 (sign-off routing, lvs and drc pass)
     - 14,452
     - run_r17
   * - R17-top
     - top
     - 16
     - floorplan to GDS and views on the lookup of R16 and the slice of R17, 12 threads; ECO with whole route, swaps, second ECO (its incremental route stopped on DRT-1231 and the whole top was routed again); whole sign-off run (SIGNOFF OPEN: ir, electrical, levels)
     - 12,180 (sign-off's count) / 22,357 (final report)
     - +14.9 (sign-off, SS)
     - 0
     - +4.4 (FF)
     - 0
     - 0 after the route, the ECO's whole route and the second ECO's whole route (sign-off routing, lvs and drc pass)
     - 111,640
     - run_r17
   * - R18-top
     - top
     - 16
     - the partitions' views written again (derated input checks by input slew, shortest clock-to-output at FF); floorplan to GDS and views on them, 12 threads; ECO with whole route, swaps, second ECO (incremental route, no stop), patch stage (14 swaps); make signoff (SIGNOFF OPEN: ir, levels)
     - 12,180 (sign-off's count) / 21,539 (final report)
     - +13.7 (sign-off, SS)
     - 0
     - +6.4 (FF)
     - 0
     - 0 after the route, the ECO's whole route and the second ECO's incremental route (sign-off routing, lvs and drc pass)
     - 111,637
     - run_r18
