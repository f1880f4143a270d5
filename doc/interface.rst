ZDEC interface
==============

ZDEC takes texture requests and returns depth samples on the core clock ``clk``, reads tiles from memory over a
request port and an out-of-order return port on the same clock, and is configured through a register ring on
``ring_clk``. This document gives everything seen at those ports and in the ring registers. The internal design is in
*ZDEC specification*.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, at least 4 ``clk`` cycles
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - ring reset, active low, at least 4 ``ring_clk`` cycles
   * - ``tex_req_valid``
     - in
     - 1
     - ``clk``
     - request valid
   * - ``tex_req_ready``
     - out
     - 1
     - ``clk``
     - request ready
   * - ``tex_req_data``
     - in
     - 64
     - ``clk``
     - request
   * - ``smp_valid``
     - out
     - 1
     - ``clk``
     - samples valid
   * - ``smp_ready``
     - in
     - 1
     - ``clk``
     - filter ready
   * - ``smp_data``
     - out
     - 512
     - ``clk``
     - 16 samples, sample ``i`` at ``[32*i +: 32]``
   * - ``mem_req_valid``
     - out
     - 1
     - ``clk``
     - read request valid
   * - ``mem_req_ready``
     - in
     - 1
     - ``clk``
     - memory accepts the read
   * - ``mem_req_addr``
     - out
     - 32
     - ``clk``
     - beat address (one beat is 256 bits, 32 bytes)
   * - ``mem_req_id``
     - out
     - 6
     - ``clk``
     - read ID
   * - ``mem_rsp_valid``
     - in
     - 1
     - ``clk``
     - return beat valid (no ready)
   * - ``mem_rsp_id``
     - in
     - 6
     - ``clk``
     - ID of the returned beat
   * - ``mem_rsp_data``
     - in
     - 256
     - ``clk``
     - returned beat
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring flit valid
   * - ``ring_in_data``
     - in
     - 48
     - ``ring_clk``
     - ring flit
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - forwarded flit valid
   * - ``ring_out_data``
     - out
     - 48
     - ``ring_clk``
     - forwarded flit
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional operation, 1 selects the scan clocks
   * - ``scan_en``
     - in
     - 1
     - scan
     - scan shift enable, 0 in functional operation
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     -
     - scan group clocks, 5 ns
   * - ``scan_in``
     - in
     - 16
     - scan
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan
     - chain outputs, low in the RTL until scan insertion

Every output comes from a register, so no output depends combinationally on an input.


Handshakes
----------

Requests, samples and memory reads use valid and ready. A transfer happens at a rising edge of ``clk`` at which both
are high. A sender raises valid without waiting for ready, and a receiver may wait for valid before it raises
ready. The sender holds valid and its data stable from the cycle it raises valid until the transfer.
``tex_req_ready`` may be low at any time. Once ``smp_valid`` is high it stays high with ``smp_data`` stable until a
transfer, and ``mem_req_valid`` likewise with ``mem_req_addr`` and ``mem_req_id``. A core reset is the only event that
withdraws ``smp_valid`` or ``mem_req_valid`` without a transfer. Returns have no ready, and a return is taken at every
edge at which ``mem_rsp_valid`` is high.


Requests and samples
--------------------

============= ===========================================
Bits          Field
============= ===========================================
``[1:0]``     block ``b``
``[25:2]``    tile index ``T``
``[63:26]``   reserved, ignored
============= ===========================================

A tile is 8x8 samples, and tile sample ``s = 8*y + x`` has ``x`` and ``y`` in 0 to 7. Block ``b`` covers ``x`` from
``4*b[0]`` to ``4*b[0]+3`` and ``y`` from ``4*b[1]`` to ``4*b[1]+3``. Sample ``i`` (0 to 15) of block ``b`` is at
``x = 4*b[0] + i % 4`` and ``y = 4*b[1] + i / 4``, and it leaves on ``smp_data[32*i +: 32]``. Each accepted request
produces exactly one sample transfer, and samples leave in request order. A core reset discards the requests it
catches, as given in Resets.

For example, ``tex_req_data = 0x48E`` asks for block 2 of tile 291 (0x123). Block 2 covers ``x`` 0 to 3 and ``y`` 4 to
7, and its sample 5 is tile sample ``s = 41`` at ``x = 1``, ``y = 5``.


Tiles in memory
---------------

Every tile owns eight consecutive beats at beat address ``SURFACE_BASE + 8*T + k`` (``k`` = 0 to 7, modulo 2^32).
A compressed tile (plane or palette) is read as beats 0 and 1 only, and its 512-bit image is {beat 1, beat 0}, with
beat 0 in bits ``[255:0]``. A raw tile is read as all eight beats. The format and the count come from the tile's
metadata byte.

