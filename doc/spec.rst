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

The value in force is 16. The cell counts that chose it are in the section
on size.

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
1: ways 2 and 3), bit 1 selects within ways 0 and 1 (0: way 0), bit 2 within
ways 2 and 3 (0: way 2). Every probe that hits, joins or allocates a way sets the bits on its path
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
one parity and tag writes the other. The lookup input register is loaded so that
cycle 1 falls in a probe cycle, so a packet can wait one cycle at the FIFO
head.

Clocks and modes
----------------

============ ========== ============================================== =========
Clock        Period     Domain                                          Shift
============ ========== ============================================== =========
core_clk     1.000 ns   everything except the input FIFO's write side  10 ns
dec_clk      1.333 ns   input FIFO write side, ``inst_*``              10 ns
============ ========== ============================================== =========

The two clocks are asynchronous. Every level has two modes. In ``func``
``scan_en`` is 0. In ``shift`` ``scan_en`` is 1 and both clocks run at 10 ns.
Capture uses the functional clocks and is timed as ``func``. There is no test
mode port: the clock gates are the only cells that need one, and their test
enable is ``scan_en``.

Setup is closed at SS (0.63 V, 100 C) with 5% on-chip variation on cells and
nets, early and late, and 10% on the SRAM macros, which have only a typical
view. Hold is closed at SS and FF. The setup uncertainty is 30 ps on
``core_clk`` and 40 ps on ``dec_clk``, and the hold uncertainty 8 ps.

The only paths between the clocks are the FIFO's Gray pointers and its data
words (read only after the write pointer that covers them has been
synchronized), and the levels of the FIFO's flush handshake, core ready and
core reset, each through a two-stage synchronizer. Each is bounded to one
``core_clk`` period with ``set_max_delay -ignore_clock_latency`` and has no
hold check.

Scan
----

Every flip-flop but the six reset synchronizer cells is a scan flip-flop
(``SDFHx*``, which has only an inverted output, so the chains invert at each
stage). The chains are stitched by location, one clock domain each, and no
chain ends on a synchronizer's first stage.

===== ====================================================== =========
Chain Path                                                   Clock
===== ====================================================== =========
0-3   lookup, then slice0, slice1, slice2, slice3            core_clk
4, 5  the top's own core flip-flops                          core_clk
6     the top's ``dec_clk`` flip-flops (FIFO write side)     dec_clk
===== ====================================================== =========

Each partition has four chains of nearly equal length: 1,087 to 1,088
flip-flops in a slice (4,351 in all) and 1,205 in the lookup (4,820), traced
by the scan shift simulation on the placed netlists of run R1. Chains 0 to 3
of the top are therefore 5,557 flip-flops long (5,553 for chain 0). The top's
own chains held 1,541, 1,542 and 1,042 flip-flops on the placed netlist of
run P3, before the reset handshake added 30 flip-flops.

Each partition has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``,
which the top's RTL connects in series. The clock gates take ``scan_en`` as
their test enable, so every register is clocked during shift. The top's
``scan_out[3:0]`` are slice 3's chain outputs gated by ``scan_en``: they are
low outside shift, so the path from slice 3 at the east end to the pins at
the west edge is timed in shift mode only (in func mode it missed output
setup by 140.6 ps at SS in run R9). The testbench, which holds ``scan_en``
low, fails on any other value.

Observing hit latency at the ports
----------------------------------

Hit latency is measured by the testbench at the ports, the same way on RTL
and on netlists. A probe is an idle block that receives one hit instance in
an otherwise empty tile-row, followed on the next ``dec_clk`` cycle by that
tile-row's marker. ``L_port`` is the number of core edges from the first
core edge after the ``dec_clk`` edge that accepted the instance to the edge
at which ``out_valid`` of the tile-row's beat 0 is first seen high. The
least ``L_port`` over probes at several clock phases is taken, which removes
the wait for the probe phase. Then

``hit latency = L_port - (1 + I + 12)``

where ``I`` is the issue interval. The terms are:

* 2 edges from the first core edge to FIFO exit (the two synchronizer
  stages), less 1 because the exit cycle is counted in the latency,
* ``I`` cycles from the instance's issue to the marker's,
* 12 cycles from the marker's close, which is at the same offset from its
  issue as the last row of an instance, to ``out_valid`` of beat 0 with the
  drain idle. They pass the row request to the slices, the band read and
  bank queue, the slice's drain output register, the drain chain and the
  output buffer. The 12 were read from the probes at both pixel counts.

