Mbalen-RC specification
=======================

Mbalen-RC is the instance render cache of one 256-pixel render pipe of a
reticle-inspection rendering ASIC. It takes 128-bit instance records from the
decompressor on ``dec_clk``, looks each 57-bit key up in a 256-tile cache,
fetches a missing 16x16 coverage tile from the rasterizer, and composites every
instance into a band buffer of 64 rows by 256 pixels. Dark instances add their
coverage and clear instances subtract it, with saturation at 0 and 255. Closed
tile-rows are drained to the comparator as 128-bit beats. The block is built
in ASAP7 at 1.0 GHz as a top level (``mbalen_rc``) with five hardened
partitions: one lookup (``rc_lookup``) and four slices (``rc_slice``).

The interface seen at the ports and configuration registers, with the outcome
wherever requests meet on one resource, is given in the interface document
(Mbalen-RC interface). This document gives the structure, the pipeline and the
derived sizes.

Sizing parameter
----------------

``SLICE_PIXELS`` is the number of pixels that one slice composites per cycle.
It is set once in ``rtl/rc_params.vh``, which the RTL and the testbench
include.

============================ ============ ============
Derived value                32 pixels    16 pixels
============================ ============ ============
tile rows per slice a cycle  2            1
issue interval (cycles)      2            4
rotation bus width (bits)    4 x 256      4 x 128
last row written (cycle)     11           13
============================ ============ ============

The value in force and the cell counts that chose it are recorded in the
section on size.

Function
--------

Compositing
~~~~~~~~~~~

A tile-row is 16 band rows of 256 pixels (rows ``16T`` to ``16T+15`` of the
swath for tile-row ``T``). Every pixel of a tile-row starts at 0. Each
instance covers the 16x16 pixels whose top-left corner is at column ``x``
and row ``y``. Its tile is the coverage tile of its key. For every covered
pixel inside the pipe (column 0 to 255), in stream order of the instances:

* dark (polarity 1): ``p = min(255, p + c)``
* clear (polarity 0): ``p = max(0, p - c)``

where ``c`` is the tile's 8-bit coverage at that position. Saturating
addition and subtraction do not commute, so the order of overlapping
instances is the stream order (strict order). Columns outside 0 to 255 are
dropped. Rows beyond 65535 are dropped.

A tile-row is closed by its end marker. Once closed it is drained to
``out_*`` as 256 beats in raster order and its ring slot is cleared.

Cache
~~~~~

The cache holds 256 tiles in 64 sets of 4 ways. The slot of a tile is
``{set, way}`` (8 bits). The set index is the XOR fold of the key:

``set = key[5:0] ^ key[11:6] ^ key[17:12] ^ key[23:18] ^ key[29:24] ^
key[35:30] ^ key[41:36] ^ key[47:42] ^ key[53:48] ^ {3'b000, key[56:54]}``

A way is *valid* when it holds a key, *pending* while its fill is
outstanding, and *present* when valid and not pending. Replacement is tree
pseudo-LRU with three bits per set. Bit 0 selects the half (0: ways 0 and 1,
1: ways 2 and 3), bit 1 selects within ways 0 and 1, bit 2 within ways 2 and
3. Every probe that hits, joins or allocates a way sets the bits on its path
to point away from it. The victim is the first of these that is not locked:
an invalid way (lowest number first), the way that the tree points to, its
sibling, the tree's choice in the other half, its sibling. A way is locked
while it is pending, while a scoreboard entry refers to it, or while an issued
instance has not yet read its tile (until cycle 6).

Pipeline
--------

Cycle ``n`` ends at core edge ``n``. Cycle 0 is FIFO exit, the cycle at whose
end the packet is loaded into the lookup input register. The table is for a
hit at 32 pixels.

===== ========= =============================================================
Cycle Level     Step
===== ========= =============================================================
0     top       FIFO head to the lookup input register
1     lookup    set index, tag array read, valid, pending and PLRU flops read
2     lookup    four-way compare, victim choice, overlap vector, with the
                bypass of the packet ahead
3     lookup    issue decision, PLRU update, issue register
4     top       issue command to every slice input register
5     slice     tile SRAM read, pair A (tile rows s and s+4)
6     slice     tile SRAM read, pair B (rows s+8 and s+12), pair A to the
                slice output register
7     top       pair A through the 4:1 rotation select to the register above
                the destination slice
8     slice     pair A in the destination slice input register
9     slice     shift into word position, band buffer read
10    slice     forward, add or subtract, saturate, band buffer write (pair A)
11    slice     pair B written
===== ========= =============================================================

Hit latency, FIFO exit to the last row written, is 12 cycles against the
bound of 16. At 16 pixels the four rows of a slice are read in cycles 5 to 8
and the last row is written in cycle 13 (14 cycles). Nothing stalls after
issue, so the lookup knows when an issued instance has read its tile (cycle
6, or 8 at 16 pixels) and when its last row is written.

The lookup accepts one packet every 2 cycles. Probes (tag reads) use cycles of
one parity and tag writes the other. The lookup input register is loaded only
in the probe phase, so a packet can wait one cycle at the FIFO head.

Input FIFO and resets
---------------------

The input FIFO holds 8 entries of 128 bits in flip-flops, written on
``dec_clk`` and read on ``core_clk``. The pointers are 4-bit Gray counts, each
passed to the other side through a two-stage synchronizer. A packet written at
a ``dec_clk`` edge is seen by the first synchronizer stage at the first
``core_clk`` edge after it, by the second at the next, and can be loaded into
the lookup input register at the third.

Configuration packets and discarded instances are consumed at the FIFO head in
the top and never reach the lookup, except the cache invalidate command, which
is passed to the lookup in stream order.

There are three reset synchronizers, each of two ``DFFASRHQNx1`` flip-flops
with asynchronous assertion, outside the scan chains:

================ ========== =========================== ===================
Synchronizer     Clock      Asserted by                  Resets
================ ========== =========================== ===================
core             core_clk   core_rst_n                  the core domain and
                                                        the partitions
fifo read        core_clk   core_rst_n or dec_rst_n     FIFO read side
fifo write       dec_clk    core_rst_n or dec_rst_n     FIFO write side,
                                                        inst_ready
================ ========== =========================== ===================

Every other flip-flop has a synchronous reset. The partitions receive a
registered synchronous reset ``rst_n`` from the top and register it once more.

The minimum assertion of either reset pin is 4 ns with both clocks running
(three ``dec_clk`` cycles). A core reset lasts, inside, from assertion until
the release has passed both synchronizer stages and the two reset registers
(four core cycles after the pin rises). After a core reset the lookup writes
zero keys to all 64 sets (128 cycles), and ``inst_ready`` rises only when both
FIFO sides are out of reset and this walk is done.

A dec reset alone empties the FIFO: packets in it are lost, packets already
loaded into the lookup input register go on. The core domain keeps its tag,
scoreboard and tile-row state. The decompressor resumes at a tile-row
boundary: its first packet after the reset is the end marker of the tile-row
that was interrupted, or of a later one. The interrupted tile-row is drained
with the instances that reached the core. Because a marker closes every
tile-row up to the one it names, a lost marker never holds issue.

Lookup
------

Tag array and flags
~~~~~~~~~~~~~~~~~~~

The tag array (one ``fakeram7_64x256`` behind the wrapper ``rc_tag_ram``)
holds four 57-bit keys per set in 64-bit fields (way ``w`` in bits
``64w+56:64w``). The macro has no write mask, so the valid and pending bits
(512) and the PLRU bits (192) are flip-flops, and the array is written only
when a miss allocates a way: the whole set as the probe read it, with the new
key merged in and the bypass applied. A read that meets a write to the same
set in the same cycle returns the old contents, but probes and writes never
share a cycle.

Bypass
~~~~~~

Each packet's allocation (set, way, key) and scoreboard insertion (footprint,
polarity, slot) are held in bypass registers until the array and the
scoreboard show them. The compare, the victim choice and the overlap vector of
the packets behind take them from there. A packet behind an allocation of its
own key therefore hits the pending way and joins the miss.

Pending-miss table
~~~~~~~~~~~~~~~~~~

The table has 16 entries, one per miss id, each with a valid bit and the slot.
A probe that misses allocates a victim way and a free entry, marks the way
valid and pending, writes the key to the tag array, and queues the miss
message. At most ``MISS_LIMIT`` entries are in use (0 acts as 1, over 16 as
16). A probe that hits a pending way joins that miss and sends nothing. A miss
that finds no free entry, or no unlocked way in its set, holds the lookup at
cycle 2 until one frees.

Fills
~~~~~

A fill is 16 beats with one ``fill_id``. The beat counter counts every
accepted beat and wraps at 16. A beat whose id has no valid entry is dropped
without an SRAM write. Beat ``k`` is tile row ``k``, which is written to SRAM
``k / 4`` of slice ``k mod 4`` at the slot of the entry. Four cycles after the
last beat is accepted the entry is freed and the way becomes present.

Fill write timing: ``fill_valid``, ``fill_id`` and ``fill_data`` are
registered at the ports in cycle f. The lookup sends ``fwr_valid``,
``fwr_slot`` and ``fwr_row`` from its output register at the end of f+1,
beside a second register of the data in the top. The slices register both at
the end of f+2 and write the SRAM at the end of f+3, or f+4 if an issue reads
that SRAM in f+3. Reads of one SRAM are never in consecutive cycles, so a
one-entry write buffer per SRAM is enough.

Scoreboard and issue
~~~~~~~~~~~~~~~~~~~~

The scoreboard has 32 entries in age order. Each holds its kind (instance or
marker), footprint, polarity, slot and state. A packet that cannot issue at
once enters it. When it is full the lookup takes no packet.

One packet issues per issue interval at most. In each issue slot the oldest
eligible waiting entry issues. If none is eligible, the new packet in cycle 3
may issue. A packet is eligible when:

