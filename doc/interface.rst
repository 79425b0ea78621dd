Mbalen-RC interface
===================

This document gives everything that is seen at the ports and configuration
registers of Mbalen-RC, with the outcome wherever two requests meet on one
resource. The structure behind it is in the Mbalen-RC specification.

Ports of the top (mbalen_rc)
----------------------------

All links are valid/ready: a transfer takes place at a rising edge of the
link's clock where both valid and ready are high. Valid must not wait for
ready, and data is held while valid is high and ready is low.

Every output changes only just after an edge of its clock, also when a reset
pin falls. The neighbours' ``inst_valid`` and ``fill_valid`` must likewise
change only at edges of their clocks.

A reset closes the ports of its own clock at the first edge of that clock
after it, and a transfer at that edge completes. A core reset closes
``inst_ready`` within three ``dec_clk`` edges (four if a synchronizer's first
stage resolves late). Packets taken until then are discarded with the FIFO's
contents. After a core reset ``fill_ready`` is first high at the sixth core
edge after the pin rises (the seventh if the first stage resolves late). A dec
reset closes only ``inst_ready``, and every packet taken before it takes
effect. ``inst_ready`` is then first high again at the fifth ``dec_clk`` edge
after the pin rises (the sixth if the first stage resolves late), unless the
FIFO is full or a core reset holds it.

============== ==== ===== ========= ==================================================
Port           Dir  Width Clock     Function
============== ==== ===== ========= ==================================================
inst_valid     in   1     dec_clk   packet valid
inst_data      in   128   dec_clk   packet
inst_ready     out  1     dec_clk   the input FIFO can take a packet
miss_valid     out  1     core_clk  miss request valid
miss_data      out  72    core_clk  miss request
miss_ready     in   1     core_clk  rasterizer takes the miss request
fill_valid     in   1     core_clk  fill beat valid
fill_data      in   128   core_clk  one tile row, 16 pixels
fill_id        in   4     core_clk  miss id of the fill
fill_ready     out  1     core_clk  high whenever the core domain is out of reset
out_valid      out  1     core_clk  output beat valid
out_data       out  128   core_clk  16 pixels of one band row
out_last       out  1     core_clk  last beat of a tile-row
out_ready      in   1     core_clk  comparator takes the beat
core_clk       in   1               1.0 GHz
dec_clk        in   1               750 MHz, asynchronous to core_clk
core_rst_n     in   1               asynchronous, active low
dec_rst_n      in   1               asynchronous, active low
scan_en        in   1               scan shift enable, clock gates' test enable
scan_in        in   7               chain inputs: 0 to 3 through the partitions,
                                    4 and 5 the top's core flip-flops, 6 dec_clk
scan_out       out  7               chain outputs; 0 to 3 are low while scan_en is low
============== ==== ===== ========= ==================================================

Pixel ``p`` of a 128-bit row (``fill_data``, ``out_data``) is bits
``8p+7:8p``, for column ``x + p`` of a fill and ``16j + p`` of output beat
``j`` of a row.

Packets
-------

Bits 127:126 of ``inst_data`` give the kind. Reserved bits are zero.

==== ====================== ================================================
Kind Packet                 Fields
==== ====================== ================================================
0    instance               47:0 geometry hash, 50:48 orientation,
                            56:51 subpixel phase (56:0 is the key),
                            57 polarity (1 dark), 66:58 x (signed),
                            82:67 y
1    configuration write    7:0 register address, 39:8 data
2    tile-row end marker    11:0 tile-row
3    reserved               discarded
==== ====================== ================================================

Every instance must lie within the band ring: its last tile-row is at most
``M + 3``, where ``M`` is one past the highest tile-row named by a marker sent
before it in the current swath. The lookup drops an instance beyond that,
because it would wait for a ring slot that only later markers can free, and 32
of them would fill the scoreboard ahead of those markers. An instance whose
first tile-row is below ``M`` arrived after its tile-row's marker and is
dropped too. A dropped instance has no effect: no miss request, no change of
the cache and no pixels. Markers need not name every tile-row, because a
marker closes every tile-row up to the one it names.

A swath is ended by a write to SWATH. ``y`` then counts from 0 again, and the
next swath's tile-rows leave after every tile-row of the old one.

``x`` is the column of the tile's left edge, -15 to 255. An instance with
``x`` below -15 covers no column of the pipe and is discarded at the FIFO
head. ``y`` is the swath row of the tile's top row, and its tile-rows are
``y >> 4`` and ``(y + 15) >> 4``.

Miss request (miss_data)
------------------------

======= ========================================
Bits    Field
======= ========================================
56:0    key
64:57   slot: set (64:59) and way (58:57)
68:65   miss id
71:69   zero
======= ========================================

Miss requests leave in the stream order of the instances that caused them. A
key has at most one outstanding miss. The rasterizer answers each with one
fill of 16 beats in order (tile row 0 first), with or without idle cycles
between them, and with ``fill_id`` equal to the miss id. Fills of different
misses do not interleave, but may come in any order. The rasterizer's miss
and fill side is reset with ``core_rst_n``.

Configuration registers
-----------------------

======= ============ ======= ==================================================
Address Name         Reset   Function
======= ============ ======= ==================================================
0x00    CTRL         0x1     bit 0 ENABLE: when 0, instances are discarded at
                             the FIFO head; markers still close tile-rows
0x01    INVALIDATE   \-      a write marks every way invalid, after every
                             earlier packet has been looked up, no miss is
                             pending and the scoreboard is empty
