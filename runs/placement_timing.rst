Placement timing at 16 pixels
=============================

Run P3 placed every level at ``SLICE_PIXELS`` 16 after the RTL fixes of the
first placement and with setup repair added to the placement stage
(``repair_timing -setup`` after ``repair_design``, before detailed
placement). Timing is at SS with 5% on-chip variation, 10% on the SRAM
views and ideal clocks. The top is timed with the partitions' placed
Liberty views.

========== ============== ============== ==============
Level      WNS before     WNS after      TNS after
========== ============== ============== ==============
slice      -19.7 ps       -19.7 ps       -97 ps
lookup     -63.0 ps       -10.3 ps       -16 ps
top        -107.5 ps      +5.2 ps        0
========== ============== ============== ==============

"Before" is the placement without setup repair (lookup) or before the drain
fixes (top). Worst paths after::

    slice   -19.7   3  u_drain.out_data_q[105]_reg/QN  drn_out_data[105]
    lookup  -10.3  17  s0_fields[12]_reg/QN  s1_way_pending[1]_reg/D
    top       5.2  16  u_out_buffer.read_index[0]_reg/QN  u_drain.outstanding[3]_reg/D

The top's -107.5 ps came from the drain's start term: the compare of the
base and closed tile-rows fanned out through 300 ps of wire buffers to turn,
step and credit registers that the placer spreads along the band toward the
slices they drive. The compare is now registered from the next values of
both counters, which moves no event by a cycle.

The slice's remaining miss is its drain output register to
``drn_out_data``. The 800 ps output delay leaves 170 ps, and ASAP7's
QN-only flip-flops need an inverter before the port buffer. It is left for
the clock tree stage, where useful skew on these registers or a partition
budget moved from the top's 530 ps are the options.

Placed cells (no taps): 4 x 20,944 + 25,217 + 13,373 = 122,366.

Not checked: clock tree, hold, routing, DRC. SLVT share after placement is
1.7% (slice), 1.1% (lookup) and 0.2% (top).
