ZDEC integration notes
======================

Each texture unit has its own ZDEC instance, 96 on the die. The instances share nothing but the register ring, and
each is delivered as one hardened block of 176.418 by 263.52 um, with the core inset by 2.16 um on every side. These
notes give what the chip must provide around a block and what it gets back. The ports and their behaviour are
specified in *ZDEC interface*, and the derivation of the port budgets is in *ZDEC specification*, section Timing
budgets.

Figures that name a run come from that run's record in ``runs/``. Figures that rest on the typical-only SRAM views
are estimates, and so is every power and IR figure, because the SRAM power comes from the specification's
estimates.


Ports and budgets
-----------------

Every signal pin sits on the block's edge, on M4 on the east and west edges and on M5 on the north and south edges.
Every port has its own register near its pin, and no output depends combinationally on an input. A budget is the outside
share of the clock period. It counts from the mean clock arrival at the block's port registers, so the chip gets the
whole budget when its own register sees the edge at the same time as the block's. The minimum input and output
delays are zero, so the chip needs no hold margin at the pins beyond its clock skew to the block.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 30 12 12

   * - Ports
     - Edge
     - Budget
     - Register at the port
     - Test clock
     - Distance
   * - ``tex_req_valid``, ``tex_req_data``
     - north
     - 450 ps
     - H0 request register
     - ``scan_clk0``
     - 17 um
   * - ``tex_req_ready``
     - north
     - 450 ps
     - ready flop
     - ``scan_clk0``
     - 23 um
   * - ``smp_valid``, ``smp_data``
     - east
     - 500 ps
     - H8 output register
     - ``scan_clk3``
     - 22 um
   * - ``smp_ready``
     - east
     - 500 ps
     - load enable of the 513 output flops
     - ``scan_clk3``
     - 132 um
   * - ``mem_req_valid``, ``mem_req_addr``, ``mem_req_id``
     - west
     - 650 ps
     - read port register
     - ``scan_clk0``
     - 15 um
   * - ``mem_req_ready``
     - west
     - 650 ps
     - load enable of the 39 read port flops
     - ``scan_clk0``
     - 11 um
   * - ``mem_rsp_valid``, ``mem_rsp_id``, ``mem_rsp_data``
     - west
     - 650 ps
     - return port register
     - ``scan_clk0``
     - 21 um
   * - ``ring_in_*``
     - north
     - 4 ns
     - ring node registers, after the flit decode
     - ``scan_clk3``
     - 77 um
   * - ``ring_out_*``
     - north
     - 4 ns
     - ring node output register
     - ``scan_clk3``
     - 39 um
   * - ``rst_n``
     - north
     -
     - first stage of the core reset synchronizer
     - ``scan_clk0``
     - 19 um
   * - ``ring_rst_n``
     - north
     -
     - first stage of the ring reset synchronizer
     - ``scan_clk3``
     - 22 um
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - south
     - 2 ns
     - chain ends and scan enables
     - all four
     -

The distance is the worst bit's, from the pin to the register or the first gate behind it, measured on the final
database of run r10. Two pins lie far from their logic. ``smp_valid`` and ``smp_ready`` sit at the south end of the
east edge, while the output stage's valid register and the gate that drives the 513 load enables sit at mid height,
and both paths met their budgets in r10. ``mem_rsp_valid`` also drives the clock gate of the return register, 65 um
from its pin.

In capture and shift every port has the 2 ns scan budget against the scan clock in the table. In the functional
mode the ring ports are on ``ring_clk`` and all other ports on ``clk``. ``clk`` and ``ring_clk`` enter at the centre
of the north edge, and the scan clocks and ``test_mode`` on the south edge.


Clocks
------

=============================== ======= ============================================================================
Clock                           Period  Use
=============================== ======= ============================================================================
``clk``                         1.0 ns  core, all four register groups in the functional mode
``ring_clk``                    10 ns   ring node, asynchronous to ``clk``
``scan_clk0`` to ``scan_clk3``  5 ns    register groups 0 to 3 in the test modes, and ``scan_clk3`` the ring node too
=============================== ======= ============================================================================

