Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each row gives the failing case that was shown, its
severity, the fix now in the specification, and the test or run that covers
it. Test names are runs of the top-level testbench (``+test=NAME``).

DR-12 to DR-16 came from a second reading of the plan, after the RTL was
written. Each was run as a directed test on the design as it stood. DR-12 and
DR-14 passed unchanged, and the others led to the fixes given.

.. list-table::
   :header-rows: 1
   :widths: 6 10 38 28 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - Instance I (dark, x 40, y 8) misses and waits for its fill. The
       tile-row 0 marker, two cycles behind, holds no scoreboard entry,
       issues at once and closes tile-row 0 about 12 cycles later. Tile-row 0
       drains without I, and I then writes into the ring slot of tile-row 4 or
       waits for ever.
     - A marker takes a scoreboard entry whose footprint is its whole
       tile-row, so it issues behind every older instance that touches it. An
       instance for a closed tile-row is discarded.
     - ``markers``
   * - DR-2
     - serious
     - Packets O and A leave the FIFO two cycles apart. O's tag write and
       scoreboard insertion land after A's probe. If O evicts K2 and A carries
       K2, A hits a way that is being refilled with another tile. If both
       carry a new key, two ways get the same key. If O is a dark miss and A
       an overlapping clear hit, A issues first and a pixel at 255 ends at 255
       instead of 0.
     - Bypass registers hold each packet's allocation and insertion until the
       array and the scoreboard show them. Compare, victim choice and the
       overlap vector take them in cycle 2.
     - Murphi pipeline model; ``miss``, ``order``
   * - DR-3
     - serious
     - The tag SRAM has no write mask. Clearing way 1's pending bit after its
       fill rewrites the whole set, and a copy taken at an earlier allocation
       puts a stale key back into way 0.
     - Valid and pending bits are flip-flops. The array holds keys only and
       is written once per allocation with the set as probed, merged through
       the bypass.
     - Murphi pipeline model; ``miss``
   * - DR-4
     - serious
     - At 32 pixels every cycle reads three banks in each row group, so both
       banks of a drain beat are free about one cycle in 32. The drain then
       runs only when issue stops, and one instance every 4 cycles results.
     - The drain reads in whichever bank is free and claims issue slots when
       it falls behind. The specification derives the coverage at which one
       instance every 2 cycles holds with drains running.
     - ``workload`` (hit_cycles_per_instance), ``drain``
       (paired_cycles_per_instance, column_cycles_per_instance)
   * - DR-5
     - serious
     - A new instance issues in cycle 5 and a waiting instance whose fill
       completed issues in cycle 6. Their rows meet in one slice output
       register and the band buffer sees twelve accesses for eight register
       files.
     - At most one issue per issue interval. The instance that loses the slot
       enters the scoreboard.
     - ``order``
   * - DR-6
     - serious
     - core_rst_n falls. The FIFO read side is in reset 2 to 3 core cycles
       later, the write side up to 4 ns later, and packets accepted in between
       are lost. After a dec reset alone the read side can replay an old
       entry. A lost marker hangs issue three tile-rows later.
     - A core reset reaches the FIFO's write side only through two-stage
       synchronizers. It closes inst_ready within three dec_clk edges (four
       if a synchronizer's first stage resolves late), and a flush handshake
       then clears both pointers, which discards the packets taken until
       then with the FIFO's contents. inst_ready rises again only when the
       flush, the core reset and the tag walk are done. A dec reset closes
       inst_ready alone and keeps the pointers and words, so every accepted
       packet takes effect once, and the stream resumes with the end marker
       of the interrupted tile-row.
     - ``core_reset``, ``dec_reset``, ``resets``
   * - DR-7
     - serious
     - The rasterizer holds miss id 0 (key K1) when core_rst_n pulses. After
       reset the first miss (K2) gets id 0 again and K1's fill lands in K2's
       slot. A reset after fill beat 7 leaves the beat counter out of step.
     - The rasterizer's miss and fill side is reset with core_rst_n. A fill
       beat whose id has no pending miss is dropped without an SRAM write.
     - ``core_reset``, ``miss``
   * - DR-8
     - serious
     - A drain hold set after tile-row T-1 stops issue, the scoreboard and
       FIFO fill, and the release write behind them is never decoded. A miss
       limit of 0 stalls the next miss the same way.
     - The drain has an explicit tile-row boundary state for the hold, whose
       definition must not stop the stream that carries its release. A miss
       limit of 0 acts as 1.
     - ``config`` (miss limit 0); the hold itself is part of the second ECO
   * - DR-9
     - serious
     - A slice's SRAMs draw about 2.7 W/mm2. Scaled from a measured 1.3% at
       1.6 W/mm2 with feed points under 16 um pads, the top would drop about
       2.2% before logic power, over a 2% share.
     - 0.5% in each partition and 2.5% in the top, with feed points on the
       M9 straps at a pitch of at most 40 um.
     - the sign-off IR check of each level, ``make check-ir-spread`` for
       the top (which stands in for sign-off's check there) and ``make
       check-ir-shares``: in run R8 the top reads 0.945% and 1.377% on its
       new M8 and M9 grid under 16 um bump pads, within its share; the
       lookup 0.532% and the slice 1.35%, over theirs, listed in
       signoff/pending; the finding is met at the top only
   * - DR-10
     - moderate
     - SRAM inputs need about five hold buffers each, so a synthesis of
       112,000 cells places at about 130,000. Choosing SLICE_PIXELS on the
       synthesized count can pick the wrong value.
     - SLICE_PIXELS is set from the placed count, and the logic columns
       beside the tile SRAMs leave room for the hold buffers.
     - the synthesis and placement counts of runs P1 to P3 (the Size table
       of the specification); in run R5 the routed lookup holds 29,224
       cells against 23,515 synthesized, and the top 19,816 after global
       route
   * - DR-11
     - serious
     - With a drain window of four words (one per bank) and compositing at
       one instance every 2 cycles, the one free bank of a row group changes
       with each instance's x. Filling four distinct banks is a coupon
       collection: about 17 cycles for four words, a quarter of a word a
       cycle against the half word that the link takes from each slice. The
       drain then claims issue slots at any coverage.
     - Each slice has four bank queues of eight words (one band row), so any
       free bank can be read ahead and a slice prefetches its next row while
       the other three send theirs.
     - ``workload``, ``drain``
   * - DR-12
     - serious
     - Set S holds K0 to K3. Miss A evicts K0 and miss B, one issue interval
       behind, probes S before A's tag write. If B's write data were the set
       as B read it plus B's key, it would restore K0 in A's way, and A's fill
       would then make K0 hit on A's tile.
     - The probe's captured set word takes the allocation ahead from the
       bypass, and it is the base of the compare, the victim choice and the
       tag write. A held probe reads the set again after that write. This was
       already the design, and a test now exercises it.
     - ``miss``
   * - DR-13
     - serious
     - A dec reset alone asserts the FIFO read side's synchronizer between
       two core_clk edges. Its output drives synchronous resets and the
       gating of ``pkt_valid`` in the running core domain, so at the next edge
       some read-side flops clear and others do not, and the lookup can take a
       stale packet. A core reset alone moves ``inst_ready`` between dec_clk
       edges in the same way. Simulation and static timing show neither.
     - Each pin resets only its own clock's flip-flops. The FIFO passes the
       core reset to its write side through two-stage synchronizers and
       clears both pointers by a flush handshake, a dec reset reaches no
       core flip-flop, and every port changes only at its clock's edges.
     - ``core_reset``, ``dec_reset``, ``resets`` (each pin swept over the
       other clock's period, with a check that ports change only at edges)
   * - DR-14
     - moderate
     - Instance A misses and waits, then INVALIDATE, then instance B of the
       same key. Clearing pending state would drop A's fill and hang A;
       clearing only valid bits would let B join A's old miss.
     - INVALIDATE is a barrier: it waits until no miss is pending, the
       scoreboard is empty and no issued instance has still to read its tile.
       This was already the rule, and a test now exercises it.
     - ``config``
   * - DR-15
     - serious
     - 33 instances for tile-row 4 arrive before the marker of tile-row 0.
       They fill the scoreboard while waiting for a ring slot, and the marker
       that would free it cannot enter, so the block hangs. Five instances in
       one set do the same through way locks.
     - The lookup drops an instance whose last tile-row is above ``M + 3``.
       Every accepted instance then waits only on markers already accepted.
     - ``swath``
   * - DR-16
     - serious
     - A second swath starts with ``y`` at 0, but ``M`` only grows, so every
       instance of the second swath is dropped as late.
     - A SWATH write closes every touched tile-row, waits until they have
       drained, and restarts ``M``, ``H`` and the drain's base at 0.
     - ``swath``
