Run R9: the lookup's slew repair, the slice's ECO tried again, and the top rebuilt on views with input slew limits
===================================================================================================================

Run R9 takes the lookup through the ECO stage again with a repair for the
nets that repair_design leaves over the slew limit, tries the slice's ECO
with guides from a whole global route, and rebuilds the top from its
floorplan on partition views whose inputs carry the cells' slew limit. The
slice keeps run R6's layout.

Changes and what they gained
----------------------------

Slew repair in the ECO (flow/eco.tcl)
   repair_design found five nets over the slew limit in the R8 lookup and
   left them. They are nets of the pre-placement gain buffering: one BUFx24
   (gain4986) drives 44 loads over 50 um, and its 11 pins over 320 ps are
   those that sign-off reported. After repair_design, the loads over the
   limit now move to a copy of their driver (buffers and inverters only),
   placed at their centre, and repair_design runs again. Lookup: 22 loads
   of three BUFx24 nets moved to three copies, and the ECO's extraction
   after routing reads no pin over the limit (build report
   eco_electrical).

Partition views (flow/timing_view.tcl)
   write_timing_model gives each input a single setup and hold value, blind
   to the slew that arrives. Run R8's top brought 2.35 ns to slice 3's
   fwr_data[91] through an INVx13 driving 127.9 fF across the band; the
   top's own timing saw only 783 ps of wire, while flat timing, which
   carries that slew into the slice, read the path at -441.1 ps against
   -99.9 ps. Every input pin of a view now carries the cell libraries'
   max_transition (320 ps), so that the top's repair buffers these nets up
   to the pin and sign-off's electrical check judges them.

New nets in the top's ECO (flow/eco.tcl, mbalen_rc_ECO_ESTIMATE)
   The ECO's repair gave the nets it made no wire at all (EST-0027, wire
   load models): run R8's repair read setup +5.0 ps at SS after inserting
   114 slew buffers on long band nets, and the extraction after routing
   read -99.9 ps. For the top, every net now first gets the placement's
   estimate, which the extracted parasitics then replace, so that new and
   changed nets keep an estimate. On run R8's routed top the extracted
   slack is unchanged by it (-181.4 ps at SS), and repair_design runs
   without EST-0027.

The slice's ECO with a whole global route (flow/eco.tcl, ECO_GRT full)
   The incremental global route did not end on the slice (run R8). The
   touched nets' guides came instead from a global route of the nets
   without wires: the first try still had overflow after 65 passes and
   started again with one clock net's spacing rule removed, so the rules of
   111 nets are now taken off for this route and put back after it, and
   the overflow left after 30 passes (110) goes to the router. The route
   took 5 minutes. The repair before it: 35 slew buffers on 69 nets, 297
   loads of 38 gain buffers' nets moved to copies, 156 cells resized, 12
   cloned, setup +5.0 ps at SS on its estimate (from -268.8 ps); 5 cells
   found no place and the 897 around them were freed; 5,784 nets to route.
   The router stopped once on a pin without an access point (DRT-1231, a
   drain register's D pin) and went on after the wires of 96 nets around
   it were removed. Its passes then stood at 58,244, 32,204, 30,216,
   28,015 and 27,504 violations, about 14 minutes each at 8 threads, and
   it was stopped. The slice's ECO stays off; the slice needs a rebuild
   with the drain's gain buffering and its grid mended before its route.

A script edited under a running session
   OpenROAD reads its script as it runs. The lookup's first ECO of this
   run, started before the slice's settings were added to flow/eco.tcl,
   routed clean (setup +6.7 ps at SS, hold +6.0 ps at FF) and then read
   the edited file at the wrong place and stopped, so make removed its
   database; it was run again from the start. Scripts are not edited while
   a stage that runs them is in progress.

Top power grid trials for signoff's IR model (not taken)
   signoff 1.6d reads the same drop as before (4.709% on VDD and 5.844% on
   VSS), so the 'tool:' row stands. Trials on the grid alone, with a copy
   of the check's model (each partition's current at the middle of each
   M6 supply pin) and run R8's powers:

   ============================================================== ======= =======
   grid                                                            VDD     VSS
   ============================================================== ======= =======
   run R8 (M7 0.544 um every 10.8 um)                              4.71%   5.85%
   one M7 pair at each partition's middle, no other M7 over it     2.09%   4.38%
   M7 every 10.8 um with a pair at the middle                      2.50%   3.23%
   the same, M8 on the partitions' pin pairs (1.6 um, 5.4 um)      2.51%   3.35%
   2 um pair at the middle and 0.544 um pairs every 10.8 um        1.92%   3.24%
   the same, four bump rows a net, VDD lowest (y = 7 um)           1.89%   3.05%
   the same, four bump rows a net, VSS lowest                      2.14%   2.98%
   the partitions' M6 pins drawn on the top's nets                 4.71%   5.85%
   ============================================================== ======= =======

   With M6, M7 and their vias made ideal in the model (on the M8-aligned
   grid) the drop is 0.16%, with M8, M9 and theirs ideal 1.34%: the drop
   comes from the current that the model puts into one column of each
   slice, 8.2 mA at each of 18 pins a net. No grid within the top's layers brings both
   nets under 2.5% in that model, and the trials are not taken.

Results
-------

