Run R7: the top rebuilt on the partitions' routed views, every level signed off again
====================================================================================

Run R7 rebuilds the top from synthesis on the partitions' routed views
(run R6's slice and lookup, whose databases, netlists and parasitics came
out byte for byte the same when the flow ran their final stage again) and
runs the whole sign-off of every level again, since the RTL changed. The
partitions' GDS were streamed again for the top (the stream out is not
byte for byte repeatable), so their own runs were repeated on them.

Changes and what they gained
----------------------------

Rotation selects held once (rc_rotation)
   The four destinations' load enables were one function, and their
   source selects the same up to a rotation; synthesis merged the equal
   registers, and sign-off's RTL-to-netlist check found the 256 next
   states of u_rotation.g_destination[1].data apart (run R6), its
   synthesis-to-layout check 13 of g_destination[3]. The RTL now holds one
   load register and one select, which each destination takes rotated by
   its index. The bench, coverage and mutants pass on it. R7: the rtl and
   equiv checks pass at the top.

The band's lowest row removed (flow/floorplan_top.tcl)
   The band's lowest row lay on the edge of the partitions' halo, where the
   grid put no via on its ground rail: in R6 a clock buffer on that row had
   no ground and read 223% of drop. The row and its 31 taps are gone. R7:
   no cell without ground; the top's drop now reads 14.063% on VDD and
   12.71% on VSS inside slice 0's area (see Results).

The top built on the routed views (mbalen_rc_EARLY_VIEWS = 0)
   R7: the macros check passes (R6 found the early abstracts 12 items apart
   from the routed ones). Global route on them read setup -17.0 ps at SS
   and hold +2.9 ps at FF (R5 on the early views: -31.8 ps and -5.6 ps).
   Synthesis to GDS took 73 minutes at 4 threads (7 in detailed routing).

Crossing entries (signoff/mbalen_rc.toml)
   The core reset level's synchroniser entry comes ahead of the input
   FIFO's, which took its crossing first, and the FIFO's gated_by names the
   flush synchroniser's register by a pattern that the netlist's register
   name matches. The crossings check passed on R6's top netlist and passes
   in R7.

Tried to global route and left off: the slice's scan-enable tree by location
   flow/scan_enable_tree.tcl splits the scan enable's 4,403 loads in halves
   across their longer span into groups of at most 20, puts a buffer at
   each group's centre, and groups those buffers the same way (292 buffers
   in 3 levels); the gain repair before placement leaves the tree alone. On
   a scratch copy of the slice it cut the legalized wire length by 10%
   (216,987 against 241,617 um), but global route read setup -89.8 ps at SS
   over 228 endpoints against R6's -62.8 ps over 38; the scan-enable slews
   at global route were not read. It stays off (slice_SCAN_TREE = 0).

Results
-------

Slice (run R6's routed database and GDS streamed again)
   ``signoff run signoff/slice.toml --record``: SIGNOFF OPEN, 22 passed;
   open: routing (7 violations), lvs (the short), ir (1.25% VDD, 1.35% VSS),
   slack (setup -268.9 ps at SS), electrical (371 pins at SS), the figures
   of R6, each with its row in signoff/pending.

Lookup (run R5's routed database, GDS streamed again)
   ``signoff run signoff/lookup.toml --record``: SIGNOFF OPEN, 24 passed;
   open: ir (0.532%), slack (setup -58.4 ps at SS, hold +3.3 ps at FF),
   electrical, the figures of R6.

Top
   ``signoff run signoff/mbalen_rc.toml --record``: SIGNOFF FAIL, 20 passed
   (equiv, rtl, crossings, macros, LVS, routing, grid, gate-level
   simulation, bench, coverage, mutants, power and the rest). It failed only
   on the pending rows of equiv, rtl and macros, which are now removed.
   Open: slack (setup -139.0 ps at SS, 93 endpoints, TNS -3.741 ns, worst
   from slice 3's drn_out_valid to u_drain.sent[1]_reg; scan_out[3] 51.9 ps
   short of its output budget; -1.5 ps at TT; hold -24.1 ps at FF, 69
   endpoints, -5.0 ps at SS, -8.1 ps at TT), electrical (119 pins at SS, 16
   at TT, 4 at FF, worst 392.6 ps), clocks (71.3 ps at TT on 2 of 4,153
   clock pins), ir (14.063% VDD, 12.71% VSS at (180.576, 48.957 um) inside
   slice 0; its cause is not found), drc (one V5 spacing at (167.72,
   73.77 um), the place of R6's), levels (the partitions' runs are OPEN).
   12,231 cells synthesized, 3,495.1 um2 of cells, 529,620 um of wire,
   437.1 mW. Layout: runs/mbalen_rc_routed.png.

Own checks (on the final databases)
   Scan shift passes at every level (the top's run 637 s), four-state on
   RTL and netlists, SLVT share and utilization pass. Flat timing fails:
   func setup -444.2 ps at SS and -169.6 ps at FF (u_fill_path.band_data
   into slice 3's u_tile.fill_data_q), func hold -5.0 ps at SS and
   -24.1 ps at FF, shift hold -9.4 ps at FF. IR shares fail: top 14.063% +
   slice 1.354% = 15.418% against 3%.