All six clocks enter five root muxes at the centre of the core, one for each register group and one for the ring
node, and ``test_mode`` selects between the functional and the scan clock in each. The muxes are plain gates, so
``test_mode`` may change only while every clock is stopped. ``ring_clk`` may be stopped from 10 of its periods after
the last flit, and the core keeps serving with its configuration.

The trees add their insertion delay inside the block. The Liberty views give it as the clock tree path of ``clk`` and
``ring_clk``, and the chip balances its own tree against those figures.

========= ====================== ======================
Corner    ``clk`` (ps)           ``ring_clk`` (ps)
========= ====================== ======================
SS        415 to 555             302 to 336
TT        319 to 426             237 to 260
FF        262 to 354             200 to 217
========= ====================== ======================

These are the rising-edge figures of the r10 views, from the earliest to the latest register, without derates.
Sign-off of r10 measured the mean arrival at the registers of ``clk`` as 524, 391 and 317 ps at SS, TT and FF, and
the arrivals at the port registers spread by 52 ps.


Memory system
-------------

The memory system must return every read it accepts exactly once, with its ID, within 500 ``clk`` cycles of the
read's transfer, at most one beat a cycle. The memory side is not reset with the core, so this holds across a core
reset too. After a core reset the block issues no read and ignores every return for a drain window of 512 cycles,
which covers the 500-cycle bound together with the reset itself. From release 1.1 the block drops a return for an ID
with no read outstanding, so it corrupts nothing. A return that is late or duplicated after its ID has been read
again, or misrouted to an ID that is outstanding, is taken as that read's beat and corrupts samples. In release 1.0
any return for an ID with no read outstanding could corrupt samples too.

The stated fill rates (one compressed tile per 2 cycles, one raw tile per 8) assume returns at one beat per cycle and
a round trip of at most 48 cycles from the ``mem_req`` transfer to the return. The 64 reorder slots keep the raw rate
up to a round trip of 51 cycles and the compressed one up to 55. Beyond that a raw stream moves 64 beats per round
trip plus 13 cycles (113 cycles at a round trip of 100). Addresses on ``mem_req_addr`` are in beats of 32 bytes and
wrap at 2^32.


Register ring
-------------

The nodes of all instances are daisy-chained, each ``ring_out_*`` driving the next node's ``ring_in_*``, with one
``ring_clk`` cycle per node. A flit that enters a node with hops = ``n`` and broadcast = 0 is taken by the node ``n``
places further along the chain (0 is the node it enters) and removed there. A broadcast flit is taken by every node
and leaves the last node unchanged, so whatever ends the chain must drop it. Hops has seven bits, so one chain can
address 128 nodes. How soon a write takes effect in the core is given in *ZDEC interface*, section Configuration
and flush.

Software flushes after changing ``SURFACE_BASE`` or ``META_BASE``. After a ring reset every node holds its reset
values (both bases 0, both formats enabled) and has flushed, so software writes the bases again before using the
block. A node in reset drops the flits that pass through it, so flits are sent only once every node upstream of the
target is out of reset.


Resets
------

Each reset input passes through a two-flop synchronizer in its own domain and then acts as a synchronous reset, so
``rst_n`` must stay low for at least 4 ``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles, with
the clock running. Both are applied at power-up, and either may be applied alone at any time. The cycle-by-cycle
behaviour is given in *ZDEC interface*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * -
     - Core reset alone (``rst_n``)
     - Ring reset alone (``ring_rst_n``)
   * - During reset
     - ``tex_req_ready``, ``smp_valid`` and ``mem_req_valid`` are low, and returns are ignored.
     - No flit is taken or forwarded. The core keeps running with the configuration it holds.
   * - Lost
     - Requests not yet delivered, outstanding reads, both caches and the core's copy of the configuration.
     - The ring registers, which return to their reset values, and writes not yet applied.
   * - After reset
     - The core asks the ring for its configuration and raises ``tex_req_ready`` once it has one. For 512 cycles it
       issues no read and ignores returns.
     - The ring sends its reset configuration and a flush, so the core ends with both bases 0, both formats enabled
       and empty caches.

