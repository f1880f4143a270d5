r16: the routed ECO in the chain to fill
========================================

Run r16 ran the timing ECO (``make eco``) twice on r14's detailed route, on 14 threads, and then ``make signoff``
(``SIGNOFF_CORES=12``, ``--record``) at commit 3af04fc, with the ECO's database in the chain to fill. The flow's
stages up to detailed route were r14's, since none of their inputs had changed. Probes and one trial of one thread
each ran beside the ECO.

First ECO route: the non-default rule off (commit dcb2475)
----------------------------------------------------------

``flow/scripts/eco_route.tcl`` now takes the tree's non-default rule (``CTS_NDR_0``) off the 374 nets that carry it
before ``detailed_route``. The ECO place stage was r15's, unchanged (its stamp held). The detailed route ran in
2,186 s (36 minutes; r15: 11,893 s with one restart after DRT-1231) and ended with no router marker, no antenna
violation and every net routed; no DRT-1231 stopped it. The stage took 2,667 s in all, 32.4 GB at its peak.

The verdict rejected the ECO on one class (an excerpt of ``5_2_eco_verdict.rpt``)::

  before   func setup    SS     -25.71 ps     20 failing
  before   func hold     FF     -39.72 ps    173 failing
  before   capture hold  FF     -36.33 ps    100 failing
  before   max slew                222 violations
  after    func setup    SS     -15.57 ps     22 failing
  after    func hold     SS       1.04 ps      0 failing
  after    func hold     FF     -16.60 ps     18 failing
  after    capture hold  SS      13.80 ps      0 failing
  after    capture hold  FF     -12.82 ps      7 failing
  after    max slew                 10 violations
  after    router markers 0, antenna violations 0
  ECO rejected, 5_2_eco.odb is a copy of the input route 5_2_route.odb:
    setup: worst -15.57 ps on 22 failing endpoints, was -25.71 ps on 20

Setup's worst slack rose by 10 ps, but two more endpoints failed and its total negative slack went from -123.5 to
-136.8 ps (``5_2_eco_timing.rpt`` against ``5_2_eco_before_timing.rpt``). A probe of one thread listed the 22
failing endpoints on the rejected database: 15 ``mem_req_addr`` port registers, 6 ``return_data`` registers and
``request_stall``, none of them on the decoder paths into the tile cache's write data that failed before. On
``mem_req_addr[10]``, the worst, the path from ``mem_req_ready`` carried a buffer of ``repair_timing -hold``
(``hold35389``, 24.9 ps at SS and 9.7 at FF), and the register had -15.6 ps of setup at SS with +18.2 ps of hold at
FF. ``repair_timing -hold`` had run without a setup margin and the branch mends with a 10 ps reserve, while the
route took 10 to 15 ps of setup from what the estimate had promised on these paths (r15: -2.2 ps estimated after the
repairs, -12.5 ps routed).

Second ECO: a setup reserve for every hold repair
-------------------------------------------------

``repair_timing -hold`` now runs with ``-setup_margin`` equal to the branch mends' setup reserve, and that reserve is
20 ps in place of 10 (``flow/scripts/eco_mend.tcl``, ``flow/scripts/eco.tcl``). The verdict's rule is unchanged.

The ECO place stage ran in 666 s (3.1 GB peak) on the same input as r15's:

* ``repair_design``: 35 slew violations, 40 buffers inserted, 2 cells resized (as in r15).
* ``repair_timing -setup``: 18 endpoints, setup at SS from -25.71 to -2.20 ps on the estimate (as in r15).
* ``repair_timing -hold`` (5 ps hold margin, 20 ps setup margin): 396 endpoints under the margin, 138 hold buffers
  (12 in r15), hold at FF from -39.72 to -24.64 ps on the estimate (-19.83 in r15), RSZ-0064 on the rest.
* Branch chains: of the 43 func endpoints still under 5 ps, 6 took 7 cells; 37 were left with no pin on their path
  whose setup slack pays for a cell, every one a ``mem_req_id`` or ``mem_req_addr`` register except
  ``u_reorder.skid_count[1]`` (-0.1 ps). Of the 173 capture pins, 80 took one cell each and 19 were
  left, all ``mem_req_id`` and ``mem_req_addr`` registers and ``skid_count[1]``.
* In all 518 cells were added and 18 resized; with the 72,156 unchanged cells locked, the incremental global route
  left 1,069 nets to the detailed router.

The ECO route stage ran in 2,977 s (32.5 GB peak), 2,442 s of it in ``detailed_route``, and ended with no marker, no
antenna violation and every net routed. On the flow's extraction of that route:

======================== ======================= =======================
Figure (flow extraction)  r14's route (before)    r16's ECO route (after)
======================== ======================= =======================
func setup, SS            -25.71 ps (20)          -5.35 ps (8)
func setup, FF            +126.07 ps              +130.66 ps
func hold, SS             -20.34 ps (12)          +1.07 ps
func hold, FF             -39.72 ps (173)         -25.95 ps (21)
capture hold, SS          -15.10 ps (71)          +10.70 ps
capture hold, FF          -36.33 ps (100)         -22.68 ps (13)
shift hold, SS            -15.10 ps (71)          +10.70 ps
shift hold, FF            -36.33 ps (100)         -22.68 ps (13)
max slew                  222 violations          10 violations
max capacitance           0                       0
router markers            0                       0
antenna violations        0                       0
======================== ======================= =======================

``ECO accepted: no class is worse than in the input route``. Fill now reads ``5_2_eco.odb`` (``mk/route.mk``,
``flow/scripts/fill.tcl``), so the ECO is a stage of the chain to fill.

Sign-off
--------

``make signoff`` then ran fill (45 s), the final stage (301 s), the GDS and the hand-off views, and both ``signoff``
runs side by side on six cores each (about 59 minutes) with our own checks beside them. Both ended
``SIGNOFF OPEN`` (not signed off) with the same two open checks, each miss under its pending row::

  SIGNOFF OPEN zdec (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF OPEN zdec-shift (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, levels, faults, record
  fail setup/func/SS: -0.007415 ns (at least 0), mem_rsp_data[26] to u_reorder.return_data[26]$_DFF_P_/D; 15 of 18896 endpoints miss, by 0.04304 ns in all
  fail hold/func/TT: -0.014147 ns (at least 0), mem_req_ready to u_reorder.mem_req_id[3]$_DFFE_PP_/D; 7 of 18746 endpoints miss, by 0.0501 ns in all
  fail hold/func/FF: -0.026548 ns (at least 0), mem_req_ready to u_reorder.mem_req_id[3]$_DFFE_PP_/D; 21 of 18746 endpoints miss, by 0.1631 ns in all
  fail hold/capture/FF: -0.022417 ns (at least 0), mem_req_ready to u_reorder.mem_req_id[3]$_DFFE_PP_/D; 12 of 24792 endpoints miss, by 0.09452 ns in all
  fail slew/func/SS: 10 pins over; worst _080067_/A2 0.3225 ns (at most 0.32), _071922_/A2 0.3225 ns (at most 0.32)

``make signoff`` itself exits with an error, as it must while ``signoff`` says OPEN: ``signoff-func``,
``signoff-shift`` and ``shift-hold-FF`` failed, and the floorplan check, SLVT share, shift hold at SS, the chain
simulation (8,130 bits shifted through with no mismatch) and the four-state reset check passed.

=============================== ============================== ==============================
Figure (``signoff``)             r14                            r16
=============================== ============================== ==============================
setup, func, SS                  -25.7 ps (22 endpoints)        -7.4 ps (15)
hold, func, SS / TT / FF         -20.3 (11) / -29.9 (15) /      met / -14.1 (7) / -26.5 (21)
                                 -39.5 ps (167)
hold, capture and shift,         -15.1 (70) / -26.8 (62) /      met / -8.9 (3) / -22.4 (12)
SS / TT / FF                     -37.1 ps (101)
data slew over 0.32 ns,          220 / 80 / 87 pins             10 / 0 / 0 pins
SS / TT / FF
power, func and shift (TT)       50.60 and 14.37 mW             50.63 and 14.42 mW
static drop, func VDD and VSS    1.43% and 1.24%                1.43% and 1.24%
static drop, shift VDD and VSS   0.49% and 0.46%                0.49% and 0.46%
cell area                        9,171.2 um2                    9,216.8 um2
wire length                      703,205 um                     703,196 um
shift hold inside groups         groups 0, 1 and 3 miss         group 0 misses at FF
(``check_shift_hold.tcl``)                                      (-22.4 ps, 12 endpoints)
=============================== ============================== ==============================

Power and IR drop rest on the SRAMs' typical-only views and the requirements' SRAM power, and every path through a
macro on its typical-only timing view, so those figures are estimates. ``make ir-maps`` drew the drop maps again
from r16's runs (``runs/images/ir_*.png``); the worst places in ``runs/ir_worst.txt`` did not change.

Sign-off's reports list the five worst endpoints of each check. Hold at TT and FF in every mode is worst at the
``mem_req_ready`` port registers (``mem_req_id``, ``mem_req_addr``), and so is the inside-group shift miss. A probe
of one thread on the final database with sign-off's parasitics and the flow's constraints found 21 func hold misses
at FF (-25.95 ps): 16 ``mem_req_id`` and ``mem_req_addr`` registers, ``skid_count[0]`` (-4.7 ps) and four
``raw_samples`` registers (-2.0 ps at most); and 8 setup misses at SS (-5.35 ps, where sign-off's own constraints
give -7.4 on 15): six ``return_data`` registers, ``request_stall`` and ``mem_req_addr[30]``. The ECO's setup repair
had brought these within 2.2 ps on estimated wires (``return_data[26]`` was among its 18 setup endpoints), and the
route and the extraction took that back. On ``mem_rsp_data[26]`` the path to its register runs through six buffers
that r14's stages had already put there for hold at FF (a probe found all six in r14's route). The ten slew pins lie
on two nets: seven loads of ``_019921_``, which an INVx1 drives to eight loads, and three of the output of
``u_sample.g_lane[3].u_plane_eval.origin[6]``, up to 2.5 ps over; the ECO's ``repair_design`` saw them under the
limit on its estimated wires.

What limits the port registers
------------------------------

The registers behind ``mem_req_ready`` hold the rest of the misses. Their setup at SS and hold at FF enter the same
pins, so the two slacks add up to the window that no data delay can widen. On r14's global route after the shift
stage (``5_1_shift.odb``, global-route parasitics, a probe of one thread), the sum of setup slack at SS and hold
slack at FF was below zero on 19 of 39 of these registers, worst -14.1 ps on ``mem_req_id[5]``.

Two things set it:

* **The clock leaf.** The tree builder put ``present_block[1]``, a group 0 register at (71.4, 110.4) um, on the
  leaf of the port registers at (6, 180) um. The clock leaf stage found its slow clock pin and hung a copy of the
  leaf driver beside it, fed from the leaf's own input net, so that net (``clknet_2_0_0_g_group_clock[0]...clk_out_regs``,
  10 loads) carries 143 um of wire to the copy: 54.5 fF, and 158 ps of slew and 51 ps of wire delay at FF into the
  port registers' leaf driver (``clkbuf_leaf_33``), on the rejected ECO route of r15.
