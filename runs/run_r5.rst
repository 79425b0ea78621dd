Run R5: every level rebuilt from a clean checkout, the top on early views
==========================================================================

Run R5 builds every level from synthesis in an empty build folder, with the
changes below, at 4 threads up to global route and at 7 (lookup, top) and
8 (slice) threads in detailed routing. Placement-stage, tree-stage and
global-route figures are estimates; the extracted figures come from the
final stage and from ``signoff run``.

Changes and what they gained
----------------------------

Resistance-aware global route in the slice
   On the same tree-stage database, the slice's global route read setup
   -279.8 ps at SS (170 endpoints, the drain's beat select) and hold
   -23.1 ps at FF without it, and -62.8 ps (38 endpoints) and -0.1 ps with
   it, with 406,716 um of wire instead of 414,195 and M3 at 58.4% of its
   adjusted capacity instead of 61.1%. It took 10 min 22 s instead of
   7 min 07 s. The slice is now routed so (GRT_RES_AWARE), as the top was.

The lookup's clock tree tuned
   With the tuning that the slice and the top use (leaf split, gated
   branches balanced, free registers' chain trimmed, late registers moved),
   the lookup's tree stage read setup -7.1 ps at SS and hold +6.2 ps at FF,
   worst clock slew 41.7 ps at SS, and its global route after repair -15.6
   ps at SS with hold met (+23.9 ps at SS, +6.8 ps at FF), against -65.7 ps
   with the builder's own tree (run R4 and again in R5). The repair left
   29,224 cells instead of 28,543.

The top on early views
   The top is floorplanned, placed, clocked and routed on abstracts and
   timing views written from the partitions' global routes
   (``make early-views-LEVEL``), so that it does not wait for the slice's
   detailed route. Its timing reports, ECO, GDS and sign-off take the
   routed views.

Partition areas blocked at the top
   The abstracts block each layer only as far as the partition's shapes
   reach: the routed lookup's from 0.085 um inside its east and west edges,
   the early one from 1.08 um, as far as the grid reaches. A top routed on
   the early abstract could have put wires beside the partition's edge
   wires. Blocking the whole outline in the abstracts left the top's grid
   unable to join the band's lowest rails (PDN-0179), so the top now puts
   routing blockages over each partition's area on the layers that its
   abstract blocks, after the grid and 2 um short of the north edge where
   the pins are. The top's first detailed route on the older database was
   stopped after ten minutes and the top built again from its grid.

Late registers of the top's tree
   The builder's wire repair put a long branch of the top's register tree
   to the east end behind four buffers, and the drain's and output
   buffer's control registers there arrived up to 106 ps after the mean at
   FF (558 ps against 452 ps): hold repair at the tree stage left -81.1 ps
   at SS and -119.7 ps at FF. Registers more than 30 ps after the mean at
   FF are now hung, a leaf's group at a time, on a chain from an earlier
   tree net, as the memories are: six groups (32 registers), arriving
   within 12.3 ps of the mean at SS. The tree stage then met hold (+20.1 ps
   at SS, +5.6 ps at FF) with setup -70.5 ps at SS on six scan_out paths
   from slice 3.

Results
-------

Stages up to global route took 4 to 25 minutes each at 4 threads (lookup
tree stage 20 minutes, slice global route 10 minutes); detailed routing is
most of the run.

Lookup (GDS, views, whole sign-off run)
   Tree stage: setup -7.1 ps at SS, hold +6.2 ps at FF, worst clock slew
   41.7 ps at SS (estimates). Global route: 0 overflow; after repair setup
   -15.6 ps at SS, hold +6.8 ps at FF (estimates). Detailed route: 15,217,
   3,593, 3,388, 187, 28, 7, 7 and 0 violations, 1 h 27 at 7 threads,
   12.3 GB peak. 29,224 cells (23,515 synthesized), 560 SLVT (1.9%,
   ``make check-slvt OWN_LEVELS=lookup``), 62.6% routed utilization.

   ``signoff run signoff/lookup.toml --record``: SIGNOFF OPEN, 24 checks
   passed (DRC, LVS, clocks, equivalence, gate-level simulation, power and
   the rest); open: setup -58.4 ps at SS (47 endpoints, TNS -1.297 ns, the
   scoreboard's eligibility into the in-flight table's counts), 11 pins
   over the 320 ps slew limit at SS and TT and 22 at FF (worst 369 ps at
   FF), static IR drop 0.524% (VDD) and 0.532% (VSS) against the 0.5%
   share. Hold passes at every corner in both modes (+3.3 ps at FF in
   func). Power 14.0 mW on the workload at TT.

Slice
   Tree stage: setup -18.2 ps at SS, hold -0.1 ps at FF, worst clock slew
   67.1 ps at SS (estimates), as in run R4. Global route, resistance-aware:
   0 overflow (M2 44.4%, M3 58.4%), setup -62.8 ps at SS, hold -0.1 ps at
   FF (estimates), no repair. Detailed route at 8 threads: 23,577
   violations after the first pass, 242 after the eleventh, 12 after the
   twenty-third and 6 from the thirty-sixth, with passes growing to 30
   minutes; it was stopped after 46 passes (5 h) at the end of the
   session, so the slice has no routed database from R5.

Top (on the early views)
   Tree stage: setup -70.5 ps at SS on six scan_out paths from slice 3,
   hold +20.1 ps at SS and +5.6 ps at FF, worst clock slew 63.6 ps at SS
   (estimates); the partitions' registers within 16 ps of the top's at SS
   and FF. Global route: 0 overflow (M2 24.3%, M4 26.9%, M6 24.6%); after
   repair setup -31.8 ps at SS (7 endpoints) and hold -5.6 ps at FF (11
   endpoints), estimates. Detailed route: 9,715, 828, 430, 4, 1, 1 and 0
   violations, 46 minutes at 7 threads, 14.7 GB peak. 19,816 cells.
   Layout: runs/mbalen_rc_routed.png, from the final stage's DEF, with the
   partitions drawn as their abstracts.