A core reset alone therefore needs ``ring_clk`` running and the ring out of reset before the block accepts requests,
and the memory system must keep serving the reads that were outstanding when it began. The configuration crossing
assumes that a ``ring_clk`` period is longer than three ``clk`` cycles, which is the time the core needs to
synchronize a request level and capture the configuration. At the specified 100 MHz and 1.0 GHz there is a factor of
three to spare.

At power-up the ring's flops hold random values until its reset takes effect at the third ``ring_clk`` edge with
``ring_rst_n`` low, 20 to 30 ns at the rated clocks, while the core's reset can end after 7 ns. From release 1.3 the
core holds its capture of the configuration while ``ring_rst_n``, passed through a second two-flop synchronizer on
``clk``, reads low, so the two resets may be released in either order. Releases 1.0 and 1.1 lack that hold. With
``rst_n`` released first, their core can capture the ring's power-up handshake and holding register as its
configuration and serve requests with bases that nobody wrote. The fault does not occur when ``rst_n`` is released
only after ``ring_rst_n`` has been low for three ``ring_clk`` edges.

In the test modes the tester drives both resets into the same synchronizers, clocked by ``scan_clk0`` for ``rst_n``
and ``scan_clk3`` for ``ring_rst_n``. Release 1.3's second synchronizer of ``ring_rst_n`` is clocked by
``scan_clk3`` there, and its two flops are ordinary chain flops.


Test modes
----------

========= ============= =========== ==================================================================================
Mode      ``test_mode`` ``scan_en`` Clocks
========= ============= =========== ==================================================================================
func      0             0           ``clk`` and ``ring_clk``
shift     1             1           ``scan_clk0`` to ``scan_clk3`` at 5 ns, rising at 0, 1.25, 2.5 and 3.75 ns
capture   1             0           ``scan_clk0`` to ``scan_clk3``, one group's clock pulsing in each capture cycle
========= ============= =========== ==================================================================================

The 8,130 flops form 16 chains of 508 or 509 flops. Each chain enters at ``scan_in`` in group 3 and leaves at
``scan_out`` from group 0, and it hops only from a group to a lower one. Release 1.3 adds its two synchronizer flops
to chains 8 and 9 inside group 3, which gives 8,132 flops in chains of 508 or 509.

In shift the four scan clocks are staggered by a quarter period, so that the four groups never switch together and
the package sees a lower peak current. Group 0 shifts first and group 3 last, so a hop from group ``g+1`` to group
``g`` has 1.25 ns of hold margin and 3.75 ns for setup. The block is signed off with the stagger exactly as stated
at its ports, so any skew that the chip adds between the scan clock ports comes out of that 1.25 ns. A hop the other
way would lose a bit without a timing violation, so the tester must never reverse the order of the edges.

In capture the block relies on exactly one group's clock pulsing in each 5 ns capture cycle.
``constraints/capture.sdc`` drops the hold check between different scan clocks because of it, while setup between
the groups stays timed at the full period. A pattern that pulses two groups in one cycle can race between them and
is not covered by the sign-off. In the capture cycles the skew between the scan clock ports does not matter.

``scan_en`` reaches every scan flop, the test enable of every clock gate and the enable gates of the 14 SRAMs. Capture
times it as a 2 ns input, and shift holds it at 1, so no mode times a change of ``scan_en`` between the staggered
edges. The protocol therefore leaves one whole period without any scan clock pulse on each side of a change:

#. Load the chains with ``scan_en`` high.
#. Leave one 5 ns period without any scan clock pulse while ``scan_en`` falls.
#. Run the capture cycles with ``scan_en`` low, pulsing exactly one group's clock in each.
#. Leave one period without pulses while ``scan_en`` rises.
#. Unload the chains, which also loads the next pattern.

