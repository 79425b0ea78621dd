Run R16: every level from an empty build folder on the mended RTL
=================================================================

Run R16 builds every level again by make's stages, from an empty build
folder, on the RTL with three mends (commits 23a610a, c0b7045 and b50cd9d):
the slices drop rows past 65535 (a new slice input, ``iss_last_band``), a
dec reset keeps the input FIFO's contents, and the drain claims issue slots
only while the slice whose turn it is waits for a beat. The flow's
constraints now derate the partitions' views by 5% at every stage of the
top, as sign-off does (commit 5db00c1), and the top runs at 12 threads.
The partitions were started with ``make final-LEVEL gds-LEVEL
views-LEVEL``, side by side at 4 threads (7 for the route and the ECO).

Lookup
------

The lookup's RTL did not change, and synthesis gave the same netlist as
before (compared byte for byte after the later RTL changes). Every stage
then gave run R11's results again: global route with repair -15.8 ps of
setup at SS and +6.6 ps of hold at FF, a detailed route of 15,423, 3,699,
3,340, 191, 20, 5, 5, 0 violations (1 h 19 at 7 threads), an ECO whose
route went 7,536, 1,039, 733, 23, 2, 2, 0 (54 minutes), and a final
report of +5.0 ps of setup at SS and +7.5 ps of hold at FF, with 30,791
cells.

``signoff run signoff/lookup.toml --record``: SIGNOFF PASS, 27 passed, with
every figure in runs/signoff.csv as in run R11 and two new ones from the
bench (paired and one-column cycles an instance, 4 each).

Slice
-----

The slice's netlist changed with the first mend (the issue unit keeps a
flag for the last band through its pipeline and masks the register file
reads of rows past local row 15): 18,779 cells from synthesis (18,668
before), on the same outline of 154.224 x 97.200 um. Global route had no
overflow and read -59.0 ps of setup at SS (96 endpoints) and -4.0 ps of
hold at FF with no repair (run R12: -62.5 ps on 70), with 26,163 cells.

The detailed route took 3 h 54 at 7 threads, against 1 h 43 in run R12:
it ran beside the lookup's route and ECO, mutant runs and the testbench
runs of the mends, and its passes from the 13th on were tile passes of
about 8 to 10 minutes each. Its violations went 17,143, 5,473, 4,450,
1,374, 881, 587, 417, 338, 323, 216, 105, 47, 45, 31, 31, 19, 13, 13, 7,
7, 7, 3, 3, 3, 2, 5 and then 2 in each of its last six passes, so it
ended at its cap of 32 passes with 2 violations, which the ECO's router
is set to take on.

The ECO read -64.4 ps of setup at SS (102 endpoints) and -10.8 ps of hold
at FF (24 endpoints) on the routed extraction. It took out 20 hold
buffers on paths short of setup and added 108 hold buffers. Its router
then stopped on u_drain.g_bank[0].g_slot[3].word_q[29]_reg/D without an
access point (DRT-1231), and the stage went on as its restart does:
the wires of all 24,807 nets removed, the guides kept, and the whole
slice routed again in a session of its own. That route went 18,776,
5,897, 4,818, 1,350, 892, 707, 547, 356, 274, 208, 69, 23, 18, 18, 2, 2
and ended at its cap of 16 passes with 1 violation (2 h 35 at 7
threads). Its extraction read -14.8 ps of setup at SS (7 endpoints) and
+1.5 ps of hold at FF, and the swap stage after it (47 threshold-voltage
swaps) took the final report to -1.4 ps of setup at SS (1 endpoint) and
+0.4 ps of hold at FF, with 26,276 cells.

``signoff run signoff/slice.toml --record`` on that slice, started at
the end of the session: SIGNOFF FAIL, 23 passed; failed routing, lvs
and slack, open ir. Routing and LVS fail on the one short that the ECO's
route left, on M3 between VDD and u_drain.g_bank[1].g_slot[3].u_gate.gated_clk
at (101.43, 60.21) um. Setup misses by 2.8 ps at SS on one endpoint, from
fwr_row[0] to the enable of the fill path's clock gate (u_tile.u_fill_gate),
and hold passes by 0.4 ps. The IR drop is run R15's (0.600% on VDD, 0.581%
on VSS), as its pending row gives. Mutants, bench, gate-level simulation,
coverage, DRC, equivalence, crossings, clocks and the rest pass, and power
reads 102.9 mW. The short and the setup miss are the next work: the
short wants the drain slot's gate net routed again on its own, and the
fill gate's enable path a swap or a larger driver.

Top
---

make started the top once both partitions had their GDS and views, at
the end of the session; it had reached its global route when the
session ended, so the top of run R16 has no routed database, GDS or
sign-off run.

Not run or left open
--------------------

The top's stages after its placement, its sign-off run, the own checks
on final data, and ``make signoff`` as one command.
The figures of runs R15 and R15b stand for the layouts of the RTL before
the mends.