1. no older waiting entry overlaps its footprint (rows ``y`` to ``y+15``,
   columns ``x`` to ``x+15``; a marker's footprint is its tile-rows, all
   columns, and a marker also waits for every older marker),
2. its tile is present (instances only),
3. every tile-row it touches is open: at most ``B + 3``, where ``B`` is the
   oldest tile-row not yet drained (``drn_base``),
4. the drain does not claim the slot (``drn_claim``).

The overlap vector is computed in cycle 2 with the bypass, so that the issue
decision in cycle 3 is an AND-OR of registered terms. Each entry keeps its
polarity, so that a change of the ordering rule touches only the overlap term.

Tile-row state
~~~~~~~~~~~~~~

The lookup keeps ``M``, one past the highest tile-row named by a marker that
it has accepted (0 after reset). An instance whose first tile-row is below
``M`` arrived after its tile-row's marker and is dropped. A marker for a
tile-row below ``M`` is dropped. A marker for tile-row ``T >= M`` sets
``M = T + 1`` and, when it issues, closes every tile-row up to ``T``.

Slice
-----

Slice ``s`` stores tile rows ``s``, ``s+4``, ``s+8`` and ``s+12`` of every
cached tile, one row per ``fakeram_256x128`` (behind ``rc_tile_ram``),
addressed by slot. Band row ``b`` (of the 64-row ring, ``b = y mod 64`` for a
tile's top row) belongs to slice ``b mod 4`` as local row ``b / 4``. Every
tile row that a slice reads goes to slice ``(s + y) mod 4``: the top rotates
by ``y mod 4``. In its destination slice ``d`` the first of the four rows is
local row ``l0 = ((y + ((d - y) mod 4)) mod 64) / 4``, the others follow
modulo 16.

The band buffer of a slice holds 16 local rows of 32 words of 8 pixels. Its
eight ``fakeregfile_64x64`` (behind ``rc_band_ram``) are two row groups (local
row parity) by four banks (word index mod 4). Word ``w`` of local row ``l``
is at address ``(l / 2) * 8 + w / 4`` of bank ``w mod 4`` in group
``l mod 2``. A 16-pixel row at column ``x`` covers words ``x >> 3`` to
``(x + 15) >> 3`` (two or three), so the two rows of a pair touch at most six
distinct register files.

Each word is read in cycle 9, added to or subtracted from in cycle 10, and
written at the end of cycle 10. The register file returns old data for a read
at the address being written at the same edge, so a read whose word is being
written at that edge takes the write data instead. This forwarding loop
(address match registered in cycle 9, select, 8-bit add or subtract, saturate)
is the only single-cycle loop. A valid bit per word (512 flip-flops) is set by
a compositing write and cleared by the drain's read. A word whose valid bit is
clear reads as zero, which clears the ring slot without writes.

Drain
-----

A tile-row is closed at the end of the cycle in which its marker's last row
would have been written (issue cycle plus 8 at 32 pixels). The drain takes
closed tile-rows in order. For tile-row ``T`` in ring slot ``q = T mod 4``,
band rows ``4k`` to ``4k+3`` of the tile-row are local row ``4q + k`` of
slices 0 to 3, so all four slices stream the same local row at once, and the
beats go out as slice 0's row, slice 1's, slice 2's, slice 3's, then ``k+1``.

Each slice fetches the words of its drain row into four bank queues of eight
words each (one band row in all), reading a bank in any cycle in which
compositing does not read it. A word read by the drain has its valid bit
cleared. The slice sends a beat (two words) when it holds them and has a
credit from the top. The beats pass east along a 128-bit registered chain to
an output buffer at the east end, and the top counts credits so that the
buffer never overflows when ``out_ready`` is low.

``B`` advances when the last beat of tile-row ``B`` enters the output buffer.
The drain claims every issue slot (``drn_claim``) while two or more closed
tile-rows wait to be drained, so that the banks are free for it.

Drain cost and sustained coverage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile-row is 256 beats, so it takes at least 256 cycles of the output link.
While compositing runs at one instance every 2 cycles, a slice reads at most
three of the four banks of each row group in a cycle, and the free bank
follows the instance's ``x``. With ``x`` spread over the band, a slice can
fetch about one word a cycle, against the half word a cycle that the link
takes from it, so the link runs at full rate beside compositing. A tile-row
with ``N`` instances takes ``2N`` cycles to composite, so one instance every 2
cycles is sustained with drains running when ``2N`` exceeds the drain's 256
cycles and its start-up, ``N >= 144`` (a mean coverage of 9 instances a pixel).
The sustained workload uses 192 instances per tile-row.

Top
---

The rotation network is four buses of ``8 * SLICE_PIXELS`` bits (256 at 32
pixels), one driven by each slice's output register, with a
4:1 select and a register above each destination slice. The select for
destination ``d`` is source ``(d - y) mod 4`` for the instance in that cycle.

Fill data is registered at the port, registered again beside the lookup's
``fwr_*`` output, and broadcast along the band.

Configuration packets are decoded at the FIFO head in stream order.

Size
----

To be completed from the first synthesis and placement.

Floorplan
---------

To be completed from the first synthesis.