``test_mode`` stays at 1 throughout, and ``clk`` and ``ring_clk`` are not used in the test modes. Our chain
simulation on the final netlist follows this protocol, with the groups pulsed one at a time from group 3 down to
group 0.


Bumps and power feed
--------------------

The block has one supply, VDD and VSS, and no power switch. The bumps land on the block's M9 straps. VDD and VSS
straps alternate every 5 um on M9 (north to south) and on M8 (east to west) over the whole core, each 1.6 um wide,
and the M8 straps feed the grid below through M7. The abstract gives these straps as the VDD and VSS pins.

The IR analysis assumes VDD and VSS bumps in a checkerboard at 50 um pitch over the block. The first bump is VDD,
centred half a pitch (25 um, 25 um) from the core's lower-left corner, so bump centres lie at
(25 + 50 i, 25 + 50 j) um from that corner and carry VDD when i + j is even. The block holds 15 such bumps in
3 columns and 5 rows, 8 for VDD and 7 for VSS. Each bump feeds its rail at the M9 strap points within its footprint,
which we take as a 20 um square centred on the bump. With this alignment every footprint covers two straps of each
net. A bump grid at the same pitch with another alignment still lands on straps of its own net, but its drop has not
been analysed, and neither has a mirrored or rotated block.

The block's IR budget is 3% of the supply per rail at 1.25 times the power of each worst workload, measured from the
bumps to the cells, which sign-off checks as 2.4% at the workload's own power. The block takes that whole share.
Any drop above the bumps, in the bumps, the package or the chip's supply, adds to it and is the chip's to budget.

=========================================== ======================= ======================= ================
Figure                                      Functional workload     Shift workload          Run
=========================================== ======================= ======================= ================
Power at TT (0.7 V)                         50.6 mW                 14.4 mW                 r19
of which SRAM, estimate                     26.2 mW                 0.7 mW                  r19
Current per rail                            72.4 mA                 20.6 mA                 r19
Current per rail at 1.25 times the power    90.4 mA                 25.8 mA                 r19
Mean current of a VDD bump, of a VSS bump   9.0 mA, 10.3 mA         2.6 mA, 2.9 mA          r19
Static drop VDD, VSS                        1.43%, 1.24%            0.49%, 0.46%            r19
Worst place, both rails (runs/ir_worst.txt) x 144, y 206 um         x 144, y 206 um         r19
=========================================== ======================= ======================= ================

The functional workload is raw-tile misses mixed with hits (bench run ``test=workload``), and the shift workload is
random patterns on all chains with every SRAM idle (``test=shift``). The currents are the power divided by the 0.7 V
supply of the analysis, and a mean per bump divides them by the bumps of the rail. The figures come from the two
``signoff`` runs of r19 on its final database, and rest on the SRAMs' typical-only views and the requirements' SRAM
power, so they are estimates. The drop maps are ``runs/images/ir_*.png`` and the worst places ``runs/ir_worst.txt``
(``make ir-maps``). Run r10 had M8 and M9 straps only under the bumps, and its functional drop (3.84% on VDD, 4.12%
on VSS) missed the 2.4% limit; the full M8 and M9 grid described here replaced them from r11 on.

Release 1.1 signs off its functional power with one raw miss in 64 requests, the mix that drew the most on its
database: 55.6 mW, against 50.8 mW at one in 32 and 50.7 mW at one in 16 (run r20). That is 79.4 mA per rail, and
99.3 mA at 1.25 times the power, with a static drop of 1.68% on VDD and 1.42% on VSS. Its shift workload draws
14.4 mW with the drop of release 1.0. These are estimates too.

Peak current
~~~~~~~~~~~~

