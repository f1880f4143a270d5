r23: release 1.2 development build, the threshold-voltage swap on release 1.1's final database
==============================================================================================

Run r23 built release 1.2 with ``make vt-gds`` from release 1.1's final database (r20) and ran the sign-off command
on the result. It is a development run on the build folder of r20. It is not the release run, which needs one
``make signoff`` from an empty build folder, and it was made before the review's findings DR-20 to DR-28 were
fixed.

The swap
--------

The first build swapped in func in batches of falling slack, then took the list through capture and shift and back
to func (``swap_func``, ``swap_capture``, ``swap_shift`` and ``swap`` in ``build/zdec-1.2/logs``)::

  71672 candidates; left as they are: 1223 clock network cells, 5 cells driving their other inputs, 17 registers beside the port budgets' reference
  batch at 300 ps: 40926 swapped, 4 undone, 40922 swapped in all
  batch at 150 ps: 19378 swapped, 567 undone, 59733 swapped in all
  batch at 80 ps: 5338 swapped, 1643 undone, 63428 swapped in all
  batch at 50 ps: 2075 swapped, 1074 undone, 64429 swapped in all
  batch at 30 ps: 1240 swapped, 1217 undone, 64452 swapped in all
  batch at 20 ps: 1609 swapped, 4387 undone, 61674 swapped in all
  batch at 10 ps: 976 swapped, 5614 undone, 57036 swapped in all
  SLVT to LVT: 738 swapped, 216 undone, 57558 swapped in all
  57473 swaps of the earlier modes applied, 85 dropped as no candidates in capture
  57451 swaps of the earlier modes applied, 20 dropped as no candidates in shift
  16 of them undone for shift
  57435 swaps of the earlier modes applied, 0 dropped as no candidates in func

The last two batches undid more than they added, because a cell whose swap is undone is never tried again (DR-27).

Three earlier tries of the func step stopped on endpoints that lost slack with no swapped cell on their worst
paths. In each case the cause was a slew from another arc into a pin on the path. A swapped driver of a clock mux's
other input slowed the slew at the mux output, and with it every clock edge behind it, by up to 0.7 ps
(``u_reorder.mem_req_id[5]`` from 2.47 to 1.73 ps). A swapped side input of an ``OAI21`` on the path raised its output
slew from 49.7 to 56.3 ps (``u_sample.raw_samples[204]`` from 3.58 to 2.49 ps). The rule now keeps the drivers of the
clock muxes' other inputs, and the repair undoes the drivers of a path cell's other inputs and the registers on its
clock leaf nets.

Sign-off of the first build
---------------------------

``signoff run signoff/zdec_1_2.toml`` on the first build (57,435 swaps) passed 29 checks, frozen 25 of 25, goals 12 of
12, equiv, DRC and LVS among them, and failed two::

  FAIL  electrical   16 of 19 items passed, 665 s
        fail slew/func/SS: 122 pins over; worst place18739/A 0.3625 ns (at most 0.32), _066178_/A2 0.3612 ns (at most 0.32)
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for zdec-1.2: run once with --record, and commit it