**Plane (format 0).** The depth of a sample is ``origin + slope_x*x + slope_y*y`` modulo 2^32 for the plane its
selector names, with ``x`` and ``y`` its position in the tile. All three values share one 32-bit fixed-point scale,
so the arithmetic is plain 32-bit wrap-around. The plane count is ``c = min(count field + 1, 4)``, and planes
``p >= c`` read as all zero, so a selector that names one gives depth 0.

================================ ====================================================
Image bits                       Contents
================================ ====================================================
``[96*p +: 96]``, p = 0 to 3     plane ``p``: origin ``[31:0]``, slope_x ``[63:32]``,
                                 slope_y ``[95:64]``
``[384 + 2*s +: 2]``             selector of tile sample ``s``
================================ ====================================================

**Palette (format 1).** The depth of a sample is the entry its index names. The entry count is
``c = count field + 1`` (1 to 8), and entries ``e >= c`` read as zero.

================================ ====================================================
Image bits                       Contents
================================ ====================================================
``[32*e +: 32]``, e = 0 to 7     entry ``e``
``[256 + 3*s +: 3]``             index of tile sample ``s``
``[511:448]``                    ignored
================================ ====================================================

**Raw (format 2, and the reserved format 3).** Beat ``k`` holds block ``k / 2``, half ``h = k % 2``, and its bits
``[32*j +: 32]`` are sample ``8*h + j`` of that block, in the block sample order of ``smp_data``. Block ``b``'s
16 samples are therefore the 512 bits {beat ``2b+1``, beat ``2b``}. The count field is ignored.

**Disabled formats.** A plane tile while ``CONTROL.plane_enable`` is 0, or a palette tile while
``CONTROL.palette_enable`` is 0, is read and decoded as raw (eight beats). The enables in effect when the tile misses
decide, and a tile already cached keeps the form it was decoded in until it is replaced or flushed.

As an example with ``SURFACE_BASE = 0x0040_0000``, tile 291 starts at beat ``0x0040_0000 + 8*291 = 0x0040_0918``.
As a compressed tile it is read from beats ``0x0040_0918`` and ``0x0040_0919``, and as a raw tile from ``0x0040_0918``
to ``0x0040_091F``. Its block 2, sample 5 (tile sample 41) then gives:

* plane tile with count field 1 (two planes) and selector 1 at image bits ``[467:466]`` (beat 1 bits
  ``[211:210]``), where plane 1 has origin ``0x0001_0000``, slope_x ``0x0000_0200`` and slope_y ``0xFFFF_FF00``:
  ``0x0001_0000 + 1*0x0000_0200 + 5*0xFFFF_FF00 = 0x0000_FD00`` modulo 2^32, on ``smp_data[191:160]``.
  With selector 2 or 3 the sample is 0.
* palette tile: the entry named by the index at image bits ``[381:379]`` (beat 1 bits ``[125:123]``).
* raw tile: beat 4 bits ``[191:160]`` (beat ``2*2 + 5/8``, word ``5 % 8``).


Metadata
--------

The metadata table holds one byte per tile, byte ``T`` at beat ``META_BASE + (T >> 5)``, bits ``[8*(T % 32) +: 8]``.

=========== =====================================================
Byte bits   Field
=========== =====================================================
``[1:0]``   format: 0 plane, 1 palette, 2 raw, 3 raw
``[4:2]``   count field (count - 1)
``[7:5]``   ignored
=========== =====================================================

For tile 291 with ``META_BASE = 0x0008_0000`` the byte is bits ``[31:24]`` of beat ``0x0008_0009``.


Caches
------

Which requests hit follows from these rules alone, and decides which reads appear on ``mem_req``.

* The tile cache has 64 direct-mapped lines. Tile ``T`` goes to line ``T[5:0]`` under tag ``T[23:6]``. A request
  hits when an earlier request allocated its tile to the line, and no allocation of another tile to that line, no
  flush and no core reset came between.
* The metadata cache has 256 direct-mapped entries, each for an aligned group of eight tiles (``T >> 3``), at index
  ``T[10:3]`` under tag ``T[23:11]``. It is consulted only when the tile misses. A metadata miss reads the one beat
  that holds the group and fills that group's entry only.
* A tile miss allocates at once, so a later request to the same tile hits even while the fill is in flight.

For tile 291 the line is 35 with tag 4, and the metadata entry is index 36 with tag 0.


Memory reads and returns
------------------------