Run r21 measured the current of each rail against time on release 1.1's final database at TT, in 10 ps bins
(``make shift-current``, method and limits in ``runs/r21-shift-current.rst``). Zero-delay toggles of the final
netlist in Verilator are placed in time by OpenSTA arrivals with the extracted parasitics, and each toggle draws its
net's charge and its Liberty arc energy. A rising net draws from VDD and a falling one returns into VSS, so the two
rails peak at different times. Glitches are not counted, and neither the on-die capacitance nor the package smooths
the figures. The peak-bin drop feeds every cell's current in the peak bin into our static solver with the bump
feed points above, so it is an upper bound and not a limit check.

=============================== ================= ================= ================= =================
Figure (r21, TT)                Shift, staggered  Shift, aligned    Capture cycle     Functional
=============================== ================= ================= ================= =================
Peak current VDD                91.3 mA           175.2 mA          161.2 mA          280.2 mA
Peak current VSS                144.8 mA          200.7 mA          153.5 mA          277.7 mA
Peak bin VDD, VSS               1.84, 2.90 ns     0.39, 2.91 ns     0.57, 0.57 ns     0.43, 0.51 ns
Mean current VDD                14.8 mA           14.5 mA           8.6 mA            44.9 mA
Peak over mean VDD, VSS         6.2, 9.8          12.1, 13.8        18.7, 17.3        6.2, 6.2
Peak without SRAM, VDD          91.3 mA           175.2 mA          90.0 mA           155.6 mA
Peak-bin drop VDD, VSS          5.27%, 9.46%      10.88%, 12.39%    not run           not run
Static drop VDD, VSS (r20)      0.49%, 0.46%                                          1.68%, 1.42%
=============================== ================= ================= ================= =================

