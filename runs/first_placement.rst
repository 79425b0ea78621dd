First synthesis and placement
=============================

Runs P1 (32 pixels) and P2 (16 pixels) took every level through synthesis,
the scan swap, floorplan, power grid, global and detailed placement, with
timing at SS (5% on-chip variation, 10% on the SRAM views, ideal clocks). They
decided ``SLICE_PIXELS`` and drove the first RTL timing fixes.

Cell counts and SLICE_PIXELS
----------------------------

From ``build/<level>/reports/place.txt``::

    level slice            (32 pixels)
    placed cells 23239, taps and end caps 3966
    level slice            (16 pixels)
    synthesis: cells 18743, slvt_cells 1338, slvt_share 7.1%
    placed cells 21030, taps and end caps 3947
    level lookup           (32 pixels)
    synthesis: cells 23391, slvt_cells 2319, slvt_share 9.9%
    placed cells 24377, taps and end caps 1147
    level mbalen_rc        (32 pixels)
    synthesis: cells 14328, slvt_cells 651, slvt_share 4.5%
    placed cells 16236, taps and end caps 3329

========== ============== ==============
           32 pixels      16 pixels
========== ============== ==============
4 slices   92,956         84,120
lookup     24,377         24,377 (the 32-pixel run)
top        16,236         16,236 at most (the 32-pixel run)
total      133,569        124,733 at most
========== ============== ==============

16 pixels lies nearer the planned 112,000 cells and was set. The top and
lookup were not placed again at 16 pixels before the choice. The top's own
logic is smaller at 16 (10,067 against 11,057 cells in a synthesis of the
RTL alone), so its 32-pixel count bounds the total from above.

Timing at placement
-------------------

P1-lookup missed by 325 ps::

    -325.2  21  s1_y[4]_reg/QN  s2_eligible_reg/D
    -276.0  19  u_tag_ram.u_ram/rd_out[176]  marker_limit[11]_reg/D
    -273.9  26  u_scoreboard.entry_slot[219]_reg/QN  s2_set_data[87]_reg/D

The overlap vector used 17-bit subtractors on footprints, the bypass compare
of the packet ahead sat behind the SRAM read, and tile presence entered the
cycle-2 term. The fix (RTL, not flow): equal-or-adjacent compares on
tile-row and column, the bypass compare registered in cycle 1, the new key
merged at the tag write, and presence applied in the cycle-3 issue term.
The lookup then placed at -113 ps, and after a second round at -62 ps::

    -61.9  16  u_scoreboard.g_entry[13].u_entry.eligible_q_reg/QN  iss_slot_q[1]_reg/D
    -47.2  16  s0_fields[44]_reg/QN  s1_way_pending[1]_reg/D

P2-top at 16 pixels missed by 122 ps on ``out_valid``, whose reset gate took
its synchronizer from the west end, and by 77 ps from slice3's beat valid
into the drain's turn logic::

    -122.2   7  u_core_reset_sync.u_stage2/QN  out_valid
     -76.8  24  u_slice3/drn_out_valid  u_drain.row_valid[1]_reg/D

The fix gave ``out_valid`` a reset synchronizer of its own at the east end,
registered the end of each drain turn and the last beat before they steer
credits and the base, and drove ``drn_base`` from a copy of the base register.
Run P3 judges these.

The slice met timing at 32 pixels (+59.7 ps) and missed by 19.7 ps at 16,
on its drain output register to ``drn_out_data`` (170 ps of output budget,
clock-to-QN, the inverter that a QN-only flop needs, the port buffer).

Not checked
-----------

No clock tree, hold, routing, overflow or DRC. Timing is with ideal clocks
and placement parasitics. The partition views at the top come from the
placed partitions and carry their pre-tree clock latency.