At 16 pixels ``I`` is 4 and the offset is 17. The probes of run
``workload`` see ``L_port = 31``, so the hit latency is 14 cycles, as the
pipeline table gives. At 32 pixels the same run saw 27 and 12.

Input FIFO and resets
---------------------

The input FIFO holds 8 entries of 128 bits in flip-flops, written on
``dec_clk`` and read on ``core_clk``. The pointers are 4-bit Gray counts, each
passed to the other side through a two-stage synchronizer. A packet written at
a ``dec_clk`` edge is seen by the first synchronizer stage at the first
``core_clk`` edge after it, by the second at the next, and can be loaded into
the lookup input register at the third.

Configuration packets and discarded instances are consumed at the FIFO head in
the top and never reach the lookup, except writes to INVALIDATE and SWATH,
which are passed to the lookup in stream order.

Each reset pin is taken only by synchronizers on its own domain's clock. There
are three reset synchronizers, each of two ``DFFASRHQNx1`` flip-flops with
asynchronous assertion, outside the scan chains:

================== ========== ============= ====================================
Synchronizer       Clock      Pin           Resets
================== ========== ============= ====================================
u_core_reset_sync  core_clk   core_rst_n    the core domain, the FIFO read side
                                            and the partitions
u_out_reset_sync   core_clk   core_rst_n    the ``out_valid`` gate
u_dec_reset_sync   dec_clk    dec_rst_n     ``inst_ready`` alone
================== ========== ============= ====================================

A reset never reaches the other clock's flip-flops asynchronously, because
their synchronous resets and enables would then change between two of their
clock edges, and some bits of a pointer could clear while others do not. The
FIFO instead passes the core reset to its write side as levels through
two-stage synchronizers (``rc_sync``), and the two sides clear their pointers
by a handshake:

================== ========== =================================================
Synchronizer       Clock      Carries
================== ========== =================================================
write pointer      core_clk   Gray write pointer, held at 0 while pops are
                              blocked for a flush
read pointer       dec_clk    Gray read pointer, held at 0 during a flush
flush              dec_clk    the read side has blocked pops
acknowledge        core_clk   the write side has cleared its pointer
core ready         dec_clk    the read side runs again
core reset seen    dec_clk    the core domain is in reset
================== ========== =================================================

Every port changes only just after an edge of its own clock. The ports' timing
around a reset is given in the interface document (Mbalen-RC interface, Ports
of the top).

A core reset runs as follows (a level is seen at the second edge of the other
clock, or the third if the first stage resolves late):

1. ``fill_ready``, ``miss_valid`` and ``out_valid`` fall after the first
   ``core_clk`` edge.
2. From the second edge the read side stops popping, holds its copy of the
   write pointer at 0 and raises flush. ``inst_ready`` falls once the write
   side sees the core reset, without waiting for the flush.
3. The write side sees flush, clears its pointer and count, holds its copy of
   the read pointer at 0 and raises the acknowledge.
4. The read side sees the acknowledge and clears its read pointer. It drops
   flush once the core domain is out of reset.
5. The write side sees flush fall, releases its copy and drops the
   acknowledge.
6. The read side sees that and pops again. It raises core ready once the
   lookup has written zero keys to all 64 sets (the tag walk, 128 cycles).
7. ``inst_ready`` rises one ``dec_clk`` edge after core ready arrives.

A dec reset starts no handshake, and the write pointer and the FIFO words keep
their values.

Every other control flip-flop has a synchronous reset. Wide data registers
(FIFO words, rotation, fill, drain chain and output buffer data) have none,
since a valid bit that is reset qualifies each of them. The partitions receive a
registered synchronous reset ``rst_n`` from the top and register it once more.

The minimum assertion of either reset pin is 4 ns with both clocks running
(three ``dec_clk`` cycles), because each reset synchronizer holds its output
until two edges after the pin rises and the flush completes by itself. At
power-up each reset pin is asserted once for at least the minimum length with
both clocks running. The two need not overlap. A core reset lasts, inside,
from assertion until the release has passed both synchronizer stages and the
two reset registers (four core cycles after the pin rises).

The decompressor and the comparator are reset with the core. After a core
reset the decompressor starts a new swath at tile-row 0 with CTRL and
MISS_LIMIT at their reset values, and the comparator drops the tile-row that
was leaving. The block gives them no sign of the reset beyond ``inst_ready``
staying low and ``out_last`` never coming for the cut tile-row.

