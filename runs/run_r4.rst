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