Lookup (ECO on run R5's routed database, again)
   repair_design found five nets over the slew limit and mended none; 22
   loads of three BUFx24 nets moved to copies. The setup repair swapped 87
   cells' threshold voltage and sized 6 up, one hold buffer went in, and
   the router
   took 36 changed nets and 562 more under the new cells (64 minutes at 7
   threads, no DRT-1231). Extracted after it: setup +6.7 ps at SS, hold
   +6.0 ps at FF, no pin over the slew limit.
   ``signoff run signoff/lookup.toml --record``: the first run ended
   SIGNOFF FAIL only because its pending electrical row no longer failed;
   with the row removed, SIGNOFF OPEN, 26 passed. Setup +6.7 ps at SS,
   +106.5 ps at TT, +148.8 ps at FF; hold +6.0 ps at FF, +15.8 ps at SS;
   worst slew 308.4 ps at FF (limit 320); clock slew 35.7 ps at TT. Open:
   ir, 0.523% on VDD and 0.531% on VSS. 29,228 cells; power 14.0 mW.

Slice
   Run R6's layout, final stage and GDS unchanged; its views were written
   again with the input slew limit. Its run R8 sign-off stands (SIGNOFF
   OPEN: setup -268.9 ps at SS, 371 pins over the slew limit, seven
   routing violations, one short, IR 1.25% and 1.35%).

Top (floorplan to GDS on the lookup's R9 views and the slice's R6 layout with new views)
   Floorplan, placement and tree at 8 threads, detailed routing and ECO at
   12. The first global route, resistance-aware as in run R8, stopped on
   GRT-0183 (heap underflow in the 3D maze stage, on a repair buffer's net
   in the band), so the top's router no longer weighs resistance. Global
   route before repair read setup -250.6 ps at SS; the repair inserted 585
   slew buffers on 424 nets and 2,191 hold buffers, and left setup at
   -192.6 ps at SS (10 endpoints, scan_out[0] to [3] worst) and hold +0.8
   ps at FF. The detailed route ended with no violation after 37 minutes
   (7,640, 950, 601, 16, 3, 0). Extracted: setup -127.9 ps at SS (30
   endpoints), hold -11.6 ps at FF (9 endpoints).

   The first ECO stopped in its setup repair on GRT-0703 (no routed segment
   at a pin) with the incremental global route open and the placement's
   estimate on new nets; the top's ECO now takes its guides from a route
   of the unrouted nets, as the slice's did. Its repair: 103 slew buffers
   on 117 nets, 5 loads of wire repeaters moved to copies, 21 cells
   resized, 9 buffers, 56 hold buffers; 346 nets changed or moved and 2,826
   more lay under the new cells. The router stopped once on DRT-1231 and
   went on, and ended its 64 passes at 1,006 violations (34.6 minutes),
   most of them spacings of the gated clock nets of the input FIFO, whose
   double-spacing rule the global route had not seen, against the rails.
   Extracted after it: setup -125.9 ps at SS (30 endpoints, TNS -1.13 ns),
   hold +2.7 ps at FF. The load copies made the repeaters' nets worse: the
   copies' inputs, at the end of the long wires, read up to 1.0 ns of slew
   (build report eco_electrical), so the copies serve a gain buffer with a
   short input net, as in the lookup, and not a repeater chain.

Own checks (the R9 final data of every level)
   Flat timing: func setup -262.1 ps at SS (through a partition pin -138.4
   ps, slice 3's scan_out[3] to the top's port; the fill write paths that
   read -441.1 ps in run R8 now read -85.1 ps at worst), func hold -5.5 ps
   at FF through a partition pin; shift passes (hold +0.8 ps at FF). Scan
   shift passes through every chain of the slice, the lookup and the top.

   ``signoff run signoff/mbalen_rc.toml --record``: SIGNOFF FAIL, 23
   passed, on the clocks check, whose port-skew miss had no pending row
   when the run began (the row is now in signoff/pending); open: ir, drc,
   slack, electrical, levels, each on its row. Setup -99.6 ps at SS (41
   endpoints, TNS -1.641 ns, from slice 2's drn_out_valid into the drain
   chain), +107.1 ps at TT; output setup on scan_out -140.6 ps at SS and
   -40.4 ps at TT; hold +0.5 ps at FF, +17.7 ps at SS; clock slew 42.0 ps
   at TT; port skew 52.4 ps at SS on port_open_reg (limit 50); 9 pins over
   the slew limit (eco_split_4/A 1.002 ns); IR 4.709% and 5.844% at the
   partitions' middles (the 'tool:' row); one V5 spacing at (167.72,
   73.77 um), inside the slice; LVS, routing, equivalence, RTL, crossings,
   macros, gatesim, mutants and power pass. Power 437.5 mW; 20,599 cells
   placed (the ECO's count).
   The second run, with the clocks row in signoff/pending: SIGNOFF OPEN,
   23 passed; open: ir, drc, slack, clocks, electrical, levels, with the
   same figures.

   Own checks, continued: four-state on RTL and netlists, SLVT share and
   utilization pass; ``make check-flat-timing-fault`` saw flat timing fail
   on its damaged input; the top's IR drop along the partitions' pins reads
   0.945% on VDD and 1.377% on VSS (pass); the IR shares fail on the
   partitions (slice 1.354%, lookup 0.531%), the top and the sum (2.731%)
   pass.

Not run or left open
--------------------
   The slice's sign-off was not run again: its layout and GDS are run R6's
   and its run R8 stands. The slice's V5 pair, read from the layout in this
   run, is in every copy; the slice's next route needs a check for it. The
   load copies of the ECO need a limit to gain buffers with short input
   nets before the top's next ECO, and the top's ECO needs its guides with
   the clock nets' spacing rules in place.