One read is one beat. ``mem_req_id`` counts up by one for every read, modulo 64, starting at 0 after a core reset,
and up to 64 reads can be outstanding. Reads go out in request order. For a request that misses, its metadata read
comes first if its metadata misses, and then, once the entry is written, its tile's beats in order of ``k``
(0 and 1 for a compressed tile, 0 to 7 for a raw one). Addresses use the configuration in effect for that request
(see Configuration and flush).

The memory must return exactly one beat for each accepted read, with its ID, within 500 ``clk`` cycles of the read's
transfer, at most one a cycle and in any order. The memory is not reset with the core, and that bound holds across a
core reset. The order and latency of returns change when samples leave but never which samples leave, and apart from
flushes and configuration changes the sequence of reads depends only on the requests, the configuration and the
memory contents.

A return for a slot that is not outstanding is a protocol error. A slot is outstanding from its read's transfer
until its beat returns. From release 1.1 such a return is dropped. It writes no buffer entry and sets no arrival, so
every request completes with its own data whatever returns arrive for slots that are not outstanding. A return that
names an outstanding slot is taken as that slot's beat, and the block cannot tell a misrouted or late duplicate
return of that kind from the real one. A return in the very cycle of its read's transfer counts as after the
transfer.

In release 1.0 a return for a slot that is not outstanding sets no arrival but still writes the slot's buffer entry.
If the slot holds a returned beat that has not been released yet, the return overwrites it, and the samples of the
request owning the slot, and the tile line or metadata entry built from it, are then undefined until replaced or
flushed. A return to a slot whose read has issued but is still held in the read port is taken as that read's beat.


Register ring
-------------

The ring nodes are daisy-chained, one flit per ``ring_clk`` cycle.

=========== ==========================
Flit bits   Field
=========== ==========================
``[31:0]``  write data
``[35:32]`` register
``[39:36]`` reserved, ignored
``[46:40]`` hops
``[47]``    broadcast
=========== ==========================

A node takes or forwards each valid flit as below. A forwarded flit is on ``ring_out`` one ``ring_clk`` cycle after
it was on ``ring_in``.

=========== ======== ===================== ====================================================
broadcast   hops     Taken by this node    Forwarded
=========== ======== ===================== ====================================================
1           any      yes                   unchanged
0           0        yes                   no, ``ring_out_valid`` low in its slot
0           1 to 127 no                    with hops - 1, other fields unchanged
=========== ======== ===================== ====================================================

``ring_out_valid`` is low in a cycle after ``ring_in_valid`` was low, and ``ring_out_data`` is unspecified while
``ring_out_valid`` is low. The registers can only be written, and there is no read-back.

========= ================ ===================================================== ==============
Register  Name             Bits                                                  Reset value
========= ================ ===================================================== ==============
0         ``SURFACE_BASE`` ``[31:0]`` beat address of tile 0                     0
1         ``META_BASE``    ``[31:0]`` beat address of the metadata table         0
2         ``CONTROL``      ``[0]`` plane_enable, ``[1]`` palette_enable,         1, 1
                           others ignored
3         ``FLUSH``        any write requests a flush, data ignored
4 to 15                    writes ignored, with no effect
========= ================ ===================================================== ==============


Configuration and flush
-----------------------

A register write is applied in the core within 10 ``ring_clk`` periods of the edge that samples its flit on
``ring_in``, or of the end of a core reset if that is later. Writes are applied in order, and writes closer together
than one crossing may be applied together. A flush is never applied before a configuration write that came before it,
but a write that came after it may be applied in the same cycle.

A flush empties both caches. Requests that had already looked up their tile complete with what they found, and fills
in flight complete and deliver their samples without leaving a valid line.

Each configuration change, with or without a flush, has one switch point in request order. Every request before it
sees the old state (the old configuration and the cache contents as they were), and that request and every later one
see the new state (the new configuration and, after a flush, empty caches). Every request accepted 10 ``ring_clk``
periods or more after the write's flit was sampled sees the new state. Where the switch falls among requests accepted
before that is free. The first request after a flush's switch point may leave its line invalid, so the next request
to the same tile may read it again.

* A new ``SURFACE_BASE`` or ``META_BASE`` without a flush is used by later misses, while tiles and metadata already
  cached, or being read, still hit. Software flushes after a base change.
* A change of ``CONTROL`` affects tiles that miss after the switch. Cached tiles keep their decoded form.


Resets
------