An RVT driver is weaker than its LVT twin, and the rule held timing only. The new stage ``eco/vt-swap/slew.tcl``
undoes the swap of each driver whose net has a pin over 310 ps (the cells' 320 ps limit less 10 ps), then of that
driver's own drivers, and the guard now fails on any pin over 320 ps. On the first build's database it failed in
every mode with 111 faults, for example::

  capture  input slew   362.5 ps, limit 320 ps
  FAULT slew at _066178_/A2 is 361.2 ps, limit 320 ps

On the second build the repair undid 80 swaps::

  slew round 1: 172 pins over 310 ps, 80 swaps undone
  slew round 2: 1 pins over 310 ps, 0 swaps undone
  80 swaps undone for slew, 57355 kept, worst input slew 310.5 ps

The pin left over 310 ps has no swapped driver and keeps release 1.1's slew.

The swapped cells
-----------------

=========================== ============ ============
Change                       first build  second build
=========================== ============ ============
LVT to RVT                   56,067
SLVT to RVT                  808
SLVT to LVT                  560
all swaps                    57,435       57,355
=========================== ============ ============

The guard
---------

``eco/vt-swap/guard.tcl`` holds the extracted final database to release 1.1's timing in each mode. On the first build
(before the slew check was added) it gave::

  func     57435 cells swapped, least slack of a swapped cell 10.04 ps (u_reorder.return_data[25]$_DFF_P_), margin 10.00 ps
  func     setup SS      2.39 ps, release 1.1     2.47 ps
  func     hold FF       1.22 ps, release 1.1     0.53 ps
  capture  setup SS    331.88 ps, release 1.1   331.64 ps
  shift    setup SS    134.87 ps, release 1.1   134.76 ps

It was seen to fail on a copy of an earlier result in which ``_099575_`` (``OA211x2``, on the worst func path from
``mem_req_ready`` to ``u_reorder.mem_req_id[5]``) was swapped to RVT by hand::

  func     53087 cells swapped, least slack of a swapped cell -13.53 ps (_099575_), margin 10.00 ps
  FAULT setup at SS: u_reorder.mem_req_id[5]$_DFFE_PP_/D has -13.53 ps, floor 1.97 ps
  FAULT swapped cell _099575_ has -13.53 ps of setup slack at SS, margin 10.00 ps
  FAULT worst setup fell by more than 1 ps
  Error: guard.tcl, 162 the swap breaks 3 of its rules in func

``scripts/check_release.py`` was seen to fail with release 1.1's own SS power run given as release 1.2's::

  cell leakage at SS, func (mW)             0.900        0.900  at most half  MISSED
  check_release: 14 of 15 targets met

Separation of our timing from sign-off's
----------------------------------------

``scripts/timing_separation.py`` on the guard's release 1.1 tables against r20's sign-off (sign-off less ours, ps)::

  == func
  max    SS         19498    -0.42  8913.46           651    -0.42
  min    FF         19348    -0.22     0.22         14130    -0.22
  == capture
  max    SS         27797    -2.57     2.57             0     0.00
  min    FF         25410    -3.48     1.08         12581    -3.48
  == shift
  max    SS         19502   -12.07    12.07             0     0.00
  min    FF         19500    -6.26     6.26         12582    -6.26

The largest func difference (8,913 ps) is an endpoint that the two time under different constraints. The test modes
differ more, in shift because our timing holds the scan flops' SE pins in place of ``scan_en``.

Leakage
-------

``make leakage-ss-1.2`` on the first build, against r22's release 1.1 figure, from ``power/instances.tsv`` with the
macros left out:

=============================== ============ ============
Leakage at SS, func (mW)        release 1.1  release 1.2
=============================== ============ ============
RVT cells                       0            0.083
LVT cells                       0.784        0.235
SLVT cells                      0.116        0.017
all standard cells              0.900        0.334
=============================== ============ ============

That is 37% of release 1.1's, against a target of at most half. The SS power of the whole block fell from 101.1 to
99.0 mW, most of it internal power (62.2 to 60.8 mW).

Own checks on the first build
-----------------------------

The floorplan check, the SLVT share (182 of 72,917 cells, 0.25%; LVT 15,860, RVT 56,875), shift-mode hold at SS
and FF (worst +3.3 ps at FF inside group 0, as in release 1.1), the chain simulation on the final netlist and the
four-state reset check all passed.

The layout picture is the same as r20's (``runs/images/zdec_r20_final.png``), since no cell or wire moved.

What was not done
-----------------

The review's findings DR-20 to DR-28 are open, among them the synchronizer flops, which are swapped (DR-22). The
power at TT, the SS leakage and IR of the second build, ``--record`` and ``--release`` runs, and the hand-off views
of release 1.2 were not made in r23 unless listed below. A separate ``make THREADS=14 SIGNOFF_CORES=12 signoff`` of commit 3a14fdc (releases 1.0 and 1.1) from an empty build
folder ran beside r23 on the same machine. It wrote release 1.0's final DEF and netlist and release 1.1's final DEF
byte for byte equal to r19's and r20's, and its stage logs equal theirs line for line but for run times. Release
1.0's stages took 2 hours 35 minutes to the final database (synthesis 08:00, global route 08:27, detailed route 09:35,
the three timing ECO rounds 09:58 to 10:30, final 10:34), and release 1.1's ECO 20 minutes more (10:54). It was stopped
before its sign-off runs to free the machine for r23.

Sign-off of the second build
----------------------------

``make signoff-1.2-func signoff-1.2-shift SIGNOFF_ARGS=--record`` on the second build (57,355 swaps)::

  SIGNOFF PASS zdec-1.2: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS zdec-1.2-shift: 30 passed; not applicable: antenna, levels, faults, record

=============================== ============ ============
Figure                          release 1.1  release 1.2
=============================== ============ ============
power at TT, func (mW)          55.61        54.19
power at TT, shift (mW)         14.45        13.74
leakage at TT, func (mW)        0.101        0.033
worst setup (ps)                +2.05        +2.18
worst hold (ps)                 +0.31        +1.00
static IR, func (worst rail)    1.68%        1.65%
static IR, shift                0.49%        0.47%
clock latency (ns)              0.5767       0.5766
clock skew (ns)                 0.0816       0.0816
clock pin slew (ps)             46.0         45.8
=============================== ============ ============

Power and IR rest on the SRAMs' typical-only views and the specification's SRAM estimates, so they are estimates.
The SS power run of the second build gave 99.02 mW. ``runs/signoff.csv`` holds the recorded rows of both runs.