After a dec reset alone the core domain keeps its tag, scoreboard and tile-row
state and works through the packets that the FIFO holds. The decompressor
resumes at a tile-row boundary. Its first packet after the reset is the end
marker of the interrupted tile-row, which is the lowest tile-row of the swath
that it has not yet closed with a marker, and the stream goes on with the next
tile-row. The interrupted tile-row is drained with the instances that were
accepted before the reset.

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
that finds no free entry, no unlocked way in its set, or a full miss queue
(four entries and the output register), holds the lookup at cycle 2 until one
frees. A held packet reads its set's keys and flags again in every probe
cycle and keeps the bypass of the packet ahead until it leaves cycle 2. The
input register is loaded only while the waiting entries and the packets in
cycles 1 to 3 number fewer than 32.

Fills
~~~~~

A fill is 16 beats with one ``fill_id``. The beat counter counts every
accepted beat and wraps at 16. Whether a fill is written is decided at its
first beat (the id has a valid entry whose fill has not completed) and held
for all 16 beats, so a stray fill is dropped whole without an SRAM write even
if its id is given to a new miss while its beats arrive. Beat ``k`` is tile row ``k``, which is written to SRAM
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

One packet issues per issue interval at most. The issue slot floats: the
next slot is the first cycle a full interval after the last issue, so that a
lone hit always issues in its cycle 3. An issued marker carries zero slot
and ``x``, and polarity 0, or 1 when it ends a swath. In each issue slot the oldest
eligible waiting entry issues. If none is eligible, the new packet in cycle 3
may issue. A packet is eligible when:

1. no older waiting entry overlaps its footprint (rows ``y`` to ``y+15``,
   columns ``x`` to ``x+15``). A marker for tile-row ``T`` covers every
   tile-row up to ``T`` over all columns, so it waits for every older
   instance whose first tile-row is at most ``T`` and for every older marker,
2. its tile is present (instances only),
3. every tile-row it touches is open: at most ``B + 3``, where ``B`` is the
   oldest tile-row not yet drained (``drn_base``). Markers write no band row
   and are exempt, because a marker may close tile-rows beyond ``B + 3``
   that only it can close,
4. the drain does not claim the slot (``drn_claim``).

The overlap vector is computed in cycle 2 with the bypass, so that the issue
decision in cycle 3 is an AND-OR of registered terms. Each entry keeps its
polarity, so that a change of the ordering rule touches only the overlap term.

Tile-row state
~~~~~~~~~~~~~~

The cache invalidate waits until every earlier packet has been looked up,
no pending-miss entry is valid (including the four cycles after a last beat),
the scoreboard is empty and no issued instance still has to read its tile. It
then clears every valid bit and the PLRU bits.

