r20: release 1.1, the stray-return ECO on release 1.0's final database
======================================================================

Run r20 built release 1.1 as a functional ECO on r19's final database (release 1.0) and signed both releases off
with one ``make signoff``. Release 1.0's stages kept their stamps from r19, since neither their scripts nor their
inputs changed.

The change
----------

In release 1.0 a return whose ID names a slot that is not outstanding sets no arrival but writes the reorder buffer,
so a stray return overwrites a beat that has arrived and waits for release. Release 1.1 drops it. The patch
(``eco/stray-return/rtl.patch``) qualifies the buffer write enable, which also enables the slot decode of the arrival
and outstanding bits::

  assign pending_count = skid_count + 2'(mem_req_valid);
  assign return_distance = issue_slot - 6'd1 - return_id;
  assign return_pending = return_distance < 6'(pending_count);
  assign buffer_write = return_valid && outstanding[return_id] && !return_pending;

The outstanding bit is set when a read issues, so the reads still in the skid buffer and the read port register
(the last ``pending_count`` slots before ``issue_slot``) are taken out. Without that term a stray return to a read
held in the port with ``mem_req_ready`` low is taken, in 1.0 and in a patch with the outstanding bit alone.

The bench
---------

``eco/stray-return/verification.patch`` adds the run ``test=stray`` (one op, ``OP_STRAY``, in four modes), the
model's rule that a stray return changes nothing, ``+cases=DIR`` for the programs of the patched copy, and two
sparser workload programs for power (one raw miss in 32 and in 64 requests). Every stray carries the inverse of a
beat. Each case was run alone on a copy with only the bench patch, that is on release 1.0's RTL:

==================================================== =========================================== ==============
Case                                                 Release 1.0                                  Release 1.1
==================================================== =========================================== ==============
strays to beats that have arrived and wait for       FAIL, request 48 (tile 0x21): samples         pass
release behind 12 stalled hits                       differ from the model's
strays to idle slots (next to be taken, just          pass: the slot's own return overwrites the    pass
released)                                            entry before release, so 1.0 shows nothing
bursts at 30% of cycles, random readies, output      FAIL, request 37 (tile 0xAE), 90 and 81 of    pass
stalls, a flush in mid-traffic                       100 requests wrong in the two bursts
strays to a read held in the port and the skid       FAIL, request 38 (tile 0x21): samples         pass
buffer (``mem_req_ready`` low)                       differ from the model's
==================================================== =========================================== ==============

The stray-to-idle case cannot fail on release 1.0 at the ports, and it stays in the run. The whole run on 1.0's RTL
ends with ``BENCH FAIL (10 errors, stopped)`` in its first case; the other 11 runs pass there. On the patched copy
``signoff run signoff/zdec_1_1.toml --only lock,design,bench,coverage,mutants`` gave 20 of 20 bench items, 100% of
lines and branches, and mutants 26 of 30 (bar 26) and 17 of 20 in control logic (bar 14). The draw put no mutant in
the new lines. Eight hand-made mutants of them (each term of the enable and the distance) were each caught, six only
by ``test=stray``; they are not part of any check. ``test=stray`` takes 0.05 s, the 12 runs 1.13 s together.

The ECO
-------

Synthesis of the patched copy with release 1.0's settings gave 57,843 cells (release 1.0: 57,674). The write enable
of each buffer macro is ``NOR2(scan_en, X)`` there, where X (``_038776_``) is low exactly when a return is taken.
``cone.py`` found X by signatures over 256 random register states with ``scan_en`` low, among the cone's nets that
``scan_en`` does not reach::

  cone: 152 cells and 80 leaves into _038776_, low when a return is taken

The 80 leaves are register outputs: ``outstanding`` (64), ``return_id`` (6), ``issue_slot`` (6), ``skid_count`` (2),
``mem_req_valid`` and the return valid register, which release 1.0's synthesis named ``buffer_write``. ``logic.tcl``
copied the cone without its 18 buffers into release 1.0's final database and moved every functional load of the
return valid register onto X; its scan successor stays on the register::

  134 cells added, 18 buffers of the cone left out
  7 loads of _005523_ moved to eco_stray_n038776: hold28322/A _086369_/B _086287_/B _086260_/B _086232_/B _086205_/B _086165_/B