0x02    MISS_LIMIT   16      bits 4:0, most misses outstanding; 0 acts as 1,
                             over 16 as 16. Takes effect when the write
                             reaches the FIFO head, also for misses of
                             earlier packets still in the lookup
0x03    SWATH        \-      a write ends the swath (see below)
======= ============ ======= ==================================================

Writes to other addresses are ignored, and so are data bits that a register
does not use. There is no read path.

A write to SWATH acts as a marker for tile-row ``L - 1``, where ``L`` is one
past the highest tile-row that a marker named or an instance that was not
dropped touched since reset or the last SWATH. It closes every tile-row up to
``L - 1``, so the tile-rows that instances touched after the last marker are
drained too. Later packets wait until the last beat of these tile-rows has
entered the output buffer (up to 10 beats may still be leaving ``out_*``), and
the next swath then starts at tile-row 0 with ``M`` at 0. The
cache keeps its contents. A write with ``L`` at 0 has no effect.

Output
------

A closed tile-row leaves as 256 beats: its band rows 0 to 15 in order, each
as beats 0 to 15 from left to right. ``out_last`` is high on beat 255.
Tile-rows leave in order, every tile-row from 0 up to the highest closed one,
so a tile-row that no marker named is closed by the next marker and drained
with what it holds.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - two instances overlap in some pixel
     - composited in stream order
   * - an instance after its tile-row's marker
     - discarded (its first tile-row is below M)
   * - a marker behind an older instance of any tile-row up to its own
     - the marker waits until the instance has issued
   * - two packets on one key, the first a miss
     - one miss request; the second joins it
   * - two misses in one set
     - two ways; each fill writes its own slot
   * - an eviction of the key that the next packet carries
     - the next packet misses again and waits for the new fill
   * - a fill whose id has no pending miss at its first beat
     - dropped whole without an SRAM write; the beat counter counts its beats
   * - a probe and a tag write
     - never in one cycle (probe and write phases)
   * - an issue and the drain on one band word
     - never: the drain reads only closed tile-rows
   * - a composite read and a drain read on one bank
     - the composite read wins; the drain reads later
   * - a fill write and an issue read on one tile SRAM
     - the read wins; the write waits one cycle
   * - INVALIDATE with misses pending
     - waits until no miss is pending and the scoreboard is empty
   * - configuration writes and packets
     - in stream order: a write applies to every later packet (MISS_LIMIT
       as its register row gives)
   * - an instance beyond ``M + 3`` and the marker that would open its
       tile-row
     - the instance is dropped, the marker goes on
   * - SWATH and instances of the old swath still waiting or in flight
     - they composite and drain first, then the new swath starts
   * - SWATH and INVALIDATE, in either order
     - each waits for the packets ahead of it, and each takes effect once
   * - two misses in one set in consecutive issue intervals
     - the second's tag write carries the first's allocation, so an evicted
       key misses again
   * - INVALIDATE with an instance waiting on a miss, then an instance of the
       same key
     - the first composites the first fill's tile, the second misses again

Partition ports
---------------

Every partition port except clocks, ``scan_en`` and ``slice_id`` is
registered inside the partition. Ports of the same name on different
partitions carry the same signal.

rc_lookup
~~~~~~~~~

============== ==== ===== =====================================================
Port           Dir  Width Function
============== ==== ===== =====================================================
core_clk       in   1
rst_n          in   1     synchronous reset from the top
scan_en        in   1
scan_in        in   4
scan_out       out  4
pkt_valid      in   1     packet from the FIFO head (instance, marker,
                          invalidate)
pkt_data       in   128
pkt_ready      out  1     the lookup takes a packet in this cycle if valid
pkt_init_done  out  1     the tag walk after reset is done
cfg_miss_limit in   5
miss_valid     out  1
miss_data      out  72
miss_ready     in   1
fill_valid     in   1
fill_id        in   4
fwr_valid      out  1     fill row write
fwr_slot       out  8
fwr_row        out  4     tile row 0 to 15
iss_valid      out  1     issue command
iss_marker     out  1     the command is a marker
iss_slot       out  8
iss_x          out  9
iss_y          out  16    top row; for a marker 16 times its tile-row
iss_polarity   out  1     for a marker, 1 when it ends the swath
drn_base       in   12    oldest tile-row not yet drained
drn_claim      in   1     the drain claims the next issue slot
drn_swath      in   1     toggles when the drain has finished a swath
============== ==== ===== =====================================================

rc_slice
~~~~~~~~

``ROT`` is ``8 * SLICE_PIXELS``: 256 bits at 32 pixels, 128 at 16.

============== ==== ===== =====================================================
Port           Dir  Width Function
============== ==== ===== =====================================================
core_clk       in   1
rst_n          in   1
scan_en        in   1
scan_in        in   4
scan_out       out  4
slice_id       in   2     tied in the top
iss_valid      in   1
iss_marker     in   1
iss_slot       in   8
iss_x          in   9
iss_y          in   6     y mod 64
iss_last_band  in   1     y at 65472 or above, whose rows past 65535 are
                          dropped
iss_polarity   in   1
fwr_valid      in   1
fwr_slot       in   8
fwr_row        in   4
fwr_data       in   128
rot_out_data   out  ROT   tile rows read this cycle (pair A, then pair B)
rot_in_data    in   ROT   rotated rows for this slice
drn_row_valid  in   1     start streaming a local row
drn_row        in   4     local row
drn_credit     in   1     one more beat may be sent
drn_out_valid  out  1
drn_out_data   out  128
============== ==== ===== =====================================================
