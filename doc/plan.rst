ZDEC specification
==================

ZDEC is the depth-tile decompressor and sampler in front of each texture unit of the GPU. It accepts one request
per cycle for a 4x4 block of an 8x8 depth tile, looks the tile up in its cache and returns the block's 16 depth
samples as 512 bits. Tiles are stored in memory as planes, as a palette or raw. A miss reads the tile's beats over a
256-bit memory interface whose returns come back out of order, and the decoder writes the tile into the cache as a
2,048-bit line. A register ring on its own clock sets the surface base, the format enables and flush.

The block is hardened flat in ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C). It is planned at about 50,000
instances beside 14 SRAM macros, and the die carries 96 of them. What is seen at the ports and in the ring registers
is specified in *ZDEC interface*, and this document describes the design behind it.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 22 46 12

   * - Unit
     - Module
     - Work
     - Planned cells
   * - Request and metadata
     - ``zdec_request``
     - request port, metadata and tag lookup, miss allocation, in-order queue
     - 4,000
   * - Miss and reorder
     - ``zdec_reorder``
     - read issue, slot allocation, reorder buffer, arrival bits, head release
     - 5,000
   * - Tile decoder
     - ``zdec_decoder``
     - parses released beats, writes metadata entries and tile cache lines, bypass register
     - 4,000
   * - Sample unit
     - ``zdec_sample``, ``zdec_plane_eval``
     - slice select, plane evaluators
     - 27,000
   * - Palette and output
     - ``zdec_output``
     - palette and raw lanes, output skid buffer, ``smp_*`` port
     - 7,000
   * - Register ring
     - ``zdec_ring``
     - ring node, configuration registers, ordered crossing into the core
     - 1,500
   * - Total
     - ``zdec``
     - clock muxes, reset synchronizers, the units above
     - 48,500

The number of plane evaluators is the parameter ``EVALUATORS`` of ``zdec``, 16 by default. Only 8 and 16 are legal,
because a request's 16 samples come from one slice and only a divisor of 16 lets throughput scale with the count.
Elaboration fails for any other value. At 8 a request spends two cycles in the sample unit, so hits deliver 8
samples per cycle at a latency of 9 cycles and fills run at one compressed tile per 2.5 cycles and one raw tile per 9.
The latency is one over the limit, since the slice register below now takes the spare stage. The value was set to 16
after the first synthesis, as the count nearer 50,000 cells.


Hit pipeline
------------

Counting from the clock edge that accepts a request (edge 0), a hit takes these stages.

===== ====== ==================================================================================================
Edge  Stage  Work
===== ====== ==================================================================================================
0     H0     ``tex_req_data`` registered at the port
1     H1     metadata (256x64) and tag (64x28) macros read
2     H2     tag and metadata compare, format decode, hit or miss, miss allocation, push into the in-order queue
3     H3     the queue head reads its tile cache line (all eight 64x256 macros)
4     H4     slice select from the line or the bypass register, registered
5     H5     per-lane plane, palette or raw select from the registered slice
6, 7  H6, H7 plane evaluation in two stages, palette and raw lanes in step
8     H8     samples registered in the output stage, ``smp_valid`` high after this edge
===== ====== ==================================================================================================

The hit latency is therefore 8 cycles, which is the limit, and hits run at one request and 16 samples per cycle.
The queue is bypassed when it is empty. The slice register takes the spare cycle. Before it was added, the slice
select and the lane select shared H4, and that path missed by 28 ps after global route (run r07), because the line
crosses the central channel and then fans out to all 16 lanes in one cycle.

A macro's output changes on every access, so H2 never relies on it for more than the cycle after the read. Whenever
H2 does not advance, the 64 metadata and 28 tag bits of H1 are caught in a hold register, and H2 compares against
that held copy until it advances. An H2 tag write or a decoder metadata write to the same index is forwarded into the
held copy, or into an H1 read in the same cycle. The tag macro is single-port, so a miss that writes its tag at H2
stalls the lookup for one cycle. That is the only stall in the lookup itself.


Tile cache line
---------------

The tile cache has 64 direct-mapped lines of 2,048 bits, mapped as *ZDEC interface* gives in section Caches. A line
is four 512-bit slices, one for each 4x4 block, and slice ``b`` is line bits ``[512*b +: 512]``.
Macro ``k`` (0 to 7) holds line bits ``[256*k +: 256]``, so slice ``b`` sits in macros ``2b`` and ``2b+1``. Each slice
carries everything its block needs, so the plane or palette parameters are stored four times and the sample unit
sees 512 bits after a 4:1 select instead of 2,048.

======= ================ ==============================================================================
Form    Slice bits       Contents
======= ================ ==============================================================================
plane   ``[383:0]``      plane ``p`` at ``[96*p +: 96]`` as in memory, planes beyond the count zero
plane   ``[415:384]``    selector of block sample ``i`` at ``[384 + 2*i +: 2]``
palette ``[255:0]``      entry ``e`` at ``[32*e +: 32]``, entries beyond the count zero
palette ``[303:256]``    index of block sample ``i`` at ``[256 + 3*i +: 3]``
raw     ``[511:0]``      block sample ``i`` at ``[32*i +: 32]``
======= ================ ==============================================================================

All other slice bits are zero. Block sample ``i`` is the one that leaves on ``smp_data[32*i +: 32]``.

