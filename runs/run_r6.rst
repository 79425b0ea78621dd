Run R6: the slice routed and repaired, the lookup's ECO, every level signed off
==============================================================================

Run R6 continues run R5 on its databases: the stages up to global route of
every level and the routes of the lookup and the top are R5's (the flow
rebuilt the slice up to global route from the same inputs, and its keys,
which hash the databases, came out unchanged). Placement-stage, tree-stage
and global-route figures are estimates; the extracted figures come from the
final stage and from ``signoff run``.

Changes and what they gained
----------------------------

The slice's detailed route at 14 threads, capped at 32 passes
   The slice's route ran alone at 14 threads (8 in R5). Its violation
   counts pass for pass were those of R5 (23,577, 10,288, 9,276, ...), so
   the cap of 32 passes leaves the few violations that R5 had there, and
   the DRC repair stage takes them.

DRC repair stage (flow/drc_repair.tcl)
   The detailed router's last report names each violation with its box and
   nets. The stage removes the wires of those nets and of the 24 nets with
   the smallest span whose global-route guides meet the box grown by
   0.5 um (1 um, 1.5 um in later rounds), and routes them again with every
   other wire kept, up to three rounds. A line of the report that it does
   not read stops it. On a copy of the routed lookup, with two violations
   written by hand into its report, it chose 49 nets and the router's first
   pass over them stood at 136 violations at 40% (stopped there, at one
   thread, after 50 minutes).

ECO stage routes only what it touched
   The ECO stage (flow/eco.tcl) removed every wire and routed the whole
   level again. It now removes only the wires of the nets whose pins
   changed or moved (a swap to another threshold voltage keeps the
   footprint, so its nets keep their wires), and of the nets with a guide on
   M1 to M3 over a new or resized cell. Two faults were found on the
   lookup's first tries, each stopped in the router's first pass:

   - The incremental global route starts with a whole route of its own, so
     every net got new guides, and the router took nets whose wires lay
     outside them: 1,469,902 violations at 80% of the first pass. The ECO
     now keeps each net's guides and puts them back on the nets that the
     repair left alone.
   - Extraction in the same session dropped the router's patches from the
     wires it read, and the router then took those nets again: 565,136
     violations at 30% of the first pass, on large-fanout nets that the
     repair had not touched. The routed database is now extracted in a
     session of its own (flow/extract.tcl).

   With both faults mended, the lookup's ECO (on R5's routed lookup)
   repaired 5 slew nets, met setup at SS on its extracted estimate (+6.9 ps
   against a 5 ps margin, from -58.4 ps) with 87 threshold-voltage swaps and
   6 larger cells, added 13 hold buffers (hold margin 10 ps), and took 51
   nets and 739 nets with guides over the 19 new or resized cells to route
   again. Its router stood at 10,743 violations after the first pass (15
   minutes at 7 threads) and 1,540 after the second, then stopped in the
   third on a scan-enable pin left without an access point (DRT-1231, on
   u_flags.valid_bits[146]_reg/SE). The lookup therefore keeps run R5's
   routed database and sign-off, and the ECO stays off at every level. The
   DRC repair stage now takes that case: it removes the wires of the pin's
   cell's nets and starts the router again (not yet exercised).

Results
-------