The shift bins count from group 0's edge, the capture bins from the pulsed group's edge (group 0, the worst of the
four groups), and the functional bins from the last ``clk`` edge. The capture and functional peaks include the
specification's SRAM power, spread over each access, so they are estimates, and the row without SRAM shows how much
of each peak is logic (in capture, group 1's cycle without SRAM access draws the most, 90.0 mA). With the stagger the VDD peak is 0.52 of the aligned one and the VSS peak 0.72, not the
quarter that four balanced groups would give. Each group's rising edge draws its charge within 0.26 to 0.83 ns, so
the windows do not overlap, but the groups are unbalanced: groups 0 and 1 draw 21.2 and 24.3 pC of VDD charge at
their edges, groups 2 and 3 about 7.5 pC each. The staggered VDD peak is group 1's alone. On VSS, each group's
falling edge comes a half period after its rising edge and so lands on the rising edge of the group two places on,
and the narrow discharge of group 0's clock tree and clock pins gives 110 mA of the 145 mA staggered peak.


Release 1.2, in development, swaps logic cells to RVT and LVT with no cell or wire moved. On its first build (run
r23) the standard cells leak 0.334 mW at SS in the functional workload, against 0.900 mW in release 1.1. Its power at
TT and its IR drop are to be measured by its sign-off runs, and until then release 1.1's figures above stand.


Hand-off views
--------------

``make handoff`` builds the views in ``build/handoff/`` from the final database, together with a ``README`` that
lists them and the commit they come from. It builds release 1.1's views from the ECO's final database in
``build/handoff-1.1/``, named as below with ``zdec-1.1`` in place of ``zdec`` (``zdec-1.1.lef``, ``zdec-1.1_SS.lib``
and so on), so that the two releases cannot be mixed up. Release 1.1 keeps release 1.0's ports, pins, outline and
power straps. Every Liberty file opens with a comment line that marks it as an estimate,
because of the typical-only SRAM views, and the ``README`` says the same.

=================== ==================================================================================================
File                Contents
=================== ==================================================================================================
``zdec.gds``        the final layout, streamed by KLayout with the platform's layer map, with the SRAM cells empty
``zdec.lef``        the block abstract: outline, signal pins, obstructions on M1 to M7, VDD and VSS pins on M8 and M9
``zdec_SS.lib``     timing model at SS (0.63 V, 100 C), and ``zdec_TT.lib`` and ``zdec_FF.lib`` at TT and FF
``zdec_final.v``    the final netlist with the scan chains and every buffer, without fillers and taps
``zdec.spef``       parasitics extracted from the final layout, one file for every corner
``constraints/``    ``func.sdc``, ``capture.sdc`` and ``shift.sdc`` with the two files they source
``README``          the list above, the commit and the estimate note
=================== ==================================================================================================

**Floorplan and routing.** Place the block with ``zdec.lef``. It has 1,023 signal pins and obstructs M1 to M7 over
the whole outline, and M8 and M9 over the block carry its power straps, so no chip signal is routed over it. The pin
edges follow the data flow (memory interface west, samples east), and the bump alignment above is stated for the
block in its own orientation.

**Timing.** Read the Liberty view of each corner in its own analysis. Each view was written in a session with only
that corner loaded, from the flow SDC without ``set_driving_cell`` and ``set_load``. With several corners in one
session every view takes the slow clock-to-output, and a driving cell on ``clk`` would be counted into every arc.
The views describe the functional mode only (``clk`` and ``ring_clk``), and their arcs carry no on-chip variation
derate of their own, so the chip applies its own. Paths inside the block are not in the views. The SRAM macros have
a typical view only, so every arc through them is an estimate at SS and FF.

**Flat timing.** For a flat check across the boundary, read ``zdec_final.v`` for each instance, link the chip, and
read ``zdec.spef`` for each instance with ``read_spef -path`` at every corner. The kit has one set of extraction
rules, so one SPEF serves SS, TT and FF. Hold inside the block can come out a few picoseconds worse in flat timing
than in the block's own sign-off, so the block's hold slack is not a margin for the chip.

**Layout.** Merge ``zdec.gds`` into the chip's layout. The SRAM cells in it are empty, because the kit has no layout
for its SRAMs.

**Test.** The mode SDC files are the block's own sign-off constraints and show every exception with its reason. The
scan clock waveforms of ``shift.sdc`` are the ones the tester must produce, with the capture rule of ``capture.sdc``
and the protocol in Test modes. The files source ``/opt/signoff/sdc.tcl`` from the installed sign-off tool, which
places each port budget at the mean clock arrival of the port registers, so they are read in a session that holds
the block's layout and parasitics.

The block's shift-mode IR drop, shift-mode hold results and shift-mode current profile are not among the views.
They come from ``signoff run signoff/zdec.toml -D workload=shift -D suffix=-shift``, from
``scripts/check_shift_hold.tcl`` in ``make signoff`` and from ``make shift-current`` (run r21, figures in Bumps and
power feed, section Peak current), and each run's figures are recorded in ``runs/``.

Shift-mode hold of run r19, on its final database with its extracted parasitics (``scripts/check_shift_hold.tcl``
at SS and FF): the worst hold slack over every endpoint between the scan clocks of a pair of groups, chain hops (a
flop's scan output to the next flop's scan input) among them. Every hop of every chain has a hold check (8,146 of
8,146 scan inputs and outputs), and no endpoint fails. Pairs of groups with no chain hop between them (from a group
to a higher one, or two groups apart) hold by 1.26 ns or more and are left out of the table.

=============================== =============== ============= =============
Scan clocks                      chain hops      worst at SS   worst at FF
=============================== =============== ============= =============
inside group 0 (scan_clk0)       2,802           +7.4 ps       +3.3 ps
inside group 1 (scan_clk1)       2,005           +23.7 ps      +5.3 ps
inside group 2 (scan_clk2)       1,486           +29.9 ps      +6.5 ps
inside group 3 (scan_clk3)       1,805           +14.9 ps      +4.8 ps
group 1 to group 0               16              +1,293.9 ps   +1,257.0 ps
group 2 to group 1               16              +1,131.5 ps   +1,167.7 ps
group 3 to group 2               16              +1,425.2 ps   +1,359.4 ps
=============================== =============== ============= =============