The tag macro holds one entry per line, with the tag ``T[23:6]`` in ``[17:0]``, the decoded form in ``[19:18]``
(0 plane, 1 palette, 2 raw) and zeros in ``[27:20]``. The metadata macro holds one entry per group of eight tiles, with
the eight 5-bit fields {count field, format} of tiles ``T[2:0]`` = 0 to 7 at ``[5*j +: 5]``, the tag ``T[23:11]`` in
``[52:40]`` and zeros in ``[63:53]``. The valid bits of
both arrays are flip-flops beside the macros (64 and 256), so a flush clears them in one cycle.


Misses and ordering
-------------------

Every memory read is one 256-bit beat with a 6-bit ID, and the ID is the reorder slot the beat will land in. A miss
allocates slots in request order from a 64-entry ring, two for a compressed tile, eight for a raw one and one for a
metadata miss, and reads go out in slot order. Releasing in slot order is therefore releasing in request order.
Metadata is consulted only when the tile misses. A metadata miss stalls H2 until its beat has been released and the
decoder has written the entry, and the request is then looked up again.

Ordering rests on one rule. Every accepted request enters the in-order queue (32 entries) at H2, the tile cache is
read strictly in queue order, and a fill is written to the cache only while its own request is at the head of the
queue. No fill can then overwrite a line that an older request has still to read, and a younger hit to a line being
filled reads it after the fill. Tags describe the future contents of a line, and data follows in queue order.

The head slot is released, which means its arrival is checked, the pointer advances and the buffer read is issued, in
one cycle when the beat has arrived, its owner is at the queue head or next to reach it (a metadata slot needs no
owner), and the decoder has a credit for its two-beat buffer. A return is registered at the port, and at the next edge it
writes its slot, with the registered ``mem_rsp_id`` as the write address, and sets the arrival bit. Returns that
arrive during a core reset and its drain window are dropped at the port register, so a stale return writes nothing.

From release 1.1 a return is taken only when its slot is outstanding, which means that the slot's read has
transferred and its beat has not returned yet. Any other return writes nothing and sets no arrival. The reorder unit
keeps one outstanding bit per slot, set when the read issues and cleared when its beat is taken. Up to three reads
sit between issue and transfer, in the skid buffer and the read port register, and they are always the last ones
issued. A return is therefore taken when its slot's bit is set and the slot is not among the last ``skid_count +
mem_req_valid`` slots before ``issue_slot``. The one qualified write enable also drives the slot decode of the arrival
and outstanding bits. Release 1.0 set the arrival bit on the same condition without the transfer term, and wrote
the buffer on every return, so a stray return could overwrite a beat that had arrived and was not released yet.

A return that arrives in the cycle of its read's transfer is taken as that read's beat, because the transfer and the
return are sampled at the same edge and no register records that ``mem_req_ready`` was high. A stray return in that
one cycle is therefore not caught. Telling it apart would need one more register, and release 1.1 adds none.

The decoder holds beat 0 of a compressed tile and writes the whole expanded line, all eight macros, on beat 1. A raw
tile is written one macro per beat (beat ``k`` writes macro ``k``). The tile cache macros are single-port, so a cycle
either reads them for a hit at the head or writes a fill. The missing request never reads back its line. It takes its
samples from a 512-bit bypass register instead, which holds the requested slice of the expanded line for a
compressed tile. For a raw tile the bypass collects the requested block's two beats, and H4 takes it, and the queue
pops, only when the eighth beat has been written. The queue head pops only when H4 takes its data, and fill writes
and the bypass stall together with H4, so output backpressure never drops a released beat.

Both ready inputs drive the load enable of their own port register directly, and only the stall that goes back up
the pipeline uses a registered copy, with a two-entry skid buffer in front of the port register. Otherwise every
transfer would be followed by a dead cycle.


Fill rates and sizing
---------------------

With metadata cached and returns arriving at one beat per cycle, fills run at one compressed tile per 2 cycles and one
raw tile per 8. A compressed miss takes two lookup cycles (one is the stall for its tag write), two beats and one
cache write. A raw miss is bound by its eight beats and eight writes. We state the rates for a memory round trip of up
to 48 cycles from the ``mem_req`` transfer to the return, which is what the throughput runs use. A metadata miss is a
dependent read and adds one round trip (about 52 cycles at 48), during which no later request is looked up. A stream
of new tiles with cold metadata is therefore slower, and its rate is measured without a bound.

A slot is held from its allocation at H2 until its beat is released. That is about the round trip plus 9 cycles for a
compressed tile, and plus 13 for a raw one, whose eight slots are allocated together at H2 while its reads issue one a
cycle. At 48 cycles and one beat per cycle about 57 and 61 slots are in use. The raw rate therefore holds up to a round
trip of 51 cycles and the compressed one up to 55. The 64 slots can hold at most 32 requests (all compressed misses),
and the queue has 32 entries, so it never stops allocation while slots are free in a stream of misses. At 48 cycles a
compressed stream keeps about 26 requests in the queue and a raw stream about 7. Hits placed between misses also wait
in the queue, so a mixed stream can fill the queue first. The request port then stalls until the head pops, which loses
nothing but is not covered by the fill rates.


Configuration and flush
-----------------------