The lookup keeps ``M``, one past the highest tile-row named by a marker that
it has accepted, and ``H``, one past the highest last tile-row of an instance
that it has accepted (both 0 after reset). Both are 13 bits, since tile-row
4095 is legal. In cycle 1 an instance is dropped when its first tile-row is
below ``M`` (it arrived after its tile-row's marker) or its last tile-row is
above ``M + 3`` (it would wait for a ring slot that only a later marker can
free, and 32 such instances would fill the scoreboard ahead of that marker). A
marker for a tile-row below ``M`` is dropped. A marker for tile-row ``T >= M``
sets ``M = T + 1`` and, when it issues, closes every tile-row up to ``T``.

Every accepted instance therefore lies within ``M + 3``, and its ring slot is
freed by markers that are already in the lookup, so waiting instances never
hold the stream. Four of them may lock every way of a set, and a fifth miss
in that set then holds cycle 2 only until one of them issues.

A SWATH write reaches the lookup in stream order. With ``L = max(M, H)`` at 0
it is dropped in cycle 1. Otherwise it becomes a marker for tile-row
``L - 1`` (4095 at most, since tile-row 4096 holds no row of the swath) with
the swath flag, which is issued with ``iss_polarity`` at 1. The rule that
drops a marker below ``M`` does not apply to it, and when ``L = M`` it closes
nothing new. When it is accepted, ``M`` and ``H`` return to 0, and from the
cycle in which SWATH reaches the lookup's input register the lookup takes no
packet. The drain finishes every tile-row up to the flagged one, then sets its
base and closed count to 0 and toggles ``drn_swath``. The lookup keeps the
parity that it expects and takes packets again once the registered
``drn_swath`` equals it, so the first packet of the new swath sees
``drn_base`` at 0.

Model checking
--------------

The miss and fill protocol and the lookup pipeline are model-checked in
Murphi (rumur) by two models in ``model/murphi``, written before the lookup
RTL. Both are run by ``make model``, which fails if either model reports an
error. Neither model is run in CI.

Message model
~~~~~~~~~~~~~

``miss_fill.m`` models the miss requests (key, slot, id), the fill beats,
a stray fill for an id with no pending miss, and a core reset of the lookup
and the rasterizer together. It includes the scoreboard with its ordering
rules, the tile-row state (M, closed and drained tile-rows), INVALIDATE
and the miss limit. The decompressor sends every stream of three
instances, one optional marker, one optional INVALIDATE and a final marker.
A message that a state does not expect fails an assertion. The checks are:

* a fill writes only a pending way holding the fill's key, and no way is
  evicted while it is pending, referred to by an entry or in flight
* an instance reads the tile of its own key
* overlapping instances are composited in stream order, no instance is
  composited into a closed tile-row, and a marker issues after every older
  instance that touches a tile-row it closes
* every stream completes, with miss limits 0 and 2 and with INVALIDATE.
  Apart from the one reset, the state graph has no cycles, so a state in
  which no rule is enabled is reported as a deadlock.

Pipeline model
~~~~~~~~~~~~~~

``lookup_pipeline.m`` models the lookup cycle by cycle at 32 pixels, with
probe and tag-write parities and one packet every 2 cycles. It holds the
tag keys as the array holds them, the valid, pending and PLRU flops, the
pending-miss table, the scoreboard, the bypass register and the in-flight
instances. It starts from an empty cache and from a cache whose two ways
hold present keys, so that the first miss evicts. It checks the same
properties as the message model. It also checks that the tag array holds
the key of every valid way once the writes have landed, and that no two
valid ways hold one key. Completion is checked as a liveness property.

The model uses this timing. Cycle 1 reads the tag array and the flops.
Cycle 2 compares with the bypass of the packet ahead, chooses the victim,
computes the overlap vector and loads the bypass register. At the end of
cycle 3 the flops, the pending-miss table, the miss queue and the
scoreboard are written. The tag array is written in cycle 4, and the miss
request leaves after that write. The packet two cycles behind therefore
sees the scoreboard insertion of the packet ahead in its own cycle 2. The
overlap term needs no bypass, and only the keys need the bypass register.
The victim choice may use the PLRU bits read in cycle 1, because a stale
PLRU only changes which unlocked way is chosen.

Sizes and results
~~~~~~~~~~~~~~~~~

=================== ============================ ============================
Item                Message model                Pipeline model
=================== ============================ ============================
sets, ways          1, 2                         1, 2
keys                3 (symmetric)                3 and the zero key
miss ids, limit     2, limits 0 and 2            2, limit 2
scoreboard          3 entries                    3 entries
tile-rows, slots    3, 2 ring slots              2, window not modelled
stream              3 instances, markers,        3 instances, INVALIDATE,
                    INVALIDATE                   final marker
fill                2 beats                      1 beat
states              4,182,278                    2,585,227
rules fired         16,169,539                   6,556,778
run time (4 thr.)   26 s                         45 s
=================== ============================ ============================

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model composites atomically at issue and uses one column, so
overlap is in tile-rows only. It checks order by stream position and not
by pixel values. Because the ordering rule ignores polarity, stream order
gives the right result for any mix of dark and clear instances. A fill
has 2 beats instead of 16. The ring has 2 slots instead of 4, and the
stream rule is scaled to match. A dec reset is not modelled, since it loses
no packet and the stream that resumes after it is an ordinary one. A core
reset is atomic for the lookup and the rasterizer.

The pipeline model has one set of two ways, so the PLRU tree has one bit
and the four-way victim order is not checked. It does not model the
drain, ``drn_claim``, reset, stray fills, or 16 pixels. A fill is
one beat, and a miss completes at any later cycle instead of exactly four
cycles after its last beat. Neither model has more than one set, so
set-index aliasing is not checked.

Rules found by model checking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each rule below was first modelled as the plan stated it. The model failed,
and with the rule as given here it passes. Each model keeps the rule as a
constant (``MARKER_COVERS_BELOW``, ``MARKER_IGNORES_WINDOW``,
``FILL_DROP_AT_FIRST_BEAT``, ``BYPASS``, ``SB_RESERVE``, ``HOLD_REFRESH``);
setting one to false shows its counterexample again.

Marker footprint
  A marker for tile-row T overlaps every older instance whose first
  tile-row is at most T. Failing case: instance I (tile-row 0) waits for
  its fill, the marker for tile-row 0 is never sent, and the marker for
  tile-row 1 issues at once and closes tile-rows 0 and 1. I then issues
  into a closed tile-row.

Markers and the open window
  The condition that every touched tile-row is at most B + 3 applies to
  instances only. Failing case: a marker for a tile-row more than three
  above B, with the markers in between never sent, waits for B to advance.
  Only that marker can close the tile-rows below it, so issue hangs.

Stray fills
  Whether a fill is written is decided at its first beat (beat counter 0)
  and held for its 16 beats. Failing case: a stray fill for the free id 0
  starts, a probe misses and takes id 0, and the stray fill's next beat
  is written into the new slot. A stray fill whose first beat arrives
  while a miss is pending on its id cannot be told apart from the real
  fill. The rasterizer sends a fill only for a miss request that it has
  taken and not yet answered.

Held packet at cycle 2
  A packet held at cycle 2 keeps the bypass of the packet ahead until it
  leaves cycle 2, and reloads the valid, pending and PLRU bits of its set
  every cycle while it is held. Failing case for the bypass: I1 (K2) and
  I2 (K3) miss into ways 0 and 1, and I3 (K1) is held. The bypass of I2 is
  released when I2's tag write lands. When way 0 frees, I3 writes the set
  as it read it before I2's write, and way 1 loses K3. Failing case for
  the flops: I3 is held while both ways read as pending, both fills
  complete, and I3 never sees them.

Scoreboard room
  The input register is loaded only when the free scoreboard entries
  exceed the packets in cycles 1 to 3. Failing case: three packets
  already in the pipeline find the scoreboard full at cycle 3.

Stream rule
  The decompressor must not send an instance whose last tile-row is more
  than M + 3. Otherwise instances waiting for tile-rows beyond the ring
  can fill the scoreboard, and the markers that would open those
  tile-rows never enter.

With the bypass removed, the pipeline model fails on every case of the
design review (DR-2, DR-3). Two packets with one new key take two ways.
A packet that carries a key evicted by the packet ahead issues with the
other key's tile. A stale set write removes a key.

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
``B`` and the closed count are 13 bits inside the drain, so that a marker for
tile-row 4095 closes 4096 tile-rows, and ``drn_base`` carries the low 12 bits.

Compositing has priority on the banks, and the lookup issues into tile-rows up
to ``B + 3``. A drain that compositing keeps off a bank would make no progress
until the lookup had run into the end of the ring, and issue would then wait
for a whole tile-row's drain. The drain therefore claims issue slots
(``drn_claim``) when it would otherwise fall behind the link. The claim is
raised once the slice whose turn it is has held a credit for 31 cycles without
a beat reaching the top, and dropped when its next beat arrives. The lookup
issues nothing while it sees the claim, so compositing leaves every bank
within about ten cycles and the slices fill their bank queues. The number of
closed tile-rows that wait does not enter the rule, because a marker may close
several at once while the fetch keeps up with the link.

At 16 pixels a slice composites one row a cycle, in the two row groups in
turn, so compositing reads a bank of the drain's group in about half of the
cycles. No slice then holds a credit for more than 5 cycles without a beat,
and the claim is never raised. At 32 pixels with ``x`` spread over the band a
wait reaches 31 cycles only at a tile-row's first beats, in about one
tile-row in 60, and the claim then lasts a few cycles. It is raised several
times in each tile-row when most instances read one common bank (see Drain
cost and sustained coverage).

A marker with the swath flag closes like any marker. When ``B`` then reaches
the closed count at a tile-row boundary, the drain sets both to 0 and toggles
``drn_swath``, which releases the lookup for the next swath.

Drain cost and sustained coverage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile-row is 256 beats, so it takes at least 256 cycles of the output link.
While compositing runs at one instance every 2 cycles, a slice reads at most
three of the four banks of each row group in a cycle, and the free bank
follows the instance's ``x``. With ``x`` spread over the band, a slice can
fetch about one word a cycle, against the half word a cycle that the link
takes from it, so fetching keeps ahead of the link.

The link itself loses a few cycles at each of the 15 changes of slice in a
tile-row, because the next slice gets its first credit only when the last beat
of the current one is seen, which keeps the beats in order on the chain. With
a three-cycle path from credit to beat, a tile-row takes 312 to 313 cycles
from beat 0 to its last beat when compositing leaves the banks free, as at 16
pixels (82% of the link). At 32 pixels, with compositing at one instance every 2
cycles and ``x`` spread, a slice's turn now and then waits for a word, and a
tile-row takes 312 to 362 cycles (328 on average at ``N`` of 170), about 340
with the step to the next tile-row. A tile-row with ``N`` instances takes
``2N`` cycles to composite at 32 pixels, so one instance every 2 cycles holds
with drains running from ``N`` of about 170, a mean coverage of about 11
instances a pixel:

===== ==================
N     Cycles an instance
===== ==================
160   2.039
165   2.014
168   2.003
170   2.000
172   2.000
===== ==================

These figures come from the workload's stream with ``N`` instances in each of
100 tile-rows, which ``python3 model/gen_cases.py --sustained N`` writes as
test ``sustained``, run at 32 pixels. For every measured figure the testbench
also prints the least, greatest and mean time from beat 0 to the last beat of
the tile-rows measured. The sustained workload uses 192 instances per
tile-row.

At 32 pixels the rate holds with ``x`` spread over the band or alternating
between columns on different banks (``x`` 96 and 112). When most instances
read one common bank, as on one word column (``x`` 96), compositing keeps
the drain off that bank while instances come, and the drain runs on claimed
issue slots. One instance then takes up to about 2.5 cycles over whole
tile-rows: 2.28 with every ``x`` at 96, and 2.52 with one instance in 24 at
112 (the ``drain`` run's hits in 40 tile-rows of 192, on the RTL, once
settled). At 16 pixels the rate holds for any ``x``. The testbench measures
three streams of hits with 192 instances a tile-row. Its figures are slopes
within tile-rows, fitted from each tile-row's 11th instance on, so they
leave out each tile-row's start (the 32-pixel figures with ``SLICE_PIXELS``
set to 32):