* **On-chip variation on the whole latency.** With the derates, the port registers' clock arrives 92 ps after the
  port reference register in the hold check at FF and 48 ps before it in the setup check at SS; without them, 55
  and 11 ps after (r15's record). The 5% derate acts on about 590 ps of latency at SS and 370 ps at FF on each side,
  and the reports give no clock reconvergence pessimism credit on these paths (0.0), so it costs the window about
  96 ps.

A trial outside the flow ran the clock leaf stage on r14's global route with a feed buffer beside the parent driver
for every leaf copy more than 40 um from it (three copies: 143, 79 and 58 um), then the port and shift stages,
on one thread in a build folder of its own. At global route against r14:

======================================== ================= =================
Figure (global-route parasitics)          r14               trial
======================================== ================= =================
hold at FF after the leaf stage           -44.37 ps (216)   -36.36 ps (140)
hold at FF after the port stage           -34.47 ps (43)    -15.92 ps (17)
setup at SS after the port stage          -14.20 ps (108)   -13.84 ps (120)
shift hold after the shift stage          -24.97 ps (25)    -6.88 ps (10)
worst window, mem_req port registers      -14.1 ps          -10.1 ps
port registers with a window under zero   19 of 39          23 of 39
======================================== ================= =================

The feed buffer takes the port registers' leaf 28 ps earlier at FF, but the window improves by 4 ps at the worst
register and gets worse at others on the same parent net, because the wire it removes is the same at both corners.
The trial is not in the flow, since it would need a new detailed route. What widens the window is less clock
latency on both sides of the port check, or the port registers and the reference on a common branch, both the tree
stage's work.

Next
----

* The port registers' window: a clock leaf stage that feeds a far leaf copy from its own branch is not enough alone
  (the trial above). On r15's rejected ECO route (reports of a probe, SS, late derate), the clock paths of the
  port reference register and of ``mem_req_id[3]`` share only the first 162 ps, up to ``clkbuf_0__050242_``; after
  it the reference's path takes 451 ps, about 210 of them in balance buffers (``delaybuf_70`` to ``77`` and four
  ``clkbuf_balance`` cells), and the port register's 496 ps, about 255 of them in balance buffers
  (``delaybuf_78``, ``delaybuf_18`` to ``25`` and five ``clkbuf_balance`` cells). The derates act on these
  separate parts, so a tree that balances the groups at less latency, or a longer shared part above them, narrows
  the window's loss in proportion. Either needs the tree stage and a new route (about 3 hours for the route and 1
  hour for the ECO on this machine).
* The ten slew pins and the setup misses on the ``mem_rsp`` port registers may be within reach of one more ECO
  round on r16's route with margins for what the route takes; not run.

The layout picture of r16's final database is ``runs/images/zdec_r16_final.png``.