The ring node keeps the registers in the ``ring_clk`` domain, and a single ordered crossing carries configuration and
flush into the core. A write to one of registers 0 to 3 sets a pending flag, and a FLUSH write also sets a flush flag.
When the crossing is idle, the ring copies {SURFACE_BASE, META_BASE, CONTROL, flush} into a holding register and
raises a level request. The core synchronizes the request, captures the holding register on its rising edge, applies
configuration and flush in the same cycle, and raises its acknowledge. The ring lowers the request on the synchronized
acknowledge, and the core lowers the acknowledge when it sees the request low. A flush can therefore never overtake a
configuration write that came before it. After a core reset the core raises a refresh request of its own, a level held
until it has captured a configuration, which makes the ring send one.

In the cycle a configuration is captured (``cfg_flush`` high for a flush), H2 already uses the new configuration and,
for a flush, treats every valid bit as clear. The valid bits are cleared at the end of that cycle, and a flush wins
over an H2 allocation in the same cycle. H2 reads the valid flops in its own cycle, never from the held copy, so a
held lookup cannot outlive a flush. Requests decided earlier complete with what they looked up, and fills in
flight complete but leave their lines invalid. The outstanding metadata read has a sticky flushed bit, cleared when the
read is allocated and set by a flush in any later cycle up to and including the cycle its entry is written. When it is
set, the entry is written but left invalid, and the stalled request misses again.


Memories
--------

================== =========================================== ====================== ============== ===== ==========
Use                Instance in ``zdec``                        Macro                  Size (um)      Count Area (um2)
================== =========================================== ====================== ============== ===== ==========
tile cache         ``g_tile_cache[k].u_tile_cache.u_macro``    ``fakeram7_64x256``    33.25 x 46.80  8     12,448.8
reorder buffer     ``u_reorder.g_buffer[k].u_buffer.u_macro``  ``fakeregfile_64x64``  8.36 x 28.00   4     936.3
metadata cache     ``u_request.u_metadata.u_macro``            ``fakeram_256x64``     16.72 x 42.00  1     702.2
tile tags          ``u_request.u_tags.u_macro``                ``fakeram7_64x28``     14.63 x 6.00   1     87.8
total                                                                                                14    14,175.1
================== =========================================== ====================== ============== ===== ==========

The wrappers are ``zdec_sram_64x256``, ``zdec_sram_64x64_2p``, ``zdec_sram_256x64`` and ``zdec_sram_64x28``.
Reorder buffer ``k`` holds beat bits ``[64*k +: 64]``. The kit ships no model for the 64x256 and 64x28 macros, and
its register file model has the wrong ports, so we keep our own behavioural models of all four in ``rtl/macros``.
A read during a write to the same address returns the old contents, and read data is taken only in the cycle after a
read. Chip enables are forced off while ``scan_en`` is high. The Liberty views are typical-only, with 218 ps
clock-to-output and 50 ps setup.


Clocks, resets and modes
------------------------

================= ========================= ======================================================================
Clock             Period                    Drives
================= ========================= ======================================================================
``clk``           1.0 ns                    groups 0 to 3 in the functional mode
``ring_clk``      10 ns, asynchronous       the ring domain in the functional mode
``scan_clk<g>``   5 ns                      group ``g`` in the test modes, and ``scan_clk3`` the ring domain too
================= ========================= ======================================================================

========= ============= =========== ====================================================================
Mode      ``test_mode`` ``scan_en`` Clocks
========= ============= =========== ====================================================================
func      0             0           ``clk`` and ``ring_clk``
capture   1             free        ``scan_clk0`` to ``scan_clk3``, edges aligned, one group per cycle
shift     1             1           ``scan_clk0`` to ``scan_clk3``, rising at 0, 1.25, 2.5 and 3.75 ns
========= ============= =========== ====================================================================

Every flop belongs to one of four scan groups. Each group's clock tree starts at its own ``zdec_clock_mux``, which
selects ``clk`` when ``test_mode`` is 0 and ``scan_clk<g>`` when it is 1. A fifth mux selects ``ring_clk`` or
``scan_clk3`` for the ring domain, whose flops count with group 3 in the test modes. The five muxes are instantiated in
``zdec`` and placed together at the core centre, so that the functional tree reaches all groups with matched delay.
The ring tree is much smaller than the group trees, and in the test modes it shares ``scan_clk3`` with group 3, so
the flow adds delay at the ring root until the ring tree's insertion below its mux matches group 3's (within 10 ps at
SS). Without that, chain hops between the ring domain and group 3 missed hold by up to 167 ps in shift (run r08). Run
r08 matched the full arrivals from ``clk`` and ``ring_clk`` instead, which in the test modes, where one path from
``scan_clk3`` feeds both muxes, left the ring tree 157 ps later than group 3 below the muxes at SS (a probe on the
global-route database of r08). In func the two clocks are asynchronous and their arrivals need no match.
The first cut puts the request, reorder and decoder units in group 0, lanes 0 to ``EVALUATORS/2-1`` in group 1, the
other lanes in group 2, and the output stage, the ring node and the core side of the crossing in group 3. After the
first synthesis the groups hold 2,539, 1,504, 1,502 and 1,805 flops (groups 0 to 3, run r03), which is balanced well
enough for the stagger, so the first cut stands.