=========================== ============================ ====== ====== =========
Figure                      Stream                       16 px  32 px  Bound
=========================== ============================ ====== ====== =========
hit_cycles_per_instance     run ``workload``, ``x``      4.00   2.00   4, 2
                            spread, a marker to each
                            tile-row
paired_cycles_per_instance  run ``drain``, ``x`` spread, 4.00   2.00   4, 2
                            a marker to every second
                            tile-row
column_cycles_per_instance  run ``drain``, ``x`` 96, a   4.00   2.19   4, 2.5
                            marker to each tile-row
=========================== ============================ ====== ====== =========

Each tile-row pays its own start-up: no row is fetched across a tile-row
boundary. The drain controller has an explicit boundary state, entered when
one tile-row has fully entered the output buffer and before the next one's
row requests, where a hold can act.

Top
---

The rotation network is four buses of ``8 * SLICE_PIXELS`` bits (256 at 32
pixels), one driven by each slice's output register, with a
4:1 select and a register above each destination slice. The select for
destination ``d`` is source ``(d - y) mod 4`` for the instance in that cycle.

Fill data is registered at the port, registered again beside the lookup's
``fwr_*`` output, and broadcast along the band.

Configuration packets are decoded at the FIFO head in stream order. Writes to
INVALIDATE and SWATH are passed to the lookup unchanged, since both act on its
state in stream order.

