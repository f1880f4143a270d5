r21: shift current profile of release 1.1, staggered against aligned edges
==========================================================================

Run r21 measured the supply current of each rail against time on release 1.1's final database
(``build/zdec-1.1/6_final.odb``, its netlist and its extracted SPEF) at TT, in 10 ps bins. It changes nothing in
the design or its constraints. ``make shift-current`` at commit 03d9802 ran it on 4 threads in about 22 minutes,
most of it the two Verilator builds (6 and 2 minutes), the analysis (4 minutes) and the four solver runs.

Method
------

We took the second of the two usual ways: zero-delay toggles placed in time by static arrivals.

* **Toggles.** Verilator simulates the final netlist with the kit's cell models (flop outputs delayed by 50 ps, as
  in the chain simulation) and our clock gate model. A new harness (``tests/zdec_current_tb.sv``) loads random bits
  into all 16 chains, then traces 8 shift periods with the edges of ``shift.sdc`` (groups rising at 0, 1.25, 2.5
  and 3.75 ns) and, in a second run with the same seed, with all four edges at 0. The bits are drawn so that both
  runs shift the same states. The first run goes on with the capture protocol, one group per period from group 3
  down to 0, twice. The functional stretch is release 1.1's sign-off workload (``+test=workload +raw_share=64``) on
  the same netlist, which passed whole (``BENCH PASS``), and was then traced for 128 ns from 1,924 ns, a stretch
  that holds 12 raw tile cache writes, one raw fill and part of the next.
* **Settled toggles only.** Every change of a net within 100 ps of a port change belongs to that change, and a net
  counts one toggle only when its value after it differs from its value before. Glitches are not counted.
* **Time.** OpenSTA gives every driver's earliest and latest arrival at TT, without derates, for each clock edge,
  from the extracted parasitics and each mode's clocks and case analysis (``scripts/shift_current_timing.tcl``;
  shift holds the scan flops' SE pins, as ``scripts/mode_timing.tcl`` does). Data ports are timed from their own
  change. A toggle draws its charge evenly from its earliest to its latest arrival after the edge that caused it,
  widened by half its slew on each side.