Shift staggers the group edges by a quarter period so that the package sees a lower peak current. Group 0 shifts
first and group 3 last, so a flop must take its scan data from its own group or a later one, which has not shifted
yet. The 16 chains therefore run from group 3 to group 0 (``scan_in`` enters group 3, ``scan_out`` leaves group 0),
their lengths differ by at most one flop, and they are stitched by location within each group. A hop to a lower group
has at least 1.25 ns of hold margin, so no lockup latch is needed. A hop the other way would lose a bit without any
timing violation showing, and only the chain simulation proves the order.

In capture exactly one group's clock pulses in each capture cycle. Paths between groups are then launched and
captured in different cycles and cannot race, whatever the skew between the four scan clock ports. The protocol is:
load with ``scan_en`` high, one shift period without clock pulses while ``scan_en`` falls, the capture cycles, one
period without pulses while ``scan_en`` rises, and unload. Capture is a stuck-at capture at the shift rate.
At-speed transition test is out of scope.

The kit's scan flop (SDFH) has only an inverted output, so every flop of a chain holds its data inverted once more
than the flop before it. A flop at position ``p`` of a chain of ``L`` flops (position 0 next to ``scan_in``) holds
the ``scan_in`` bit inverted ``p`` times, and its state leaves at ``scan_out`` inverted ``L - p`` times. The stitch
stage writes each chain's order to ``reports/chains.txt`` (chain, position, flop, group), and the chain simulation
reads it. Its capture pulses the groups one at a time from group 3 down to group 0, twice, because after a random
load the output stage may hold a stall that keeps the lanes' clock gates shut for the first round.

Every register group with a common enable is clock gated, by the flow or by ``zdec_clock_gate`` (ICGx1), with
``scan_en`` as the test enable. The gates sit below the muxes.

Each reset input passes through a two-flop ``zdec_sync`` in its own domain and acts as a synchronous reset, because
the kit's scan flops have no asynchronous reset. Only control state is reset. Data registers are qualified by valid
bits. What each reset does at the ports is given in *ZDEC interface*, section Resets.


Floorplan
---------

The macros take 14,175 um2 (see Memories). The planned 48,500 cells at an average of 0.15 um2 came to about
7,300 um2, and at the required starting utilization of 47%, with macros and cells counted over the core, the plan
needed a core of (14,175 + 7,300) / 0.47, or about 45,700 um2. Synthesis of the frozen RTL replaces that estimate
with 6,789 um2 of standard cells (run r08 in ``runs/``), so the core is (14,175 + 6,789) / 0.47 = 44,604 um2. A
rectangle of that area with its long edges east and west, snapped to whole sites (0.054 um) and rows (0.27 um), is
172.10 um wide and 259.20 um tall (47.00%, an aspect of 1.51). The RTL was frozen at commit 9e744f9, where synthesis
gives 57,674 cells and 21,015 um2 with the macros, and this outline is the one that joins the sign-off limits. The die
is the core with 2.16 um (eight rows) on every side, where the pins sit. Scan flops, port buffers, ties and repair add
about three points after placement (50.5% in run r04).