RTL freeze
----------

The RTL is frozen at commit 4636ebd, the last change to the RTL (the top
ties bits 71:69 of the miss request itself). Later changes to the RTL need
a reason from a report, a review finding or a failing test. These are the
changes since the freeze:

======= ======================================= ========================== ========
Commit  Change                                  Reason                     Built on
======= ======================================= ========================== ========
fe9722b The rotation's load enable and source   Synthesis merged the four  run R7
        select are held once, and each          equal copies, and the
        destination takes them rotated by its   RTL-to-netlist check of
        index (the function is unchanged).      run R6 found 256
                                                registers apart.
91b3224 The top holds ``scan_out[3:0]`` low     Sign-off of run R9 found   run R11
        while ``scan_en`` is low (see Scan).    them 140.6 ps short of
                                                output setup at SS in
                                                func mode.
23a610a The slices drop rows past 65535 (the    Rows past 65535 wrapped    run R16
        ``iss_last_band`` port).                into the next swath.
c0b7045 A dec reset keeps the input FIFO's      A dec reset dropped        run R16
        contents.                               packets that the input
                                                had accepted.
b50cd9d The drain claims issue slots only       The claim cost hit rate    run R16
        while a slice waits for a beat (see     when a marker closed two
        Drain).                                 tile-rows.
======= ======================================= ========================== ========

The last three mend defects that tests of the testbench found. The die
outlines that the floorplan gives on the frozen RTL are below. Since run
R12 the slice's band register file columns are 12.96 um wide (9.72 um
before), since the router left shorts at one register file's pin edge, and
the slice's width is then set by its macro rows (152.064 um before). The
top follows that slice from run R13 (727.056 um wide on the 152.064 um
slice before).

=========== ===================== ============
Level       Die (um)              Area (um2)
=========== ===================== ============
slice       154.224 x 97.200      14,990.6
lookup      98.928 x 97.200       9,615.8
top         735.696 x 154.440     113,620.9
=========== ===================== ============

