Release 1.1
===========

Release 1.1 of ZDEC drops a memory return whose ID names a slot that is not outstanding. Such a return writes no
reorder buffer entry and sets no arrival, so every request completes with its own data whatever returns arrive for
slots that are not outstanding. In release 1.0 the return wrote the buffer, and a beat that had arrived and waited
for release could be overwritten (Interface, Memory reads and returns). A stray return stays a protocol error of the
memory side, and the ports, the ring and the order of reads are unchanged.

Release 1.1 is a functional ECO on release 1.0's final database. Release 1.0's RTL, testbench and flow scripts stay
as they are, and ``make`` still rebuilds release 1.0. The change is a patch to the reorder unit and to the bench in
``eco/stray-return/``, and the ECO's own stages take the patched write-enable cone into a copy of the final
database, place it beside its loads with every other cell locked, and route only the changed nets. The run is r20
(record ``runs/r20-stray-return-eco.rst``): ``make THREADS=14 SIGNOFF_CORES=12 signoff SIGNOFF_ARGS=--record`` at
commit 9ddf975, which rebuilt what was not built, ran both releases' ``signoff`` runs with both workloads and our own
checks on both final databases. Later commits mend two make rules of release 1.1's own checks and hand-off views
(c28fb32 and 744a09f) and change ``runs/``, ``doc/`` and the README.

Known fault
-----------

With both resets applied at power-up and ``rst_n`` released first, the core's reset can end while the ring domain
still runs on its power-up state, because the ring's reset takes effect only at its third ``ring_clk`` edge with
``ring_rst_n`` low. The core then captures the ring's power-up handshake and holding register as its configuration,
raises ``tex_req_ready`` and serves requests with surface and metadata bases that nobody wrote. This release has the
fault. It does not occur when ``rst_n`` is released only after ``ring_rst_n`` has been low for three ``ring_clk``
edges. Release 1.3 mends it (``doc/release-1.3.rst``), and the four-state reset check fails on this release for it,
as ``signoff/pending`` lists.

The logic
---------

A return is taken when its slot's outstanding bit is set and the slot is not among the reads that have issued but
not transferred, which sit in the skid buffer and the read port register. The one qualified write enable drives the
four buffer macros and the slot decode of the arrival and outstanding bits. The synthesized cone holds 152 cells,
of which the ECO adds 134, leaving out the buffers. No register is added or removed, so the scan chains and clock
trees are release 1.0's.

Before and after
----------------

The figures are those of ``signoff`` in run r20 on both releases' final databases, with release 1.0's run on the
same commit.

=================================== ================================ ================================
Figure                               Release 1.0 (zdec)               Release 1.1 (zdec-1.1)
=================================== ================================ ================================
cells added, changed                 not applicable                   134 added, 7 loads moved to them
cells moved, resized, removed        not applicable                   0, 0, 0
nets rerouted                        not applicable                   240 (134 new, 80 with new loads,
                                                                      26 moved by the router)
frozen check                         not applicable                   pass, 12 of 12 items
equivalence                          pass                             pass, against the patched RTL
setup, func SS / TT / FF             +3.13 / +87.2 / +132.9 ps        +2.05 / +89.3 / +133.0 ps
setup, capture and shift SS          +334.2 and +134.8 ps             +334.2 and +134.8 ps
hold, func SS / TT / FF              +1.05 / +0.64 / +0.36 ps         +0.73 / +2.10 / +0.31 ps
hold, capture and shift FF           +3.25 ps                         +3.25 ps
data slew, SS (limit 320 ps)         311.3 ps, none over              311.3 ps, none over
clock pin slew, TT (limit 60 ps)     46.0 ps                          46.0 ps
power, func workload (TT)            50.65 mW, one raw miss in 16     55.61 mW, one raw miss in 64
power, shift workload (TT)           14.43 mW                         14.45 mW
IR drop, func VDD and VSS            1.43% and 1.24%                  1.68% and 1.42%
IR drop, shift VDD and VSS           0.49% and 0.46%                  0.49% and 0.46%
DRC, LVS                             pass, pass                       pass, pass
placed cells, cell area              72,783, 9,226.0 um2              72,917, 9,239.1 um2
=================================== ================================ ================================

At the ECO's placement, before its route, the new paths from the return registers and the outstanding bits met
setup at SS and hold at FF in every mode with the sign-off constraints: +58.8 ps and +15.0 ps in func, +2,366.6 ps
and +15.0 ps in capture, +254.9 ps and +15.0 ps in shift, over the 132 endpoints that the new cells reach. Release
1.1's functional power was measured once for each mix on its database (50.66 mW at one raw miss in 16, 50.81 mW at
one in 32, 55.61 mW at one in 64), and it signs off with the highest. Our own checks passed on both databases:
floorplan, SLVT share (2.13% in release 1.1), shift-mode hold by hop at SS and FF (worst +3.3 ps at FF), the chain
simulation on the final netlist and the four-state reset check as it then ran (on the RTL, without the power-up
order).

The SRAM views are typical-only: every path at a macro, the power and the IR drop rest on them (and on the
requirements' SRAM power) and are estimates.

The release bars
----------------

``signoff run signoff/zdec_1_1.toml --release`` and its shift variant (``-D workload=shift -D suffix=-shift``), each
with ``-j 6`` and an output folder of its own, ran side by side at commit 29630d7 on the ECO's final database, in
about 33 minutes::

  SIGNOFF PASS zdec-1.1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS zdec-1.1-shift: 31 passed; not applicable: antenna, levels, faults

The record check compared the run's main figures with ``runs/signoff.csv`` (27 of 27 within its bounds), and the
frozen check passed all 12 of its items. The checks that stay not applicable say why: the kit has no antenna rules,
no macro is a hardened block, and the project lists no fault of its own.

The hand-off views
------------------

``make handoff`` builds release 1.1's views from the ECO's final database in ``build/handoff-1.1/``, named as
release 1.0's with ``zdec-1.1`` in place of ``zdec`` (``zdec-1.1.gds``, ``zdec-1.1.lef``, ``zdec-1.1_SS.lib`` and so
on). Ports, pins, outline, the abstract's obstructions and the power straps are release 1.0's, so the block drops
into release 1.0's place.

Open items
----------

No item is open in ``signoff/pending``. These limits stand:

* A return in the very cycle of its read's transfer, and a late duplicate or misrouted return that names an
  outstanding slot, are taken as that slot's beat (Design review, DR-18).
* Hold at FF and setup at SS stay thin, as in release 1.0.
* The Murphi message model does not model stray returns.