Data flows from west to east, and the columns follow it (x from the core's west edge).

=================== ===================================================================================
x (um)              Contents
=================== ===================================================================================
0 to 8.36           reorder buffer, four register files stacked at y = 59.8 to 171.9, pins facing east
8.36 to 24          return write logic, arrival bits, read issue and the ``mem_req`` port
24 to 57.2          tile cache column A, macros 0, 2, 4 and 6, pins facing east
57.2 to 106.2       decoder, bypass register, slice select and the front of the sample unit
106.2 to 139.5      tile cache column B, macros 1, 3, 5 and 7, pins facing west
139.5 to 172.1      evaluator back ends and the output stage
=================== ===================================================================================

Both cache columns face the central channel, where the decoder writes and the sample unit reads. Each slice has one
macro in each column at the same height, so the select for the low half of a slice sits beside column A and the
select for the high half beside column B, and neither needs wires from the far column. The central channel is where
the line fans out into the lanes, and it is the first place to look for M2 to M5 congestion. The 256-bit beat crosses
column A and the samples cross column B on M6 above the macros (M4 is blocked over them, and M5 and M7 run north to
south).

================================ ============================================ ===============
Macro                            Lower-left corner (um, from the core corner) Orientation
================================ ============================================ ===============
reorder buffer ``k``             x = 0, y = 59.76 + 28.03 * k                 MY, pins east
tile cache ``2b`` (b = 0 to 3)   x = 23.98, y = 20.02 + 48.24 * b             MY, pins east
tile cache ``2b+1``              x = 106.22, y = 20.02 + 48.24 * b            R0, pins west
metadata cache                   x = 23.98, flush with the north edge         MY, pins east
tile tags                        x = 106.22, flush with the north edge        R0, pins west
================================ ============================================ ===============

The cache macros of a column stand 1.44 um apart, so each column runs from y = 20 to 211.5 um, and the reorder stack is
centred on it. Each macro's lowest read pin lies at its bottom edge, and when the macros abutted, the detailed router
left M4 spacing faults between that pin and the macro below. Macros sit flush with the core edge or at least 14 um from it, since shorter rows get no taps. The
north band above the columns holds the request stage between the metadata and tag macros, the ring node and the
clock inputs. The south band holds the scan ports.

====== ======= ===================================================================================== =====
Edge   Layer   Pins                                                                                  Count
====== ======= ===================================================================================== =====
north  M5      ``tex_req_*`` from 25% to 47% of the width, ``clk``, ``rst_n``, ``ring_clk`` and          168
               ``ring_rst_n`` at the centre, ``ring_*`` from 53% to 95%
east   M4      ``smp_*`` over the whole edge, 10 um from each corner                                  514
west   M4      ``mem_rsp_data`` along the reorder stack, ``mem_rsp_valid`` and ``mem_rsp_id`` at its     303
               top beside the arrival bits, ``mem_req_*`` from there to the top of the cache columns
south  M5      ``test_mode``, ``scan_en``, ``scan_clk0`` to ``scan_clk3``, ``scan_in``, ``scan_out``    38
====== ======= ===================================================================================== =====

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1 and M2 rails on the rows, M5 to M7 straps,
and M8 and M9 meshes over the whole core, with M5 straps over the macros' M4 power pins. Bumps sit over the block at
50 um pitch, and the feed that the IR analysis assumes is stated in *ZDEC integration notes*. The grid is derived
under Power and IR below.


Timing budgets
--------------

The core clock has 1,000 ps at SS with 30 ps of setup and 8 ps of hold uncertainty, and sign-off derates cells and
nets by 5%, early and late. A register-to-register path has about 900 ps for logic and wire.

The SRAM views are typical-only, so sign-off derates them by 10%, and we budget 240 ps clock-to-output and 55 ps
setup. A path from a macro output to a register has about 650 ps, which bounds the H2 compare, the H4 slice
select and the decoder's read of the reorder buffer. A path into a macro has about 865 ps.

A return is registered at the port and written into the reorder buffer at the next edge. The ports have no minimum
input delay, and the register files need 50 ps of hold, so writing them straight from the pins would need about 110
ps of delay at FF on each of the 285 write pins, against about 240 ps left at SS for setup after the 650 ps outside
share. Buffers are about 1.9 times slower at SS, so no delay fits both, and run r08 left such pins about 20 ps short
of both. The port register costs one cycle on every fill. The reorder buffer sits at the west edge beside the
``mem_rsp_*`` pins.

Budgets are the outside share of the period and count from the mean clock arrival at the port registers. Every port
is registered right at its edge, and every input is driven by ``BUFx2_ASAP7_75t_L`` and every output loaded with
10 fF in every mode.

=========================================================== ==== ======= ====== ================================================
Ports                                                       Dir  Outside Inside At the port
=========================================================== ==== ======= ====== ================================================
``tex_req_valid``, ``tex_req_data``                         in   450 ps  550 ps H0 register
``tex_req_ready``                                           out  450 ps  550 ps ready flop
``smp_valid``, ``smp_data``                                 out  500 ps  500 ps H8 output register
``smp_ready``                                               in   500 ps  500 ps load enable of the 513 output flops
``mem_req_valid``, ``mem_req_addr``, ``mem_req_id``         out  650 ps  350 ps read port register
``mem_req_ready``                                           in   650 ps  350 ps load enable of the 39 read port flops
``mem_rsp_valid``, ``mem_rsp_id``, ``mem_rsp_data``         in   650 ps  350 ps return port register
``ring_in_*``, ``ring_out_*``                               both 4 ns    6 ns   ring port registers on ``ring_clk``
``scan_in``, ``scan_out``, ``scan_en``                      both 2 ns    3 ns   chain ends and scan enables
=========================================================== ==== ======= ====== ================================================

In capture and shift every port has the 2 ns budget. The minimum input and output delays are zero.

Because an input has no minimum delay, an input port register clocked late against the mean needs hold delay on its
port path, and the 5% derates already ask for about 50 ps of it at SS. Run r10 left ``mem_req_addr[31]`` 76 ps late
and 13.6 ps short of hold, with too little setup slack for a buffer. The tree stage therefore moves a late input port
register (more than 30 ps after the mean) behind a clock buffer of its own, fed from a tree net nearer the mean, as
long as its setup slack at SS pays for the move. The sample output registers stay late, since ``smp_ready`` fans out
to all 512 of them and uses the lateness for setup.

The ring crossing carries the 67-bit holding register as held data, qualified by the synchronized request, and the
request, acknowledge, refresh request and resets through ``zdec_sync``. The SDC bounds every path between ``clk`` and
``ring_clk`` by one core period (``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``).

In shift the SDC gives each scan clock its staggered waveform, so a hop from group ``g+1`` to group ``g`` is timed with
1.25 ns of hold margin and 3.75 ns for setup. Hold buffers at the hops are counted in the shift mode at SS and FF. In
capture the clocks are aligned and ``scan_en`` is a 2 ns scan input to every scan enable, clock gate test enable and
macro enable gate. Hold between registers of different groups is not checked in capture, because the protocol never
pulses two groups in one cycle, and the SDC says so above that exception.

SLVT cells are at most 32% of all cells, and LVT is the base flavour. The block is flat, so the check of flat timing
across a hierarchy does not apply.


Power and IR
------------

The IR limit is 3% per rail at 1.25 times the power of each worst workload. Static drop is linear in current, so
sign-off checks 2.4% at the workload's own power. The level is signed off twice from one configuration, as ``zdec``
with the functional workload and as ``zdec-shift`` with the shift workload in the shift mode.

============== ========================================= ======= ==========================================================
Level          Workload (bench run)                      Mode    SRAM power, estimate
============== ========================================= ======= ==========================================================
``zdec``       ``test=workload``, raw-tile misses        func    8 x 2.5 + 4 x 1.0 + 1.5 + 0.4 = 25.9 mW
               mixed with hits
``zdec-shift`` ``test=shift``, random patterns on all    shift   14 x 0.05 = 0.70 mW
               chains
============== ========================================= ======= ==========================================================

The SRAM figures (2.5 mW for a 64x256, 1.0 mW for a 64x64 register file, 1.5 mW for the 256x64 and 0.4 mW for the
64x28, 0.05 mW each idle in shift) are estimates from the requirements, not from a model. The kit's SRAM Liberty views
carry placeholder power (1.345 pJ a clock edge and 129 uW of leakage, about 2.8 mW a macro at 1 GHz), so the power and
IR analyses read run-time copies of the four views with their power groups removed and add the figures above with
``macro_mw``. Timing uses the views unchanged. Every result that includes SRAM power is therefore an estimate.

The grid is sized from the functional workload, which drew 48.5 mW in run r10 (an estimate), so each rail carries
69 mA at 0.7 V. The checkerboard gives VDD eight bumps and VSS seven, so one bump feeds up to 9.9 mA. At the
workload's own power the limit is 2.4% of 0.7 V, 16.8 mV, which we share out as follows.

=================================================== ======== ================================================
Part of the path                                    Budget   Set by
=================================================== ======== ================================================
Spreading from the bump on M9 and M8                6 mV     strap width and pitch on M8 and M9
V7 and M7 down to the M6 straps                     2 mV     M7 straps at 10.8 um, vias at every crossing
M6, M5, the stacks and the rails                    5 mV     rows within 3 um of an M5 strap
Margin                                              3.8 mV
=================================================== ======== ================================================

The first grid carried M8 and M9 only as one VDD and one VSS strap per 50 um, under the bumps. Run r10's drop, split
by layer from the analysis's own segment currents (``scripts/ir_layers.py``), shows where that failed:

================== ========= ============= ========= =============
Drop in r10 (mV)   VDD worst VDD at a bump VSS worst VSS at a bump
================== ========= ============= ========= =============
M9 and V8          7.7       2.6           11.7      10.6
M8 and V7          1.5       0.3           11.5      3.6
M7 to M5           2.3       4.5           4.4       2.3
Stacks and rails   15.4      0.4           1.2       0.6
Total              26.8      7.8           28.8      17.1
================== ========= ============= ========= =============

The VSS worst cell sits on the east edge, 49 um from the last VSS strap on M9, so its current runs 40 um along one
1.6 um strap on M8. M9 costs 10 mV even under a bump, because each bump fed a single strap and the 1.6 um strap carried
the bump's whole current to the first M8 crossing. The VDD worst cell sits in the short rows between the west cache
column and the metadata macro, where the macro halo removed every M5 strap over the rows, so its rail ran 43 um to
the next stack.

The grid therefore gets two changes. M8 and M9 each carry 1.6 um straps every 5 um, VDD and VSS alternating, over the
whole core. Each net then has a strap every 10 um in both directions, 2.5 ohm a square where the bump straps gave
12.5, and two straps of each net pass under every bump's 20 um footprint, so a bump feeds six points instead of three.
A point feed into a sheet of resistance R drops about I R / 2 pi (ln(r / r0) - 1/2) out to radius r, which for
9.9 mA, 2.5 ohm a square, r = 40 um and r0 = 8 um is 4.4 mV, inside the 6 mV share. The straps fill 32% of M8 and M9,
which carry no signals, and the new vias land on the M7 straps that were already there, so the signal layers lose no
track. The core straps also stop 1 um from a macro (``grid_macro_halo``) instead of at the 2 um placement halo, so
every row beside a macro crosses an M5 strap. An estimate on run r11's placement (``scripts/ir_estimate.tcl``, with
r10's cell powers, 42.0 mW) gave 5.1 mV on VDD and 6.1 mV on VSS, 0.84% and 1.01% when scaled to 48.5 mW.


Verification and sign-off
-------------------------

A Python reference model (``model/zdec_model.py``) and two Murphi models come before the RTL. The message model
(``model/murphi/zdec_messages.m``) covers allocation, out-of-order returns, release with the decoder credit, flush with
the metadata flushed bit, the configuration crossing and a core reset with reads outstanding and its drain window. The
pipeline model (``model/murphi/zdec_pipeline.m``) covers the lookup cycle by cycle: macro outputs that every access
overwrites, the hold register, the H2 write, the one forward and the one stall, the in-order queue, fill at the head
and output backpressure. Both check ownership, data, order and deadlock. ``make model`` runs them outside CI.

The self-checking testbench (top ``zdec_tb``) is written from this specification by someone other than the RTL's
author. Its runs are these.

===================== =============================================================================================
Run                   Content
===================== =============================================================================================
``test=workload``     raw-tile misses mixed with hits, the activity for functional power
``test=throughput``   sustained hits and fill streams at the 48-cycle round trip, with the figures below
``test=shift``        random patterns on all chains with staggered scan clocks, the activity for shift power
``test=reset_core``   core reset alone in mid-traffic, with reads outstanding or ring writes in flight, a request
                      right after
``test=reset_ring``   ring reset alone in mid-traffic or overlapping a core reset, a flit and a request right after.
                      From release 1.3 it opens from power-up with every register at one, ``rst_n`` released after
                      4 ``clk`` cycles and ``ring_rst_n`` after 8 ``ring_clk`` cycles, and requests waiting from
                      the start. Every run fails on a request accepted before the ring's power-up reset has ended
``test=flush``        flushes and base changes in mid-traffic, flushes during a metadata read, and a flush with a
                      later base write in one crossing during a compressed fill stream
``test=stalls``       H2 stalls (metadata miss, full queue, raw miss waiting for slots) followed by hits, and readies
                      that rise only after valid
``test=backpressure`` ``smp_ready`` and ``mem_req_ready`` random every cycle, and long stretches of ``smp_ready`` low
``test=ordering``     requests meeting on one tile, one line or one slot
``test=random``       random requests, formats, counts and return orders
``test=protocol``     returns for slots not outstanding, disabled formats, format 3, ignored fields and registers
``test=stray``        stray returns to beats that have arrived and wait behind output backpressure, to idle slots,
                      to reads held in the port by ``mem_req_ready``, and bursts of them in mid-traffic and across
                      flushes (from release 1.1)
===================== =============================================================================================

The throughput run prints ``FIGURE hit_samples_per_kcycle`` (samples per 1,000 cycles of sustained hits once the
pipeline is full), ``FIGURE evaluators``, ``FIGURE hit_latency_cycles`` (accepting edge to ``smp_valid``, no
contention), and ``FIGURE compressed_fill_cycles_per_tile`` and ``FIGURE raw_fill_cycles_per_tile`` (steady state over
at least 200 tiles with cached metadata, returns at one beat per cycle in shuffled order at the 48-cycle round trip).
It also prints a cold stream's rate, which has no bound. The goals are at least 990 hit samples per evaluator per
1,000 cycles, a latency of at most 8, and at most 2.02 and 8.08 cycles per compressed and raw tile.

Sign-off is the installed ``signoff`` command, configured in ``signoff/zdec.toml`` with the locked limits. It checks
the testbench on the RTL and on both netlists, coverage and mutants, equivalence, clock-domain crossings, setup and
hold in every mode at the slow and fast corners with extracted parasitics, port budgets and clocks at the port
registers, slew, capacitance and fanout, placement, routing, the power grid, power and static IR drop, and DRC and
LVS. Our own scripts cover the rest: a scan shift simulation through every chain on the final netlist with the capture
protocol above, a four-state Icarus simulation in which no control output is unknown after reset, the SLVT share, and
a floorplan check of the placed design and the flow's settings against the floorplan above (utilization, keep-outs,
pin edges, macro orientation, chains and routing layers).

