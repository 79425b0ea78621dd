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
