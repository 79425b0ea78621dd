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
slice routed again in a session of its own. That route was still running
when these records were written, so the slice of run R16 has no final
database, GDS, views or sign-off run here.

Top
---

Not built: make starts the top once both partitions have their GDS and
views.

Not run or left open
--------------------

The slice's and the top's stages after the slice's ECO, their sign-off
runs, the own checks on final data, and ``make signoff`` as one command.
The figures of runs R15 and R15b stand for the layouts of the RTL before
the mends.