* **Charge.** The driver charges its net (SPEF total plus Liberty pin capacitance, 10 fF at an output port) from VDD
  when it rises and discharges it into VSS when it falls. Its internal energy is the Liberty energy of its arcs from
  the inputs that toggled with it, and each sink adds its input pin energy (a flop's clock pin, for example). Of the
  groups that Liberty gives for an arc, those whose ``when`` condition holds on the settled pin values count.
  Internal energy divided by the supply passes through both rails. Leakage (0.195 mA per rail) is constant.
* **SRAM.** The macros are idle in shift and take the specification's 0.05 mW each. In capture and the functional
  stretch each access (clock edge with the chip enable high) draws the specification's power over one 1 ns cycle,
  spread from the clock pin's arrival to the latest read data arrival. These charges are estimates.

The analysis stops on a missing input. Fed a copy of the shift arrivals without those of one clock buffer
(``_099506_/Y`` of group 1), it failed::

  python3 scripts/shift_current.py analyse ... --timing-shift /var/cache/shift-scratch/bad/timing_shift.txt ...
  shift_current: FAIL: 16 toggles have no arrival from their stimulus, e.g. ["_099506_/Y rise after
  [('scan_clk1', '^'), ('scan_clk3', 'v')]", ...]

It also stops on a driven net missing from the trace, a toggle with no port change before it, a net without
extracted capacitance, an output with no internal power arc, a pin without a slew, and a stretch without a raw fill.
Two of those found real faults while the script was written: Verilator leaves nets whose names start with an
underscore out of a trace unless given ``--trace-underscore`` (46,032 nets were missing), and the ECO's nets are bits
of escaped vectors (``\eco_stray_nu_reorder.issue_slot [0]``), which a first netlist reader skipped.

Results
-------

From ``build/shift-current/summary.txt``::

  case       rail  peak mA  at ps  mean mA peak/mean
  staggered  VDD     91.28   1840    14.77      6.18
  staggered  VSS    144.75   2900    14.79      9.78
  aligned    VDD    175.16    390    14.52     12.06
  aligned    VSS    200.74   2910    14.55     13.80
  capture    VDD    161.18    570     8.61     18.71
  capture    VSS    153.48    570     8.86     17.32
  workload   VDD    280.19  96930    44.94      6.23
  workload   VSS    277.73  46010    44.93      6.18
  staggered over aligned VDD peak: 0.521

Charge per shift period after each edge (pC, staggered), split by what draws it. Clock is the tree's cells and nets,
registers the scan flops with their clock pins, logic the rest:

============== ======= ========================== ========================== ===================
Edge           Flops   VDD clock / regs / logic   VSS clock / regs / logic   window after edge
============== ======= ========================== ========================== ===================
group 0 rise   2,802   3.66 / 3.09 / 14.48        0.71 / 3.09 / 14.50        0.36 to 0.83 ns
group 1 rise   2,021   2.56 / 3.81 / 17.94        0.60 / 3.83 / 18.05        0.39 to 0.76 ns
group 2 rise   1,502   1.80 / 2.26 / 3.57         0.45 / 2.27 / 3.54         0.26 to 0.48 ns
group 3 rise   1,805   1.77 / 1.85 / 3.79         0.31 / 1.86 / 3.77         0.38 to 0.67 ns
group 0 fall           0.86 / 1.63 / 0            3.81 / 1.63 / 0            0.35 to 0.43 ns
group 1 fall           0.72 / 1.19 / 0            2.67 / 1.19 / 0            0.35 to 0.45 ns
group 2 fall           0.55 / 0.88 / 0            1.90 / 0.88 / 0            0.26 to 0.32 ns
group 3 fall           0.36 / 1.06 / 0            1.82 / 1.06 / 0            0.38 to 0.48 ns
============== ======= ========================== ========================== ===================

The window holds 5% to 95% of the edge's VDD charge. The group 3 row includes the ring node on ``scan_clk3``, and
``scan_in`` draws 0.07 pC a period.

Staggered against aligned
-------------------------

The stagger gives 0.52 of the aligned VDD peak and 0.72 of the aligned VSS peak, not a quarter. No window is longer
than 1.25 ns: the rising edges draw their charge 0.26 to 0.83 ns after the edge. The differences come from three
places.

* **Unbalanced groups.** Groups 0 and 1 draw 21.2 and 24.3 pC of VDD at their rising edges, groups 2 and 3 only 7.6
  and 7.4 pC, so the staggered VDD peak (91.3 mA at 1.84 ns) is group 1's alone, 590 ps after its edge. Group 1's
  logic draws 17.9 pC from 2,021 flops against 3.6 pC for group 2's 1,502, although the plan splits the evaluator
  lanes evenly between them. We did not trace this to cells.
* **Falling edges.** The scan clocks are high for half a period, so each group's falling edge lands on the rising
  edge of the group two places on. The falling edge moves only the clock tree and the clock pins, within about 80
  ps, and its discharge goes into VSS. The staggered VSS peak (144.8 mA at 2.90 ns) is 109.6 mA from group 0's
  falling edge and 34.0 mA from group 2's rising edge. With aligned edges all four trees fall together (200.7 mA).
* **Different delays.** With aligned edges the groups' own peaks still fall at 0.29 to 0.59 ns after the edge, so the
  aligned VDD peak (175.2 mA at 0.39 ns) is less than the sum of the four (288 mA).

Logic that more than one group feeds toggles after each of their edges when they are staggered: the logic draws 39.8
pC of VDD a period against 38.6 pC aligned, 3% more.

Capture and the functional stretch
----------------------------------

The worst capture cycle is group 0's first (161.2 mA on VDD at 0.57 ns), where 9 SRAM accesses make most of the
peak: without them it is 67.8 mA. Without SRAM the worst capture cycle is group 1's, 90.0 mA. Capture draws much less
when the output stage is stalled, as in the first round of groups 1 to 3 (3.8 to 29 mA). The functional stretch
peaks at 280.2 mA on VDD 430 ps after a ``clk`` edge, 155.6 mA of it without the SRAM estimates, against a mean of
44.9 mA. One functional clock edge therefore draws about three times the staggered shift peak, and 1.6 times the
aligned one.

Peak-bin drop
-------------

Each cell's current in the peak bin (with its leakage) went into ``scripts/ir_estimate.tcl`` as its power at 0.7 V,
with the feed points of ``signoff/zdec_bumps.toml`` and the layer resistances of release 1.1's shift IR run. The
solver's lines for the staggered VDD bin::

  VDD: 48 feed points, 63.89 mW over 72931 cells (72917 with an earlier power)
  Worstcase IR drop: 3.69e-02 V
  Percentage drop  : 5.27 %

(the 14 macros take their own power but the solver does not count them among the 72,917.)

=================== ========= ============ ============== =========================
Bin                 Current   Worst drop   Static (r20)   Worst place
=================== ========= ============ ============== =========================
staggered, VDD      91.3 mA   5.27%        0.49%          x 143.9, y 113.7 um
staggered, VSS      144.8 mA  9.46%        0.46%          x 69.8, y 186.3 um
aligned, VDD        175.2 mA  10.88%                      x 144.2, y 166.6 um
aligned, VSS        200.7 mA  12.39%                      x 166.6, y 92.3 um
=================== ========= ============ ============== =========================

These are upper bounds. A 10 ps bin is far shorter than the grid's time constant with its on-die capacitance, and
the figures leave out that capacitance, any decoupling and the package. They are not a check against the 2.4% limit.

``runs/images/shift_current.png`` shows one shift period of both rails, staggered in blue and aligned in red. It
was drawn by ``scripts/shift_current.py image`` from the two profiles of this run.

Not covered
-----------

* Our mean shift current (14.77 mA, 10.3 mW) is below sign-off's 14.45 mW for the same workload. The toggle counts
  agree (33,190 net toggles a period against 33,610 from sign-off's activity) and so does switching power (5.9
  against 6.2 mW), but our internal energy is half of OpenSTA's (3.7 against 7.5 mW). OpenSTA charges an arc's
  energy on every toggle of its input, whether or not the output switches, while we charge it only when the output
  switches. If OpenSTA's accounting is the right one, our peaks are low by up to about 30%.
* Arrivals are those of static timing, so a toggle may lie anywhere between its earliest and latest arrival, and we
  spread it evenly. Glitches, slew-dependent timing of the actual path and the current shape within a transition are
  not modelled. Macro internal energy comes from the specification's estimates, not from the typical-only views.
* Only 8 shift periods and one seed were traced. The worst single period reached 95.3 mA on VDD against 91.3 mA for
  the mean period. The functional stretch is one stretch of one workload.
* The capture and functional drops were not run, and neither was a drop with the die's own capacitance.
* The cause of group 1's larger logic charge was not traced to cells.
* ``make shift-current`` reads the final database, the chains of release 1.0 and release 1.1's last shift IR run and
  rebuilds none of them, so it stops when they are missing.