Both reset inputs are sampled at rising edges of their own clock and pass through a two-flop synchronizer. Counting
the first edge at which the input is sampled low as edge 1, the reset takes effect at edge 3, where every control
register loads its reset value. Counting the first edge at which it is sampled high again as edge 1, edge 3 is the
first at which the logic runs normally, which we call the end of the reset. Transfers at the ports up to and including
the edge at which the reset takes effect are real transfers. Each reset may be applied alone, at any time.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - Core reset (``rst_n``)
     - Ring reset (``ring_rst_n``)
   * - During reset
     - ``tex_req_ready``, ``smp_valid`` and ``mem_req_valid`` are low. Returns are ignored (no buffer write, no
       arrival). Ring writes wait.
     - No flit is taken or forwarded and ``ring_out_valid`` is low. The core keeps running with its configuration.
   * - Lost
     - Requests accepted up to the edge at which the reset takes effect whose samples have not been transferred,
       every outstanding read, the cache contents, the core's configuration.
     - The register values, which return to their reset values, and writes not yet applied. A flit at one of the
       two edges before the reset takes effect may be taken, forwarded or lost, and one at the edge where it takes
       effect is lost.
   * - After reset
     - The core asks the ring for its configuration and keeps ``tex_req_ready`` low until it has captured one,
       which takes at most 16 ``ring_clk`` periods from the end of the reset, or from the end of a ring reset that
       ends later. For 512 ``clk`` cycles from the end of the reset (the drain window) it issues no read and
       ignores every return (returns at edges 3 to 514 are ignored, and the first read can transfer at edge 516).
       Requests may be accepted in the window, and their reads wait for it to end. The first read has ID 0.
     - The ring sends its reset configuration and a flush, which the core applies within 10 ``ring_clk`` periods of
       the end of the reset with the switch rule above. A flit sampled at the end of the reset is handled normally.

With both resets at once, the core ends with the reset configuration and empty caches, whichever is released
first. From release 1.3 the core captures no configuration while ``ring_rst_n``, synchronized into ``clk``, reads
low, so it waits for the configuration that the ring sends after its own reset. Releases 1.0 and 1.1 lack this hold,
and there the resets must be released in order (*ZDEC integration notes*, Resets).


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two requests to one tile
     - Both are served in order, each with its own block's samples. The second hits, so it causes no read, unless a
       flush, a core reset or a request for another tile of the same line came between them.
   * - Two tiles on one line
     - Each request gets its own tile's samples, in order. Alternating requests A, B, A to tiles on one line miss
       three times and read both tiles, then A again.
   * - A hit behind a miss to the same line
     - The hit reads the line after the fill and gets the filled tile's samples. Behind a raw miss it waits for all
       eight beats.
   * - Tiles of one metadata beat
     - Tiles in one group of eight share a metadata read. Two groups in one beat each read the beat. Groups with
       one index and different tags replace each other's entry.
   * - Flush or base change in mid-traffic
     - Old state, then new state, with one switch point in request order (Configuration and flush).
   * - Flush during a metadata read
     - The entry is written but left invalid. The waiting request misses again and reads its metadata again at the
       ``META_BASE`` then in effect. Two or more flushes during one read give the same outcome.
   * - Flush during a fill
     - The fill completes and its request gets its samples. The line is left invalid, so the next request to that
       tile reads it again.
   * - Configuration write followed by a flush
     - The flush is never applied first. Both may be applied in one cycle.
   * - Order of returns
     - Free. It changes timing only.
   * - Return for a slot not outstanding
     - Protocol error, dropped from release 1.1. It writes nothing and every request gets its own samples, also
       when the slot holds a beat waiting for release or its read is held in the port. Release 1.0 wrote the
       buffer, as given in Memory reads and returns.
   * - Core reset with traffic
     - As in Resets. Returns of the lost reads arriving up to 500 cycles after their transfer have no effect.
   * - Ring reset with traffic
     - The core keeps serving requests. A write already crossing may still be applied, and then the reset
       configuration and a flush follow.
   * - Request in the first cycle after a core reset
     - Held by the sender until ``tex_req_ready`` rises, then served normally. Its reads go out after the drain
       window, starting with ID 0.
   * - Request in the first cycle after a ring reset
     - Served normally. The reset configuration and flush take up to 10 ``ring_clk`` periods to apply, so it sees
       the old or the new state by the switch rule.
   * - Flit in the first cycle after a ring reset
     - Taken or forwarded normally. A write it carries is applied after the reset configuration and flush, or
       together with them.
   * - A disabled format
     - The tile is read as eight beats and decoded as raw. Its line keeps the raw form after the format is enabled.
   * - Format 3
     - Read and decoded as raw.
   * - ``smp_ready`` held low
     - Requests back up and ``tex_req_ready`` falls. Nothing is lost or reordered.