Slice (routed database, GDS, views, whole sign-off run)
   Detailed route at 14 threads, capped at 32 passes: 23,577, 10,288,
   9,276, 3,497, 2,262, 1,535, 1,290, 1,086, 874, 435, 242, 165, 105, 74,
   69, 63, 63, 71, 46, 31, 30, 30, 12, 12, 12, 12, 12, 11, 11, 8, 8 and 7
   violations, 3 h 03 (the lookup's ECO ran beside it for an hour), 14.6 GB
   peak. The seven left: one short on M6 (_03253_ to _03330_), four metal
   spacings on M3 and M4 (three to the band SRAM's edge at y 90.74 um), one
   V5 cut spacing on a drain clock gate's root net.

   The DRC repair stage on them took 103 nets and stopped on DRT-1231 four
   times in a row, each time on another drain register's pin
   (u_drain.g_bank[2].g_slot[7] and g_bank[3].g_slot[7]), with only the
   pin's cell's nets removed; a scratch copy with the wires around the
   pin's cell removed as well (112 to 176 nets a time) stopped the same way
   four times and was ended. The slice was finished from the route's own
   database (DRC_REPAIR off).

   Final stage (extracted, SS): setup -268.8 ps (184 endpoints, TNS
   -16.49 ns) on the drain's beat select, through a chain of four BUFx24
   stages with 32 to 37 loads each and launched 41 ps later than it is
   captured; hold +9.7 ps at SS and -3.3 ps at FF (11 endpoints); worst clock
   slew 68.3 ps. 25,980 cells (18,668 synthesized). Layout:
   runs/slice_routed.png.

   ``signoff run signoff/slice.toml --record``: SIGNOFF FAIL, 22 checks
   passed (DRC on 36 of 160 windows, equivalence, gate-level simulation,
   clocks, crossings, bench, coverage, mutants and the rest); failed:
   routing (the seven violations), LVS (the short), electrical (371 pins
   over the 320 ps slew limit at SS, worst 1.25 ns on the drain's
   scan-enable pins), IR (1.25% on VDD, 1.35% on VSS against the 0.5%
   share, at a band SRAM); open: slack (setup -268.9 ps at SS, 138
   endpoints, TNS -15.81 ns; -64.7 ps at TT; hold -3.3 ps at FF). Power
   103.2 mW.

Lookup
   R5's routed database, finished again by the same final stage (the final
   stage runs again on every call of make, from the same database; see
   the open items), and streamed again with the new GDS script.
   ``signoff run signoff/lookup.toml --record``: SIGNOFF OPEN, 24 passed,
   open: ir (0.524% VDD, 0.532% VSS against 0.5%), slack (setup -58.4 ps at
   SS), electrical (11 pins over the slew limit at SS and TT, 22 at FF),
   the same figures as R5.

Top (routed on the early views, finished on the routed views)
   Final stage (extracted, SS): setup -115.2 ps (39 endpoints), hold
   -10.5 ps at SS and -14.9 ps at FF (125 endpoints), worst clock slew
   72.9 ps at SS. The stream out first stopped on the partitions' SRAM
   cells, which it had renamed after the partition and then taken for
   cells without layout; they now keep the kit's names.

   ``signoff run signoff/mbalen_rc.toml --record`` (run again once both
   partitions' own runs had finished, so that its levels check reads
   them): SIGNOFF OPEN, 19 checks passed (LVS, routing, bench, coverage,
   gate-level simulation, power and the rest); open, each with its row in
   signoff/pending: slack (setup -115.2 ps at SS, 51 endpoints; hold
   -21.7 ps at FF, 172 endpoints), electrical (100 pins over the slew limit
   at SS), clocks (66.7 ps at TT on core_reset_reg/CLK), IR (VSS 223% at
   clkbuf_u_slice3_0, a cell whose VSS is not joined), DRC (one V5 spacing
   on 234 of 1,168 windows), macros (the layout was made with the early
   abstracts), crossings (the input FIFO's read-pointer synchroniser and
   the core reset synchroniser's entry), equiv (13 registers of
   u_rotation.g_destination[3] differ between the synthesized and layout
   netlists), rtl (256 registers of u_rotation.g_destination[1] differ
   between the RTL and the synthesized netlist), levels (the partitions'
   own runs are OPEN and FAIL). Power 437.5 mW, with each partition counted
   at its own run's figure. The first run of the top, made while the
   slice's own run was still going, read the same figures and failed its
   levels check on the partitions' GDS.

Own checks (``make own-checks``, on the final databases)
   Scan shift passes at every level (the top's 7 chains over the
   partitions' 4 each), the four-state simulation passes on the RTL and
   the netlists, the SLVT share is 1.8% (slice), 1.9% (lookup) and 1.7%
   (top), and the starting utilization and channels pass. Flat timing
   fails in func: setup -426.0 ps at SS and -150.7 ps at FF from the top's
   u_fill_path.band_data registers into slice 3's u_tile.fill_data_q
   registers, and hold -10.5 ps at SS and -14.4 ps at FF; shift passes.
   The IR shares fail (slice 1.354%, lookup 0.532%, top 223.8%).
