Run R10: both partitions rebuilt with fanout trees by location and a denser grid
=================================================================================

Run R10 rebuilds the slice and the lookup from their power grid on, with
straps every 2.7 um on M5 and M6, and the slice also with fanout trees by
location ahead of the gain repair. The top keeps run R9's layout, which
was built on the old partition views; it is rebuilt on the new ones in a
later run, on the RTL change below. Placement-stage, tree-stage and
global-route figures are the flow's estimates; extracted figures come from
the final stage and from ``signoff run``.

Changes and what they gained
----------------------------

Fanout trees by location (flow/fanout_tree.tcl, slice_FANOUT_TREE = 24)
   The slice's sign-off miss of run R6 (-268.9 ps at SS) ran from the
   drain's beat register through four BUFx24 in a row, 28 to 39 loads
   each, every group spread over the whole slice (the load boxes of
   gain5544 to gain5562 spanned 85 to 125 um by 62 to 80 um, read on the
   R6 routed database). That is the gain repair before placement, which
   groups loads by required time and strings the groups on a chain. The
   routed wire from gain5559 to an OA22 input alone took about 200 ps.
   Every signal net over 24 loads now gets a tree built by location before
   the gain repair: the loads are halved across their longer span down to
   groups of 20, each with a BUFx4f at its centre, and the buffers grouped
   again by 12 with BUFx12f. On the slice: 128 nets, 1,031 buffers, among
   them the scan enable (4,403 loads, 292 buffers in three levels) and the
   reset (442 loads).

   ============================== ============= =============
   Slice                          R6            R10
   ============================== ============= =============
   gain repair's added area       +6.3%         +3.6%
   placed wire (HPWL)             241,617 um    208,915 um
   setup at SS, placement         -9.1 ps (1)   no miss
   setup at SS, tree stage        -18.2 ps      -25.4 ps
   setup at SS, global route      -62.8 ps      -39.7 ps
   global-route wire              406,716 um    333,856 um
   M3 usage at global route       58.4%         54.7%
   router's violations, pass 0/1  23,577/10,288 17,674/5,346
   ============================== ============= =============

   (1) before the placement's repair, which met it with one swap.

   After the tree stage and at global route, every endpoint under 0 ps is
   a drain output port (drn_out_data, from an SDFHx1 at RVT through an
   inverter and the port buffer, 800 ps of the 1,000 outside); the beat
   select no longer appears among them.

Partition grid (flow/pdn_partition.tcl)
   The slice's drop in sign-off was 1.25% (VDD) and 1.35% (VSS) against
   its 0.5% share (run R8), worst at a band register file, whose M4 supply
   bars reach the grid only where one or two M5 straps cross them. The
   own drop model of the slice's grid alone (scripts/ir_spread.tcl, each
   memory's current drawn along its bars, the locked memory powers, cells
   left out) read, on run R6's floorplan:

   ========================================= ========== ==========
   Straps                                    VDD        VSS
   ========================================= ========== ==========
   M5 and M6 every 5.4 um (runs R5 to R9)    1.612%     1.697%
   M6 every 2.7 um, M5 every 5.4             1.246%     1.256%
   M5 every 2.7 um, M6 every 5.4             0.685%     0.686%
   both every 2.7 um, M6 0.16 um wide        0.607%     0.600%
   both every 2.7 um (taken)                 0.489%     0.484%
   ========================================= ========== ==========

   The lookup (0.523% and 0.531% in run R9) shares the grid script.

Threads
   The slice's route runs at 8 threads and the lookup's at 7, side by side
   on the 15 cores.

ECO stage modes (flow/eco.tcl, ECO_MOVES; flow/apply_swaps.tcl)
   ECO_MOVES swap repairs setup by threshold-voltage swaps alone, which
   keep every footprint, so that no cell moves and the router does not
   run; swap_hold adds hold buffers, legalized and routed as before (not
   yet run). On run R6's slice at the tree stage, the swaps alone took
   setup from -13.5 to +5.0 ps with 46 swaps (placement estimate). Three
   tries on the R10 slice:

   - Without the incremental global route, the first swap crashed in the
     router's callback (Signal 11 in grt::GlobalRouter::addDirtyNet from
     dbInst::swapMaster); two probes, with and without the nets' guides,
     crashed the same way.
   - With the incremental route started and ended, the swaps took the
     wires off the swapped cells' nets: sign-off found 283 nets open
     (drn_out_data ports among them) and 283 nets without parasitics.
   - With the route started and not ended, a check of every net's wire
     length after the swaps stopped the stage: the wires had changed
     already.

   So the ECO's session only chooses the swaps (with the incremental route
   started, as the crash requires), writes them to eco_swaps.txt, and
   flow/apply_swaps.tcl makes them on the routed database in a session of
   its own, where no router holds state, and checks that no wire changed
   and no footprint did. On the R10 slice: 118 swaps, every wire kept.

