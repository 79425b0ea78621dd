Run R13: the top on the slice of run R12, with an ECO that routes
================================================================

Run R13 builds the top again from its floorplan, on the lookup's run R11
views (SIGNOFF PASS) and the slice's run R12 views (154.224 um wide), with
the tree that keeps each register behind its own clock gate (commit
2e1cc56) and the ECO on again. The partitions are not rebuilt. Every
stage ran at 8 threads. Placement, tree-stage and global-route figures
are the flow's estimates; extracted figures come from the ECO's
extraction and from ``signoff run``.

The top's ECO ran three times in this run on the same routed database:
R13a with every move (as in run R11), R13b with a larger leaf clock buffer
and no load copies, which stopped in its repair, and R13c, the same with
the parasitics read again after the resize. Sign-off's figures below are
from R13a (a run of some checks to a scratch folder) and R13c (the record
run).

Changes and what they gained
----------------------------

The ECO's router after a pin without an access point (flow/route_again.tcl, flow/reroute.tcl)
   In run R12 the top's ECO router stopped on
   u_out_buffer.g_entry[1].entry[47]_reg/D without an access point
   (DRT-1231), with every move and with swaps and hold buffers alone, and
   after the wires around that register were removed it stood at 1,305
   violations on clock nets. A trial on run R12's routed top, outside the
   build (6 threads, beside this run), with every move and with the new
   cells padded by one site: the router stopped on the same pin in its
   third pass (9,320, 705 violations before). With every signal wire then
   removed, the guides kept and the router started again in the same
   session, it stood at 645 violations after 64 passes (206 and 208 metal
   spacing on M1 and M2, mostly gated clock nets of u_out_buffer and
   u_input_fifo against the rails). The padding did not prevent the stop
   and was taken out again.

   This run's own ECO (R13a, every move, the placement's estimate, a whole
   global route) stopped on u_input_fifo.g_word[3].word[76]_reg/D in its
   third pass (8,180, 771 violations before). After a stop on DRT-1231 the
   whole level is now routed again in a session of its own, with every
   signal wire removed and the guides kept, and the top's ECO does that at
   once (ECO_ROUTE whole). R13a's route then went 7,363, 727, 341, 12, 1,
   1, 0 violations (31 minutes at 8 threads), like the level's own route.

Leaf clock buffer sizes in the ECO (ECO_CLOCK_SLEW 70 at the top)
   Sign-off of R13a failed the clock slew limit at TT: 64.8 ps (at most
   60) at u_rotation.load_reg/CLK, five pins over, all on
   clkbuf_leaf_14_core_clk_regs (BUFx8), which drives 17 rotation
   registers and two long wires of the tree (wire10424 and wire10425,
   49 and 68 um away, which feed split buffers up to 200 um off). The same
   leaf launched u_rotation.select[1] 100 ps after its buffer's input, and
   the top's worst setup miss (-24.4 ps at SS) starts there. The flow read
   83.3 ps at SS on this pin after the route and 87.1 ps after the ECO's
   route. A probe at TT on the ECO's extraction read 64.8 ps with BUFx8,
   60.2 with its SLVT flavor, 54.5 with BUFx12 and 47.3 with BUFx16f
   (SLVT). The ECO now gives a clock buffer whose registers see more than
   70 ps at SS the next larger size (BUFx12 here, 61.7 ps at SS in the
   same probe). The first try (R13b) stopped on EST-0104 in the repair
   after the resize; the placement's estimate and the extraction are now
   read again after it.

No load copies at the top (ECO_SPLIT 0)
   R13a's slew repair left two partition pins over the limit (slice 3's
   fwr_data[57] at 329.7 ps and fwr_data[1] at 322.5 ps in the flow), and
   the load copies that took them were placed at slice 3's origin, since
   the split placed a copy at its loads' instance origins, on the input
   net of their driver, a wire repeater fed from 322 um away: sign-off read
   0.971 ns at eco_split_0/A and 0.852 ns at the repeater beside it. The
   top's ECO makes no copies now; those two pins are left to the repair.