CI runs on every landing: ``signoff run signoff/zdec.toml --only lock,design,bench`` with mutants from the first
landing whose testbench passes and coverage from RTL freeze on, the flow through global placement (failing on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply),
``signoff run signoff/zdec.toml --early`` on the placed database, and the floorplan check. ``make signoff`` rebuilds
from a clean checkout to GDS and runs the command and our scripts. It takes hours and runs outside CI. The design is
signed off when one such run gives SIGNOFF PASS for ``zdec`` and ``zdec-shift`` and our scripts pass. Until then each
miss stands in ``signoff/pending`` with its figure, and the runs and their figures are recorded in ``runs/``.

Release 1.1 is a functional ECO on release 1.0's final database. Release 1.0's RTL, testbench and flow scripts stay
as they are, so ``make`` still rebuilds its database. The RTL, model and testbench changes are patches in
``eco/stray-return``, which ``make eco-copy`` applies to a copy in ``build/eco/stray-return``. The ECO's own stages
synthesize the patched RTL with release 1.0's settings, take the changed logic into a copy of the final database,
place and route it, and write the final database and GDS in ``build/zdec-1.1``. Its configuration,
``signoff/zdec_1_1.toml``, has the same limits, a ``[frozen]`` table against release 1.0's final database and goals
on the size of the change. ``make signoff`` runs both releases' configurations with both workloads and our scripts on
both final databases, and CI runs the function checks on both.

