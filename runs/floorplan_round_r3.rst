Floorplan round and routing (run R3)
====================================

Run R3 placed both partitions again on new floorplans, at the starting
utilization of the specification (slice 45.8%, lookup 47.8%), and took them
through the clock tree, global route and detailed route with seven threads.

Lookup
------

In run R2-trial every overflow marker lay within 40 um of the tag SRAM's pin
edge. A two-iteration global route of the R1 tree database with 0.3 on every
layer placed the overflow in the same place (x = 30 to 50 um, y = 10 to
40 um, 801 edges in all)::

       30    0    0    0   41   12
       20    0    0    1  218  189
       10    0    0    4  197  136
             0   10   20   30   40

The SRAM's 521 pins stand 90 nm apart on its west edge, and in the south
west corner their nets could leave only to the east and north. The SRAM now
stands at the middle of the west edge (y = 24.84 um), and its halo on the pin
side is 5.4 um wide, so that M2 and M3 in front of the pins carry the fan-out
and no cell pins. A first try with a placement blockage in front of the
pins failed legalization, because the end caps of the rows there fall
inside it (DPL-0033). With M2 0.35, M3 0.3, M4 0.25, M5 0.2 and M6 0.2 the
lookup then routed globally with no overflow::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        163948    99594     60.75%        0 /  0 /  0
    M3        255499   165896     64.93%        0 /  0 /  0
    M4        211823   105320     49.72%        0 /  0 /  0
    M5        222828    89153     40.01%        0 /  0 /  0
    M6        176606    41815     23.68%        0 /  0 /  0

and the first pass of detailed routing ended with 16,186 markers, against
38,684 in run R1.

Slice
-----

A two-iteration global route of the slice on the R1 floorplan, with
columns of 9.72 um instead of 6.48 um between the band register files,
overflowed horizontally across bank 0 of both rows (354 edges at x = 91 to
99 um) and vertically at the north end of the tile SRAMs' columns (308
edges). Nets from the tile SRAMs to the band lanes had no way into the
register file columns from the north, because the rows reached the core's
north edge, so they crossed bank 0 on M6, the only horizontal layer over
the register files. The rows now stand below a 4.32 um corridor and 4.32 um
apart, with 2.16 um between the pairs. The overflow of the short route fell
to 478 edges, mostly vertical on M5 over the north end of the tile SRAMs.

With M2 0.35, M3 0.3, M4 0.2, M5 0.05 and M6 0.05 the full global route had
not cleared its overflow after three rounds of extra iterations (about 45
minutes) and was stopped. With M2 0.3, M3 0.25, M4 0.15 and nothing kept on
M5 and M6 it ended with no overflow in 6.5 minutes::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        167782    80525     47.99%        0 /  0 /  0
    M3        244714   150712     61.59%        0 /  0 /  0
    M4        214191    89330     41.71%        0 /  0 /  0
    M5        368241   148268     40.26%        0 /  0 /  0
    M6        352828   141455     40.09%        0 /  0 /  0

Setup repair after global route took the slice from -360.4 ps to -23.1 ps,
and legalization then found no site within its default search for eight
registers in the band over the tile SRAMs (``u_issue.slot_q[0]_reg`` among
them, DPL-0036). Those are now legalized again within 100 x 60 um.
The incremental global route after that legalization overflowed again,
disabled the non-default rule of three clock nets (GRT-0273) and had not
ended after 90 minutes, when it was stopped. The registers moved up to
100 um undid the route that had no overflow. The slice therefore has no
routed database in this run. The next run should give the issue registers
room near their pins (the band over the tile SRAMs is about 10 um tall and
full), rather than legalize them far away.

Detailed route of the lookup
----------------------------

The lookup's detailed route ended clean after nine passes in 1 h 59 min on
seven threads (peak 14.4 GB)::

    pass      0      1      2     3     4    5    6    7    8
    markers 16186   4685   4084   365   121   14    3    3    0

Timing with extracted parasitics (``make final-lookup``):

========== ============ ============ ============ ============
Mode       Setup, SS    Hold, SS     Setup, FF    Hold, FF
========== ============ ============ ============ ============
func       -100.9 ps    -22.0 ps     +71.2 ps     -34.1 ps
shift      +5752.5 ps   +4.5 ps      +5839.9 ps   -9.2 ps
========== ============ ============ ============ ============

The worst setup paths start at the tag SRAM and end in ``s2_valid_reg`` and
its neighbours. The SRAM's clock arrives at 355 ps at SS and the capturing
registers at 309 ps, and its read data reach their compare logic through
33 fF of wire::

    355.4  355.4 ^ u_tag_ram.u_ram/clk (fakeram7_64x256)
    239.8  595.2 v u_tag_ram.u_ram/rd_out[247] (fakeram7_64x256)
    161.7  756.8 ^ _35285_/Y (NAND2x1_ASAP7_75t_R)
    -107.3   slack (VIOLATED)    (global route)

The memory clock script meant to clock each memory with the registers that
write it, but its search for those registers finds no path, because the
memory's clock pin is disconnected while the search runs. Every memory is
therefore timed to the mean of all registers, less one buffer, and the chain
of buffers arrives later than planned. Clocking the tag SRAM earlier is the
first fix for the lookup's setup.

Not run or not finished
-----------------------

The slice has no routed database, so the top could not be placed on routed
views and has no run here. The slice's tree has 164 ps of clock slew at the
drain's gated leaves (``clknet_3_6__leaf_u_drain.g_bank[0].g_slot[5]...``)
and 1,596 hold buffers that left 424 hold misses at FF. The lookup's spare
cells have no supply connection, so sign-off's IR check cannot count them
and stops with an error.