The hold buffer ``hold28322`` feeds the scan gate of the write enables, and the six OR gates are the slot decode.
Each new cell started at the mean place of the cells that it connects to and was legalized with every other cell
locked (max displacement 4.2 um). 471 fillers under the new cells were left out, the other 639,379 came back with
their names and places, and 214 nets (134 new, 80 leaves with new loads) went through the incremental global route
(2,013 um, no overflow). The stage took 42 s.

Timing at the placement, before the route (``timing.tcl``): release 1.0's extraction for every net that kept its
wires, the changed nets estimated from placement, each sign-off mode's own SDC, at SS for setup and FF for hold. The
132 endpoints that the new cells reach (64 arrival and 64 outstanding bits, 4 write enables) are judged by their
worst path::

  func     SS    max   132 endpoints, worst    58.82 ps, 0 failing
  func     FF    min   132 endpoints, worst    15.02 ps, 0 failing
  capture  SS    max   132 endpoints, worst  2366.62 ps, 0 failing
  capture  FF    min   132 endpoints, worst    15.02 ps, 0 failing
  shift    SS    max   132 endpoints, worst   254.88 ps, 0 failing
  shift    FF    min   132 endpoints, worst    15.02 ps, 0 failing

The worst path through the new cells at SS runs from ``return_id[0]`` through 8 of them and the hold buffer to the
write enable of buffer 1 (+131.8 ps), and at FF from ``return_id[5]`` to the write enable of buffer 2 (+15.0 ps,
against the macro's 50 ps hold). Nothing needed repair, so no cell was sized and none of release 1.0's was touched.
A first try of the func session with ``find_timing_paths -through`` the new cells' outputs did not finish in 20
minutes; the endpoint form took 2 minutes a mode.

The detailed route (``route.tcl``, 10 threads) took 1,049 s and 30.8 GB: 358 markers after the first pass, 96 after
the second, none at the end, no antenna violation and no net stripped for pin access. Fill placed 34 fillers in the
gaps. ``reports/rerouted.txt`` compares every net's wires with release 1.0's final DEF::

  nets rerouted 240: 134 new, 80 changed by the ECO, 26 moved by the router

The router moved these 26 nets that the ECO did not change: ``_003435_``, ``_009081_``, ``_038641_``, ``_038654_``,
``_038683_``, ``_038691_``, ``_038692_``, ``_038694_``, ``_038696_``, ``_038698_``, ``_038788_``, ``_038791_``,
``_038795_``, ``_038806_``, ``_038838_``, ``_038852_``, ``_050629_``, ``net20415``, ``net20416``, ``net20860``, the
clock leaf net ``clknet_leaf_33_g_group_clock[0].u_clock_mux.clk_out_regs``, ``u_reorder.g_buffer[0].u_buffer
.macro_read_enable``, ``u_reorder.g_buffer[3].u_buffer.write_data[58]`` and ``[60]``, and ``u_reorder.issue_slot[2]``
and ``[4]``. The clock tree's cells, places and sinks are unchanged (``frozen``, clock_tree).

In the final stage's own timing (the flow's extraction) setup went from +3.01 to +2.47 ps at SS and hold from +0.28
to +0.08 ps at FF against release 1.0.

Sign-off
--------

``make THREADS=14 SIGNOFF_CORES=12 signoff SIGNOFF_ARGS=--record`` at commit 9ddf975 built release 1.1's hand-off
views, ran release 1.0's two ``signoff`` runs side by side (about 29 minutes) and then release 1.1's (about 39
minutes), and our own checks on both final databases beside them::

  SIGNOFF PASS zdec: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS zdec-shift: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS zdec-1.1: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS zdec-1.1-shift: 30 passed; not applicable: antenna, levels, faults, record
  signoff: 16 passed, 0 failed