Release 1.2 recovers leakage from release 1.1's final database by giving logic cells a higher threshold voltage.
In ASAP7 the RVT, LVT and SLVT masters of a cell share its footprint and pins, so the swap moves no cell and no wire,
and only the masters and the GDS change. At SS and 100 C an LVT cell leaks six to seven times its RVT twin, and most
paths have far more setup slack than the swap costs. The swap is described under `Threshold-voltage swap`_ below.

An area, timing or power figure in this document that names no run is the plan's estimate. The measured figures are
in ``runs/``, each with the run that made it.

Surviving mutants
~~~~~~~~~~~~~~~~~

A surviving mutant gets a better test, and the RTL is never changed to remove one. The mutants below survive the
default draw, and no test at the ports can catch them. Five of them change no output under any input, and the other
two change only what a macro holds after a shift. ``signoff`` does not look for such differences on a design of this
size, so it counts them as survivors.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no test at the ports sees it
   * - ``term_x1[30]`` of lane 0 stuck at 0 (``zdec_plane_eval``)
     - Lanes 0, 4, 8 and 12 evaluate only samples at even ``x``, so ``x[0]`` is 0 there and ``term_x1`` is always
       zero.
   * - ``term_x1[6]`` of lane 4 stuck at 0 (``zdec_plane_eval``)
     - The same as for lane 0.
   * - Bit 26 of the tag macro's read data stuck at 1 (``fakeram7_64x28``)
     - Tag bits 27 to 20 are written as zero and never compared or used.
   * - ``scan_en`` stuck at 0 in the write enable of reorder buffer 1 (``zdec_sram_64x64_2p``)
     - The macro can then write during shift. After a shift the flops hold scan data, so operation starts again only
       from both resets, which clear every arrival bit, and a word written in shift is never read. ``scan_out`` is
       tied low in the RTL, so capture cannot show it either. Only the shift power changes.
   * - ``!scan_en`` stuck at 1 in the write enable of tile cache macro 7 (``zdec_sram_64x256``)
     - The same as for the reorder buffer, with the tag valid bits cleared by the core reset.
   * - ``advance`` stuck at 0 as the enable of ``hold_metadata`` (``zdec_request``)
     - The held copy is read only in the cycle after one without ``advance``, and in that cycle both versions load it
       with the same value.
   * - ``cache_read`` stuck at 1 in the enable of tile cache macro 3 (``zdec``)
     - The macro also reads in cycles without a head read. The sample unit takes cache data only in the cycle after a
       head read, so the extra reads change power only.

