Clock tree and routing of the partitions
========================================

Run R1 took the slice and the lookup from their placed databases through the
clock tree, global route and detailed route. The slice started from the P3
placement (rebuilt unchanged with the new stage scripts, -19.7 ps). The
lookup started from a placement of the current RTL, with the ``drn_swath``
input. Both partitions repair setup at SS and hold at SS and FF in one
session, with the SRAM views loaded in both corners.

Memory clocks
-------------

The tree builder put the memories on a macro tree of their own, so their
clock pins are taken off before ``clock_tree_synthesis``. Hung on the
nearest leaf, the slice's band register files loaded one leaf with 16 pins
of 25 fF each::

    SLEW 818.010315 {u_band.g_group[1].g_bank[3].u_lane.u_band_ram.u_ram/rclk}

and the nearest leaf of the lookup's tag SRAM sat behind three balancing
buffers, 42 ps after the registers that write it, which its 50 ps hold time
turned into 101 unrepaired hold endpoints at FF::

    194.5 ^ u_tag_ram.u_ram/clk (fakeram7_64x256)
    -29.8   slack (VIOLATED)

Each memory now has a BUFx8 of its own beside its clock pins. It is fed from
a net of the ungated tree and chained with further buffers until it arrives
with the registers that write the memory (from the startpoints of the paths
into its inputs). A net below a clock gate is never used, since it would stop
the memory's clock with the gate.

Gated and free branches
-----------------------

Synthesis gives RVT clock gates (``ICGx1_ASAP7_75t_R``) while the tree is
built of LVT buffers. The two scale apart between corners, so registers
behind a gate arrived 37 ps before the mean at SS and after it at FF. Port
paths then failed setup at SS and hold at FF on the same register::

    371.7  clock network delay (propagated)     input reference, ss
    334.8  clock network delay (propagated)     u_band.rot_in_q[76]_reg/CLK, ss
    -106.5 slack (VIOLATED)

No data path repair can mend both. The clock gates now take the tree's Vt,
and the tree is built with clusters of at most 12 sinks and 25 um,
with ``-balance_levels``.

Global route
------------

The first global route of the slice, with adjustments from 0.5 on M2 to 0.2
on M6, had not ended after 100 overflow iterations. A short route with low
adjustments gave the congestion map: 258 overflowing edges, all vertical
(M3 and M5), in a band at y = 30 to 40 um under the register file rows, at
40% mean usage. With no adjustment on M3 and M5 (M2 0.2, M4 and M6 0.1) both
partitions route with no overflow.

Hold repair after global route put more buffers on the slice's issue
inputs, which could not be legalized in its north west corner (DPL-0036 on
24 cells). Legalized up to 80 um away they cost 300 ps of setup. Global
route therefore repairs setup only, and hold stays as the tree stage left
it.

Results
-------

========== =============== ============ ============ ============ ==========
Level      Stage           Setup, SS    Hold, SS     Hold, FF     Overflow
========== =============== ============ ============ ============ ==========
slice      tree, before    -289.1 ps    -350.1 ps    -352.4 ps
slice      tree, now       -44.5 ps     -12.4 ps     -33.1 ps
slice      global route    -13.7 ps     -16.8 ps     -42.5 ps     0
lookup     tree            -1.0 ps      -26.6 ps     -50.9 ps
lookup     global route    -13.8 ps     +27.5 ps     +2.4 ps      0
========== =============== ============ ============ ============ ==========

"Before" is the first tree with the memories on the nearest leaf. The slice's
remaining hold misses at FF are its ``iss_*`` inputs into ``u_issue``, whose
registers arrive after the mean at FF.

Detailed route
--------------

Detailed routing with four threads did not converge within the run's time.
After the first pass (iteration 0) the router reported::

    lookup  Number of violations = 38684    elapsed time = 01:00:33
    slice   Number of violations = 20832    elapsed time = 00:43:45

Nearly all markers lie on M2 and M3 (end-of-line keep-out, shorts and
spacing), for example in the lookup::

    Viol/Layer     M2     M3     M4     M5
    Short        3653   4033   1229    703
    eolKeepOut   7365   4009   3336   1032

Global route had left M2 at 55% and M3 at 51% of their capacity in the
lookup, against 18% on M5 and 11% on M6. The zero adjustment on M3, chosen
to clear the slice's vertical overflow, lets global route pack the lower
layers more densely than the detailed router can build. The next run should
keep M2 and M3 at 0.3 to 0.5 and leave M4 to M6 free, and judge the change
by the first detailed routing pass as well as by overflow.

A further global route of the lookup's tree database (run R1-trial) kept
capacity free on every layer (M2 0.5, M3 0.4, M4 0.3, M5 0.2, M6 0.2). It
had not cleared its overflow after 67 of 100 extra iterations (24 minutes)
and was stopped. A second trial (run R2-trial, outside make, in a copy with the
partitions widened to 38% starting utilization: lookup 120.096 x 97.2 um,
slice 166.752 x 97.2 um, same adjustments) ended the lookup's global route
after 86 extra iterations with GRT-0116 and 208 overflowing edges, never
more than 2 on one edge::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        166820    92676     55.55%        1 /  0 / 15
    M3        266064   150559     56.59%        0 /  2 / 47
    M4        238055   134782     56.62%        2 /  1 / 33
    M5        275296   100050     36.34%        0 /  2 / 68
    M6        214531    67771     31.59%        2 /  1 / 45

All 372 overflow markers of the congestion report lie within x = 20 to
60 um and y = 0 to 40 um, in front of the tag SRAM's pin edge, and their
nets are the tag read and write data (for example ``tag_read_data[83]`` and
``tag_write_data[133]``), 512 bits that leave one 46.8 um edge on M4. The
slice's trial was stopped before its route ended. More area alone therefore
does not cure it: the overflow is pin access at the memory edges (the tag
SRAM here, and the band register files' rows in the slice). The next
floorplan round should keep a cell-free channel in front of each memory's
pin edge and spread the logic that reads and writes the tag word, then judge
at global route with adjustments of at least 0.3 on M2 and M3.

Not run
-------

No partition reached ``8_route.odb``, so fill, extraction, timing with
parasitics, GDS, the partitions' views, the top's stages and every sign-off
run are still open. The scripts of those stages ran on a copy of the
lookup's globally routed database (fill, netlists, DEF, GDS, LEF abstract, a
timing view and the timing report), which shows that they work but says
nothing of their results. DRC, LVS, antenna, IR drop and power were not
measured.