Results
-------

Top, floorplan to route (on the lookup's run R11 and the slice's run R12 views)
   Floorplan 735.696 x 154.440 um (113,620.9 um2; 727.056 um on the
   slice of run R11). Tree stage: 2,200 hold buffers (3,220 in run R12),
   setup +3.2 ps at SS and hold +5.3 ps at FF after its repair, worst
   register clock pin slew 63.7 ps at SS. Global route: no overflow;
   before repair -145.7 ps at SS (24 endpoints) and -63.1 ps of hold at
   FF; the repair inserted 494 slew buffers on 342 nets and 24 hold
   buffers, and left -17.6 ps at SS (4 endpoints) and +0.6 ps of hold at
   FF. Detailed route: 7,266, 655, 400, 9, 1, 1, 0 violations (29 minutes
   at 8 threads). The extraction of the route read +7.3 ps at SS and
   -31.4 ps of hold at FF on 5 endpoints (u_rotation.flight_y[1]'s scan
   input, behind the slow leaf), and 83.3 ps of clock slew at SS.

R13a (ECO with every move)
   87 slew buffers on 96 nets, two load copies, 22 hold buffers; 224
   nets changed and 1,675 more under the new cells; the whole route as
   above. Extracted after it: +1.2 ps at SS, hold +3.5 ps at FF, clock slew
   87.1 ps at SS. ``signoff run --only
   slack,clocks,electrical,rtl,equiv,ir,levels,routing,lvs`` to a scratch
   folder: the rtl and equiv checks pass (the tree's fix), with their
   pending rows still in place, which fails them as no longer failing;
   clocks fail (64.8 ps at TT, above); setup -24.4 ps at SS on 7
   endpoints (from u_rotation.select[1], above); hold passes; 13 pins over
   the slew limit at SS (the copies above and nine at 330 to 346 ps); IR
   2.815% (VDD) and 3.477% (VSS) in the check's model (its 'tool:' row,
   tried again); routing and LVS pass.

