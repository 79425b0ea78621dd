Run R19: sign-off again with every SRAM counted at least at the requirements' figure
====================================================================================

Run R19 builds nothing. It runs the signoff command (signoff 1.6d, with
--record) again on the layouts of runs R16 (lookup), R17 (slice) and R18
(top), on the build folder of those runs, after the sign-off limits of
the slice and the lookup changed the figure that the power check adds to
each SRAM's Liberty power. No RTL, constraint, flow or layout changed.

The SRAMs' figures
------------------

The power check counts an SRAM at its Liberty's power plus the limits'
``power.macro_mw``. Run R19's power reports give the Liberty's part at
1 GHz: 2.83 to 2.85 mW for a 256x128 and for the 64x256 tag SRAM (clock
pin and 0.129 mW of leakage) and 5.52 to 5.54 mW for a 64x64 register
file (two clock pins).

============================ ================== ==================
SRAM                         Before (run R18)   Run R19
============================ ================== ==================
256x128 (4 a slice)          8.8 mW (+6.0)      6.0 mW (+3.2)
64x64 register file (8)      7.5 mW (+2.0)      5.5 mW (+0)
64x256 tag SRAM (lookup)     7.85 mW (+5.0)     5.05 mW (+2.2)
============================ ================== ==================

The requirements take 6, 2 and 5 mW for the drop; every SRAM now counts
at least that.

Figures before and after
------------------------

Before: the whole sign-off runs of ``make signoff`` in run R18. After: the
whole runs of run R19, the partitions first, then the top, which takes
their power from their runs.

======================= ======================== ========================
Figure                  Run R18                  Run R19
======================= ======================== ========================
Slice verdict           SIGNOFF OPEN (ir)        SIGNOFF PASS, 27 passed
Slice power at TT       102.9 mW (SRAMs 95.6)    75.7 mW (SRAMs 68.4)
Slice drop VDD / VSS    0.59986% / 0.581%        0.44071% / 0.42686%
Lookup verdict          SIGNOFF PASS             SIGNOFF PASS, 27 passed
Lookup power at TT      13.9 mW (SRAM 7.85)      11.1 mW (SRAM 5.05)
Lookup drop VDD / VSS   0.21043% / 0.29886%      0.21043% / 0.29886%
Top verdict             SIGNOFF OPEN (ir,        SIGNOFF OPEN (ir),
                        levels)                  28 passed
Top power at TT         436.7 mW                 325.1 mW (partitions
                                                 313.9)
Top drop (check ir)     2.8163% / 3.4784%        2.072% / 2.5593%
make check-ir-spread    0.718% / 0.958%, PASS    0.582% / 0.705%, PASS
make check-ir-shares    FAIL (slice 0.600%)      PASS, 4 of 4
======================= ======================== ========================

Both partitions' worst points stay where they were: the slice's at band
register file u_band.g_group[1].g_bank[1] (116.044, 44.352) um, the
lookup's at clock buffers clkbuf_4_11_0_core_clk_regs (VDD) and
clkbuf_2_1_0_core_clk_regs (VSS). The top's worst points in sign-off's
check are at slice 0's middle, x = 181.656 um (VDD at y = 48.957 um, VSS
at y = 49.923 um); VDD now passes there and VSS misses the 2.5% by 0.059
points. In make check-ir-spread the worst points are slice 1's load at
(266.868, 5.373) um on VSS (0.705%) and the clock buffer
clkbuf_leaf_5_core_clk on VDD (0.582%). check-ir-shares reads the slice
0.441%, the lookup 0.299%, the top 0.705% and the top with the slice
1.146% against 3%.

Every other figure of runs/signoff.csv is as in run R18 at every level
(setup and hold slack, cells, areas, wire length); only power_mw changed.

Order of the runs
-----------------

The first slice run ended SIGNOFF FAIL, because its pending row for the
ir check now covered nothing; with the row removed, the second ended
SIGNOFF PASS. The lookup ran twice with the same result, the second time
to record its figures again. The top's pending row for the levels check
was removed before the top's run, since both partitions then passed, and
its levels check passed. The top's ir row, a 'tool:' row, stays with the
new figures; the own pending row of the IR shares is removed.

Not run
-------

The other own checks (flat timing, scan shift, four-state, SLVT share and
utilization) were not run again: they read the same layouts and netlists
as in run R18, and none of them reads power. ``make signoff`` did not run
as a whole.
