Run R4: clock trees, repair and routing of the partitions
=========================================================

Run R4 takes the lookup and the slice from global placement to detailed
routing with the changes below, and the top from floorplan to its tree on
scratch views of the partitions. Every figure names the stage it was read
at. Placement-stage and global-route figures are estimates; the extracted
figures come from the final stage and from ``signoff run``.

Changes and what they gained
----------------------------

Slice band over the tile SRAMs
   A partial placement blockage of 50% over the 10 um band between the
   tile SRAMs and the north pins, removed after global placement (the
   detailed placer takes a partial blockage for a hard one: 421 cells
   failed to legalize with it kept). In a scratch global placement the
   band's top row held 17 to 21 um2 of cells per 10 x 10 um bin instead of
   39 to 45, and legalization after the tree stage and after global route
   placed every cell (run R3: DPL-0036 on eight registers there).

Memory clocks
   The registers that write a memory are now found through its input cones
   (the path search of R3 found none, because a memory with its clock pin
   off has no timing check, so every memory was timed to the mean). Each
   chain is measured with placement parasitics and corrected until its pins
   arrive within 8 ps of the earliest writer. The lookup's tag SRAM was
   clocked at 258.8 ps against a goal of 263.3 ps at SS (estimate); in R3
   it arrived 46 ps after its capturing registers.

Slice and top clock trees (flow/clock_tune.tcl)
   The slice's builder tree had leaf nets of 110 to 134 um (145 to 170 ps
   of clock slew at SS, estimate) and drain clock gates clocked 88 to
   137 ps after the root at FF, their registers 145 to 241 ps. Long leaves
   are now split into 25 um groups, each gate branch is moved to the tree
   net nearest in time or delayed to the register mean, and the free
   registers' chain is trimmed. Worst clock slew at the tree stage fell to
   67 ps at SS (estimate). At the top, the builder's own wire repair made a
   194 um leaf without the clock type (172 ps at SS); a second split takes
   such nets by their registers' clock pins, and all clock nets are held
   from timing repair.

Hold repair
   Capped at ten passes together with setup, hold repair left the slice
   29 ps short at FF on 382 endpoints after the tree. Run alone to the end
   it met hold with its 10 ps margin in 1,350 more buffers (scratch test),
   and the flow now does so at the tree stage, and after global route where
   a level repairs there.

Repair after global route
   The lookup repairs setup, hold and slew after global route and routes
   the changes incrementally. The slice's incremental route after repair
   did not converge in 40 minutes in R3 and again in R4, with legalization
   moving cells by up to 36 um (HPWL +10%), and a second whole global route
   after repair stood at extra iteration 64 of 100 after 40 minutes. The
   slice is routed without repair after global route in R4.

ECO on the routed database (flow/eco.tcl)
   On the routed R3 lookup, the ECO's extraction read the sign-off figures
   exactly (setup -100.9 ps at SS, hold -34.1 ps at FF, 107 endpoints), and
   repair with those parasitics left -2.0 ps of setup and met hold with 699
   buffers, touching 1,703 nets. Its detailed route over the kept wires
   took every net from the new guides and stood at 663,627 violations after
   23 minutes, so the stage now removes every signal wire and routes the
   level again, as long as a detailed route (about two hours here). The
   stage is in the flow but switched off at every level (ECO = 0).

Lost time
   The lookup's first R4 detailed route was stopped by mistake after 66
   minutes, together with a slice run, and was started again from its
   global route.

Results
-------

Lookup (GDS, views, whole sign-off run)
   Global route: 0 overflow (M2 60.2%, M3 64.3% of the adjusted capacity);
   after repair setup -65.7 ps at SS and hold met at both corners
   (estimates). Detailed route: 15,236, 3,514, 3,101, 144, 13 and 0
   violations, 2 h 05 at 7 threads, 12.7 GB peak. 28,543 cells (23,515
   synthesized), 387 SLVT (1.4%), 61.9% routed utilization.

   ``signoff run signoff/lookup.toml --record``: SIGNOFF FAIL, 22 checks
   passed (lock, placement, size, design, lvs, parasitics, corners,
   crossings, macros, routing, exceptions, clocks, constrained, equiv, sdc,
   power, rtl, bench, coverage, gatesim, drc and others); grid and
   structure failed only on their stale pending rows, which are removed;
   open: setup -111.1 ps at SS (58 endpoints, TNS -1.383 ns) from the
   scoreboard's eligibility to the iss_* output registers, whose clock
   arrives 62 ps before the launching registers', through a 32-load select
   with 160 ps of wire; 29 to 30 pins over the 320 ps slew limit; static IR
   drop 0.521% (VDD) and 0.532% (VSS) against the 0.5% share. Hold passes
   at every corner in both modes (+6.2 ps at FF in func, +11.6 ps in
   shift); the tag SRAM's read path, -100.9 ps in R3, is off the list of
   misses. Power 14.0 mW on the workload at TT.

Slice (detailed routing, not finished in the session)
   Tree stage: setup -18.2 ps at SS, hold met at SS and -0.1 ps at FF
   (estimates), worst clock slew 67.1 ps at SS. Global route: 0 overflow
   (M2 47.0%, M3 61.1%); setup -279.8 ps at SS on the drain's beat select,
   hold -23.1 ps at FF (estimates), no repair. Detailed route: 21,113,
   8,785, 8,015, 3,005, 1,764, 1,095 and 894 violations after its first seven
   passes, 20 to 37 minutes each at 7 threads, converging more slowly than
   the lookup's (144 after its fourth pass). It was stopped unfinished
   after 3 h at the end of the session, so the slice has no routed
   database from R4.

Top (scratch views, not in the Makefile's build)
   On the slice's tree-stage views and the lookup's R3 views: floorplan
   727.056 x 154.440 um; tree stage setup -29.5 ps at SS, hold met, worst
   clock slew 61.0 ps at SS after the second leaf split (171.6 ps before);
   global route 0 overflow (M2 23.1%, M4 25.8%, M6 24.4%), setup -29.2 ps
   and hold -14.7 ps at SS after repair (estimates). Its detailed route at
   4 threads had 9,543 and 840 violations after its first two passes and
   was stopped unfinished at the end of the session.