Top RTL: scan_out[3:0] gated by scan_en
   Run R9's top missed output setup on scan_out[0] to [3] by 140.6 ps at
   SS in func mode, where slice 3's chain ends cross the band to the west
   edge. The top's RTL now holds them low while scan_en is low, so the
   crossing is timed in shift mode only (10 ns). The testbench fails on any
   other value with scan_en low: on an RTL copy with the gate turned into
   ``| {4{~scan_en}}`` every one of its runs failed ("scan_out[3:0] is 1111
   with scan_en low"); on the RTL it passes 16 of 16 items (``signoff run
   --only bench``). Not yet built.

The top's IR check tried again
   ``signoff run signoff/mbalen_rc.toml --only ir`` with signoff 1.6d on
   run R9's top read 4.7094% (VDD) and 5.8443% (VSS), as in run R9; the
   'tool:' row stands.

Results
-------

Slice (floorplan and placement inputs of run R6, grid to GDS)
   Detailed route: 17,674, 5,346, 4,917, 1,079, 478, 244 violations after
   its first six passes, then 139 down to 11 at its cap of 32 passes (2 h
   52 at 8 threads, 283,584 um of wire against 351,332 in run R6); the 11
   left are M6 shorts at x 102.5 to 103.5 um, y 37 to 46 um, over the east
   pin edge of band register file group 1 bank 0. The ECO's extraction
   read setup -46.4 ps at SS (89 endpoints, drain output ports), hold -18.3
   ps at FF; 118 swaps.

   ``signoff run signoff/slice.toml --record``: SIGNOFF OPEN, 22 passed;
   open: routing (11 M6 shorts), lvs (10 shorts), slack, electrical, ir.

   ============================ ================= =====================
   Figure                       R8 (R6 layout)    R10
   ============================ ================= =====================
   setup at SS                  -268.9 ps (138)   -19.8 ps (1), output
                                                  setup -6.8 ps (1)
   hold at FF                   -3.3 ps (11)      -18.3 ps (19)
   pins over the slew limit     371, up to 1.25   63, up to 469.8 ps
                                ns
   IR drop VDD / VSS            1.25% / 1.35%     0.598% / 0.580%
   routing violations           7 (1 short)       11 (all shorts)
   wire                         351,400 um        283,584 um
   power                        103.1 mW          102.9 mW
   ============================ ================= =====================

   The first sign-off run, on the ECO whose swaps had lost their wires,
   ended SIGNOFF FAIL on the parasitics check (283 nets) and the record
   check's comparison with run R8's figures; that database was made again
   as above.

Lookup (grid to GDS on the new grid, inputs of run R5 otherwise)
   Detailed route: 19,872, 5,916 and 5,538 violations after its first
   three passes (15,217, 3,593 and 3,388 in run R5 on the 5.4 um grid),
   then 0 (route 1 h 28 at 7 threads).

   ECO, first try (ECO_MOVES all, no wire estimate on new nets): the
   extraction read setup -56.9 ps at SS (62 endpoints); the repair moved
   the slow loads of eight gain buffers to copies, and reached +5.2 ps
   with 180 threshold-voltage swaps, 12 larger cells and 7 clones, on
   wire-load models for the nets it made (EST-0027); one hold buffer. Its
   router took 72 changed nets and 1,337 nets under new or resized cells,
   21,272 violations after its first pass, 0 at the end. The extraction
   after it read -44.3 ps at SS (11 endpoints), through a clone of a
   BUFx24 gain buffer (clone10349, 19 loads, 141.6 ps); hold +6.2 ps at FF.
   Not signed off.

   ECO, second try (ECO_ESTIMATE placement, as at the top): the incremental
   global route stopped on GRT-0703 (no segment reaches a pin position),
   as the top's did in run R9. The third try takes the touched nets'
   guides from a whole global route (lookup_ECO_GRT = full).

   ECO, third try (placement estimate, whole global route): the repair
   reached +5.5 ps on its estimate with 4 buffers removed, 11 inserted, 50
   swaps, 4 larger cells and 4 clones, and 2 hold buffers; its router took
   76 changed nets and 1,371 under new or resized cells, 18,217 violations
   after its first pass and 0 after its ninth. The final stage read setup
   -52.8 ps at SS (25 endpoints): the estimate did not bring the repair's
   figure nearer to the routed one.

   ``signoff run signoff/lookup.toml --record``: SIGNOFF OPEN, 25 passed;
   open: slack (setup -52.8 ps at SS, 27 endpoints, worst from a
   scoreboard entry's eligible register to iss_slot_q[6]), electrical (5
   pins at FF only, up to 328.2 ps). IR drop 0.197% against its 0.5%
   share (0.531% on the 5.4 um grid in run R9): the IR row is removed.
   Hold +5.6 ps at FF; power 14.1 mW. A first run to a scratch folder had
   ended SIGNOFF FAIL on the IR row that no longer failed and on the two
   misses without rows.

   The lookup's misses run through the gain repair's chains of BUFx24, as
   the slice's did before its fanout trees; the lookup is not yet built
   with them (lookup_FANOUT_TREE is unset).