In that run the two shift-hold steps of release 1.1 did nothing: they were a pattern rule on phony targets, for
which make searches no implicit rule, and their status files said 0. The rule became a static pattern rule (commit
c28fb32), and both steps then ran on release 1.1's final database and passed (worst +3.3 ps at FF, 8,146 of 8,146
scan inputs and outputs with a hold check). The status files hold that run's results, and the verdict above reads
them. ``equiv`` proved release 1.1's final netlist equal to the patched synthesized netlist, and ``frozen`` passed
all 12 of its items against release 1.0's final database::

  PASS  frozen       12 of 12 items passed, 314 s
        note: logic: frozen.except allows 132 changes
  goals: cells_added 134 (at most 152), cells_resized 0, cells_removed 0, cells_moved 0 (each at most 0),
         nets_rerouted 240 (no bound)

=============================== ============================== ==============================
Figure (``signoff``)             release 1.0 (zdec)             release 1.1 (zdec-1.1)
=============================== ============================== ==============================
setup, func SS                   +3.13 ps                       +2.05 ps (``mem_req_ready`` to ``mem_req_id[5]``)
setup, func TT and FF            +87.2 and +132.9 ps            +89.3 and +133.0 ps
setup, capture and shift SS      +334.2 and +134.8 ps           +334.2 and +134.8 ps
hold, func SS / TT / FF          +1.05 / +0.64 / +0.36 ps       +0.73 / +2.10 / +0.31 ps (``mem_req_addr[24]``)
hold, capture and shift FF       +3.25 ps                       +3.25 ps (``return_data[89]/SI``)
data slew, SS                    311.3 ps, none over 320        311.3 ps, none over 320
clock pin slew, TT               46.0 ps                        46.0 ps
power, func workload             50.65 mW (one raw miss in 16)  55.61 mW (one in 64)
power, shift workload            14.43 mW                       14.45 mW
IR drop, func VDD and VSS        1.43% and 1.24%                1.68% and 1.42%
IR drop, shift VDD and VSS       0.49% and 0.46%                0.49% and 0.46%
placed cells, cell area          72,783, 9,226.0 um2            72,917, 9,239.1 um2
DRC, LVS                         pass, pass                     pass, pass
=============================== ============================== ==============================

Power was measured once on release 1.1's database for each mix (``--only power``): 50.66 mW at one raw miss in 16
requests, 50.81 mW at one in 32 and 55.61 mW at one in 64. Release 1.1 signs off with one in 64. The bench caps a
program at 8,192 requests, so that program has 120 raw misses. Power, IR and every path at a macro rest on the
SRAMs' typical-only views and are estimates. Our own checks on release 1.1's database all passed: floorplan, SLVT
share (1,550 of 72,917 cells, 2.13%), shift hold at SS and FF, the chain simulation on its final netlist (8,130 bits,
no mismatch) and the four-state reset check on the patched RTL.

The hand-off views of release 1.1 came from ``make handoff`` in the same run, but without its Liberty files: the
list named the corners by a variable that make had not yet read, so it named none. With the corners written out
(commit 744a09f) ``make eco-handoff`` wrote ``zdec-1.1_SS.lib``, ``_TT.lib`` and ``_FF.lib`` from release
1.1's final database, each in a session of its own.

Then, at commit 29630d7 (which adds only the recorded ``runs/signoff.csv``), ``signoff run signoff/zdec_1_1.toml
--release`` and its shift variant ran side by side on release 1.1's final database (``-j 6`` each, output folders of
their own, about 33 minutes)::

  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS zdec-1.1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS zdec-1.1-shift: 31 passed; not applicable: antenna, levels, faults

Release 1.1 is declared on this run (``doc/release-1.1.rst``).

The layout picture of release 1.1's final database is ``runs/images/zdec_r20_final.png``.

Weaknesses
----------

* Hold at FF stays thin in both releases (see above), and release 1.1 gives up a little of it and of setup on nets
  that the router moved.
* A stray return in the very cycle of its read's transfer, and a late or misrouted return that names an outstanding
  slot, are taken as the read's beat (DR-18). The Murphi message model was not changed for the new rule.
* The fill stage repeats ten lines of release 1.0's ``fill.tcl``, which reads release 1.0's last ECO round by name and
  stays as it is.
* The stages of release 1.0 were not rebuilt from an empty build folder in this run; r18 did that, and their inputs
  have not changed since.
* The hand-made mutants of the new lines are not part of any check.