Size
----

``SLICE_PIXELS`` was set from the first synthesis and placement of every
level, taking the value whose placed total lies nearest the planned 112,000
cells. Counts exclude tap and end-cap cells and include scan flip-flops,
clock gates and the repair buffers of placement (before the clock tree and
hold repair). The first placement of the lookup and the top was at 32
pixels. The top's own logic at 16 pixels is smaller (10,067 against 11,057
cells in a synthesis of the RTL alone), so its count at 32 is an upper
bound for 16.

=========== ================ ============== ============== ==============
Level       Copies           Synthesis, 32  Placed, 32     Placed, 16
=========== ================ ============== ============== ==============
slice       4                20,870         23,239         21,030
lookup      1                23,391         24,377         24,377
top         1                14,328         16,236         at most 16,236
total                        121,199        133,569        at most 124,733
=========== ================ ============== ============== ==============

16 pixels lies nearer 112,000 and is the value in force. Hits then take one
instance every 4 cycles (64 pixels a cycle), which the requirements accept.
The run records give the runs behind each count.

Floorplan
---------

The block is a strip of 735.696 x 154.440 um (4.8:1, 113,620.9 um2). The partitions stand in
one row along the south edge, west to east the lookup, slice0, slice1,
slice2 and slice3, with channels of 4.32 um between them (the limit is
10 um). A top-level band of 55.08 um runs the full width along the north.
It holds the input FIFO at its west end, the drain output at its east end,
and the rotation registers above each slice, and carries the rotation buses,
the fill broadcast, the drain chain and the issue command on M2, M4 and M6.
At 16 pixels the band carries 512 rotation bits, 128 fill bits, 128 drain
bits and about 40 issue and control bits, about 810 wires along the strip.
M4 and M6 alone give 1,147 and 860 tracks over 55 um, so the band's height is
set by the area of its registers and their repeaters rather than by tracks,
and leaves room for a second register stage on the rotation and issue hops.

Every partition is 97.2 um tall. Its width gives a starting utilization
(synthesized standard-cell area after the scan swap, over the core area less
the macros) of 46% in a slice and 48% in the lookup:
``width = (cell_area / utilization + macro_area) / core_height``, rounded up
to the 0.432 um grid. This gave 152.1 um for a slice and 99.4 um for the
lookup from the first synthesis at 16 pixels, and 152.064 um and 98.928 um
from the synthesis of the frozen RTL. The slice's macro rows need
154.224 um since run R12, which is wider, so its width is that and its
starting utilization 44.8%. Placement, repair and the scan swap then
raise the utilization to about 55% (run records).

In a slice the four tile SRAMs (16.72 x 84 um, all pins on the west edge on
M4) stand along the south in two mirrored pairs, SRAM 0 and 2 mirrored so
that each pair's pin edges face an 8.64 um logic column for their output
select and hold buffers. The eight band register files (8.36 x 28 um) stand
in two rows 4.32 um apart at the north east, row group 0 above row group 1,
each pair of banks facing a 12.96 um column, near the north edge where
rotated rows arrive. The tag SRAM of the lookup (33.25 x 46.8 um) stands at
the middle of its west edge with its pin edge facing east into the lookup
logic, behind a 5.4 um halo on that side, so that its 512 data nets fan out
to the north, east and south.

Partition signal pins are on the north edge on M5, in the order in which
their buses run along the band. Partitions route signals up to M6 and have
their supply pins on M6. The top routes signals up to M7, and M8 and M9 carry
only power. Top pins: ``inst_*``, ``dec_clk``, ``dec_rst_n`` and ``scan_*``
on the west edge, ``out_*`` on the east edge, ``miss_*`` and ``fill_*`` on
the north edge above the lookup, ``core_clk`` and ``core_rst_n`` on the north
edge at the centre. The south edge, which faces the next pipe, has no signal
pins.

Clock trees
-----------

The partitions' trees are built first and the top's last, on the
partitions' timing views, which carry each partition's insertion delay as
its clock-tree path arcs; the top hangs each partition's clock pin on a
chain of buffers that brings the partition's registers to the mean of its
own at both corners. Every memory's clock pin is taken off before the tree
is built and then hung on the register tree by a chain of buffers that
arrives with the earliest register writing the memory, measured with
placement parasitics; the SRAMs are on the register tree, not on a macro
tree of their own. At every level, leaf nets longer than 25 um
are split into groups of 25 um, the branches behind clock gates are moved
or delayed to the mean of all registers, and late ungated registers are
moved to earlier nets. At the top, registers still more than 30 ps after
the mean at FF are hung, a leaf's group at a time, on a chain of buffers
from an earlier tree net, as the memories are. The limits are 60 ps of clock slew at typical and
50 ps between a port register and the mean of its clock (5% of the
period).