Threshold-voltage swap
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 swaps logic cells of release 1.1's final database to RVT, and SLVT cells that can't take RVT to LVT
(``eco/vt-swap/swap.tcl``). A cell is swapped only where every path through it keeps a setup margin at SS in every
mode and no hold endpoint gets worse than its floor at SS, TT and FF. The rule and its floors are in
``eco/vt-swap/rules.tcl``, which the swap and its guard share.

These cells keep their masters:

- the clock network from the clock ports to the register and macro clock pins: tree buffers and inverters, clock
  gates, the group clock muxes and the timing ECO's clock buffers, so that insertion delay and skew stay release
  1.1's;
- the cells that drive the other inputs of the clock network's muxes and AND gates, because the timer takes the worst
  slew of all arcs into a pin, and a slower select would slow the clock edge behind it (a clock gate cell's output
  has arcs from its clock input only, so its enable logic is swapped like any other);
- the registers on the clock leaf net of the register from which each mode's port budgets are counted (the reference
  pin of ``at_mean_arrival``), so that the budgets keep their origin;
- the macros, fillers and taps.

The registers are swapped. An RVT register's clock pin has about 3% less capacitance than an LVT one's, so a leaf net
whose registers are swapped gets its edge a fraction of a ps earlier. The swap's repair counts those registers as
part of each path they clock, and the frozen check holds the tree's cells and places to release 1.1's.

The swap runs in func first, in batches of cells whose slack is at least 300, 150, 80, 50, 30, 20 and 10 ps, timing
again after each batch. An endpoint that falls below its floor gets swaps undone on its worst path, the latest batch's
first and the slowest cell first, then the drivers of the path cells' other inputs and the registers on its clock leaf
nets, until it is back above. A cell whose swap was undone is not tried again. Capture and then shift take the list,
undo what breaks their own floors, and func checks the result once more and writes the database. Release 1.0's final
stage then extracts it, and the guard (``eco/vt-swap/guard.tcl``) holds the extracted result to release 1.1's timing
in every mode: each changed cell must be a higher threshold of the same cell off the clock network, each swapped cell
must keep the margin, and each endpoint its floor.

The floors follow from what separates the stage's own timing from sign-off's. Both read the same mode SDCs, with their
5% derates on cells and nets and 10% on the macros, and the same Liberty views. Sign-off extracts the layout again
with the kit's via resistances, and on release 1.1's final database its parasitics gave the same slack at every
endpoint as the flow's own extraction in our session. What differs is the rest of sign-off's set-up: in func its endpoint
slacks lie within 0.42 ps of ours in setup at SS and within 0.22 ps in hold at FF over all 19,498 and 19,348
endpoints (``scripts/timing_separation.py``, r23). In the test modes the two differ more, by up to 2.6 ps in capture
setup and 3.5 ps in capture hold at FF, and by up to 12.1 ps in shift setup and 6.3 ps in shift hold at FF, where our
timing holds the scan flops' SE pins in place of ``scan_en``. Those modes have hundreds of ps of setup slack, and the
swap only adds hold there, so sign-off's own run on the result decides them.

=============================== ========= =========================================================================
Floor                           Value     Reason
=============================== ========= =========================================================================
setup margin of a swapped path  10 ps     twenty times the 0.42 ps separation, so that no swapped path comes near
                                          the critical ones; about 1% of the period
paths from or to a macro        20 ps     the macros' views are typical-only, and the SDC's 10% derate covers their
                                          delays but not their setup checks
test modes' setup               1.1 less  capture and shift have 331 and 134 ps at worst, so their worst slack may
                                0.5 ps    move by no more than half of the 1 ps that release 1.2 allows
setup endpoints already below   1.1 less  release 1.1's critical paths keep their slack within half a ps, the share of
the margin                      0.5 ps    slew and clock shifts from swapped neighbours
hold                            5 ps, or  hold gains where a path slows, but an RVT register holds its input a little
                                1.1 less  longer, and a lighter load speeds its driver; 0.1 ps is half the
                                0.1 ps    separation in hold
=============================== ========= =========================================================================