R13c (ECO with the leaf resized, no copies)
   Clock buffer resized (clkbuf_leaf_14_core_clk_regs, BUFx8 to BUFx12 at
   83.3 ps at SS), 87 slew buffers on 96 nets, no load copies, 21 hold
   buffers; 218 nets changed and 1,682 more under the new cells; the whole
   route went 7,390, 740, 423, 8, 2, 2, 0 violations (33 minutes at 8
   threads). Extracted after it: +5.4 ps at SS, hold +5.2 ps at FF, clock
   slew 58.5 ps at SS. The swaps after it found nothing to swap.

   A run of the slack, clocks and electrical checks to a scratch folder
   gave the rows their figures, and the rtl and equiv rows were removed.
   ``signoff run signoff/mbalen_rc.toml --record``: SIGNOFF OPEN, 25
   passed; open: slack, electrical, ir and levels. Setup -24.6 ps at SS on
   3 endpoints (TNS -32.3 ps), worst u_input_fifo.read_count[2] into
   read_gray[2]: both registers hang on the tree's late chains
   (clkbuf_late_6 and clkbuf_late_7), and the launch stands 95 ps after
   the capture, through two fanout trees and three gain buffers. The
   flow's extraction read +5.4 ps on the same database. After this run
   the cause was found: the flow mode of the top's SDC gives the 1,063
   registers that take a partition output 16 ps of hold uncertainty on
   their clock pins, and a pin's uncertainty takes the place of its
   clock's, setup included, so the flow timed those registers with no
   setup uncertainty (30 ps in the SDC) from run R12 on. The flow's
   reports show the clock uncertainty line on other endpoints and none on
   read_gray[2]. With the setup uncertainty given back on those pins, an
   OpenROAD session on this run's final database and extraction read
   -24.6 ps on read_gray[2], as sign-off does. Setup at TT +178.8 ps,
   at FF +244.3 ps; shift setup passes at every corner (+277.7 ps at SS).
   Hold +18.6 ps at SS, +12.4 ps at TT and +2.6 ps at FF, in both modes.
   16 pins over the slew limit at SS (5 at TT, 1 at FF), worst 368.4 ps;
   twelve are the four rotation loads each of slice 3's rot_out_data[503]
   and [498] and slice 1's [158], driven from the partition's pin, and two
   are slice 3's fwr_data[1] and [5] (335.4 and 329.6 ps). Clock slew 46.1
   ps at TT, port skew 19.3 ps (core_clk) and 30.0 ps (dec_clk) at SS;
   DRC (237 of 1,184 windows), LVS and routing pass; IR drop 2.815% (VDD)
   and 3.477% (VSS) in the check's model; 436.5 mW; 21,450 cells in the
   final report (11,255 in sign-off's count, buffers and ties aside),
   wire 494,070 um; die 735.696 x 154.440 um (113,620.9 um2).

   ==================================== ================== ==================
   Top                                  R12                R13
   ==================================== ================== ==================
   setup at SS                          -19.4 ps (2)       -24.6 ps (3)
   hold at FF                           -7.0 ps (7)        +2.6 ps
   pins over the slew limit at SS       71, up to 370.3 ps 16, up to 368.4 ps
   clock slew at TT                     29.2 ps            46.1 ps
   rtl and equiv                        11 registers       pass
   IR drop in the check, VDD / VSS      2.800% / 3.451%    2.815% / 3.477%
   ==================================== ================== ==================

Own checks
   Run one by one with make on the top of R13c with the lookup of run
   R11 and the slice of run R12. Flat timing fails: func setup -24.6 ps
   at SS inside the top (the same path as sign-off) and -11.4 ps through a
   partition pin (slice 0's rot_out_q[93] into
   u_rotation.g_destination[0]); func hold -1.9 ps at FF from the
   lookup's iss_y_q[9] into the top's u_drain.close_row[5] (and three
   more of that bus), which the top passes on the lookup's view with the
   flow's 16 ps of hold uncertainty on those registers; shift setup and
   hold pass (+6.7 ps at FF). Scan shift through all seven chains of the
   top (486 s) and the four of each partition, four-state on RTL and
   netlists, the SLVT share (top 0.9%), and utilization pass.
   check-ir-spread reads 0.717% (VDD) and 0.958% (VSS) on this top; the
   IR shares fail on the slice (0.600% against 0.5%), and the lookup, the
   top and the sum (1.558%) pass. On R13a's top, flat timing read -24.4 ps
   and -21.3 ps of setup and -1.5 ps of hold, and scan shift, four-state
   and SLVT passed.

CI
   ``.ci/run`` in a fresh clone with an empty HOME passed 11 of 11 steps at
   commit 183f913 (the flow changes of this run) and at 00a1457, which
   holds these records and the top's SDC fix. A run at f445954 was
   stopped unfinished when the SDC fix followed.

Not run or left open
--------------------
   The top's setup (-24.6 ps at SS, in the input FIFO between two late
   registers) and 16 slew pins stay open. The SDC fix for the flow's
   missing setup uncertainty (above) is committed after this run and not
   built; it changes the top's constraints, so the top's next build starts
   again from its floorplan. The
   rotation loads of the slices' outputs want a buffer at the top's side
   of the partition pin. The top's flat hold from the lookup's iss_y_q
   (-1.9 ps) is passed by the top's timing on the lookup's view. The
   partitions were not rebuilt: the slice keeps its setup (-20.9 ps), 15
   slew pins and 0.600% of drop from run R12. The ECO's DRT-1231 restart
   routes the whole level; a partition that meets that error would take
   its whole route time again (1 h 43 at the slice). ``make signoff``
   from a clean checkout was not run.