The top is built on its partitions' routed views, after their ECO: an
abstract that blocks every layer from M1 to M6 over the partition, and a
timing view per corner, each written in a session of its own. A view's
clock-to-output arcs are the partition's longest paths without derates,
which the top applies to them. The fast view, which carries hold at the
top, takes the shortest paths instead. The top derates no setup or hold
check, so each input's checks are measured in the partition with its
derates, at input slews from 5 to 320 ps, and the view holds them as
tables of the slew that the top brings to the pin. Every input pin of a
view carries the cell libraries' slew limit of 320 ps, up to which the
top's repair buffers its nets. (The flow can also build the top on early views written from
the partitions' global route, so that it is placed while they route; the
top is then signed off on the routed views.)

Port budgets of the partitions
------------------------------

Every partition port except clocks, ``scan_en`` and ``slice_id`` is
registered inside the partition, so every top-level path between partitions
is one hop from an output register to an input register.

============================== =========== ===================================
Share of the 1,000 ps period   Time (ps)   Constraint
============================== =========== ===================================
clock-to-output and wire to    170         output delay 800 ps
the output pin
top wire, repeaters and the    530         the top's own timing
rotation select
input pin to register, setup   270         input delay 700 ps
setup uncertainty              30
============================== =========== ===================================

The top's own ports fit inside this. For example, ``fill_*`` arrive with
400 ps used outside, which leaves about 300 ps of top wire before the
lookup's 700 ps input delay. ``slice_id`` is tied in the top and is static.

Power and IR drop
-----------------

The static IR drop limit of 3% of the supply per rail is shared between the
levels, because their drops add: 0.5% in each partition and 2.5% in the top.
A slice's SRAMs alone draw 40 mW (four 256x128 at 6 mW and eight 64x64 at
2 mW) over 14,452 um2, about 2.8 W/mm2.

Sign-off counts each SRAM at its Liberty's power, which at 1 GHz is the
clock pins' internal power and the leakage, with the figure of the
sign-off limits added: 3.2 mW for a 256x128, 2.2 mW for the 64x256 tag
SRAM and nothing for a 64x64 register file. In run R19's power reports the
Liberty gives 2.83 to 2.85 mW for a 256x128 or the 64x256 and 5.52 to
5.54 mW for a 64x64 (two clock pins), so every SRAM counts at least the
figure above: about 6.0 mW a 256x128, 5.05 mW the 64x256 and 5.5 mW a
64x64. With the workload at TT, a slice draws 75.7 mW, the lookup 11.1 mW
and the top 325.1 mW with its partitions (run R19).

The top is fed at bumps at a pitch of 40 um for each net: VDD at (20 + 40i,
20 + 40j) um and VSS 20 um off in both directions, so that a bump's nearest
neighbours are of the other net. A bump's pad is taken as 16 um square
(the pitch is the requirements'; the pad's size is this plan's), and feeds
the M9 straps of its net under it, at points 4 um apart along each strap
(flow/power_sources.tcl writes them for the top's sign-off configuration).

The top's grid: M1 and M2 rails, M5 and M6 straps at 5.4 um for the band's
cells, M7 straps of 0.544 um every 10.8 um per net, which cross the
partitions' M6 supply pins, and M8 and M9, which carry power only, in
straps of 1.9 um with 1.1 um between the nets, a pair every 6 um (M8 and
M9 may be at most 2 um wide). The partitions draw almost all of the top's
current (314 of 325 mW in run R19).

Sign-off's IR check draws each hardened partition's current at one node in
the middle of each of its M6 supply pins, where the partition's own M5
straps draw it all along the pin, every 2.7 um, and the partition's own run
covers the drop under its pins. On the 0.288 um pins that alone adds about
1.5 to 1.9 points of the supply: with this grid the check reads 2.072% on
VDD and 2.559% on VSS at slice 0's middle (run R19). The top's share is
therefore judged by ``make check-ir-spread`` (scripts/ir_spread.tcl), which
draws each partition's current, from its own sign-off run, in equal parts
at those crossings, and otherwise reads the top as the check does: 0.582%
on VDD and 0.705% on VSS (run R19; signoff/pending names the check's row).
``make check-ir-shares`` holds each level's drop to its share and the top's
with the slice's to the 3%: the slice 0.441%, the lookup 0.299% and the top
with the slice 1.146% (run R19). Run R8's grid trials are in its run
record.
