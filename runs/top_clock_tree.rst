Clock tree and global route of the top
======================================

Run R1-top took the top from synthesis (12,259 cells, the RTL of the swath
end and the reset handshake) through the clock tree and global route. The
partitions stood in as trial views: LEF abstracts from their placed
databases and SS, TT and FF timing views written from their clock tree
databases with placement parasitics, one corner per session. The stages
were run by hand with the Makefile's settings, because make builds the
top's views only from routed partitions.

Balance against the partitions
------------------------------

The tree builder takes a partition's insertion delay from the
``max_clock_tree_path`` arc of its view, 288 ps for the lookup and 332 ps for
the slice at SS. The partitions' registers sit at a mean of 218 ps (lookup)
and 238 ps (slice) at SS, so the first tree clocked the top's registers 60 to
90 ps after the partitions' registers. ``flow/cts_top.tcl`` now hangs each
partition's clock pin on a chain of 3 to 5 BUFx8, sized against SS and FF,
splits 23 groups of distant registers off leaf nets of 100 to 200 um, and
moves 35 late registers of the ungated tree to an earlier net.

==================================================== ============= ============
Top register latency less partition register latency SS            FF
==================================================== ============= ============
partition registers at the mid-point of the views     -10 to +12 ps -16 to +7 ps
partition registers at their measured means           +1 to +29 ps  -8 to +18 ps
==================================================== ============= ============

The top's core registers arrive at about 720 ps at SS and 425 ps at FF, and
``dec_clk`` at 205 and 112 ps. The clock slew is 58.3 ps at TT with placement
parasitics, against the 60 ps limit, and 95.4 ps at SS after global route, so
it will likely exceed the limit at TT once routed.

Global route
------------

The first global route met no overflow (M2 22.6%, M4 26.0%, M6 23.7%, M7
0.8%) but read -269 ps of setup at SS. With ``-resistance_aware`` on the
first route and on the route after repair, the stage ended at:

====== ===================== =========== ===================== ===========
Corner Setup WNS (endpoints) Setup TNS   Hold WNS (endpoints)  Hold TNS
====== ===================== =========== ===================== ===========
SS     -25.2 ps (7)          -88.7 ps    -28.3 ps (7)          -86.3 ps
FF     +129.9 ps             0           -38.5 ps (62)         -622.7 ps
====== ===================== =========== ===================== ===========

These are in the flow's mode, with ``scan_en`` free. The worst hold is on
scan inputs into late registers of the ungated tree. The top held 17,383
cells (5,765 buffers) and 3,310.5 um2 of cell area.

A static drop at TT on this database, with M8 and M9 given their extraction
resistance and fed at bumps 40 um apart, was 0.41% on VDD and 0.52% on VSS.
It leaves out the partitions' own current, so it is no sign-off figure.

Not run
-------

The first detailed routing pass took about 45 minutes and left 7,695
violations. It was stopped in its second pass. Fill, extraction, GDS, the
shift mode and the sign-off run of a routed top were not reached. An early
sign-off run on this database failed ``constrained`` on ``miss_data[71:69]``,
which the lookup drives with constants and whose view therefore has no arcs.
