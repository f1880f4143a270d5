r10: the routed ECO, tried, and make signoff end to end
=======================================================

Run r10 ran the timing ECO for the first time to completion, on r09's routed database (``5_2_route``, unchanged,
since no input of the stages up to detailed route changed), at commit 4856a49 on 14 threads, alone on the machine.
Its route came out clean, but its func timing was worse than the route it started from, so it was taken out of the
chain again (commit dee15ba). ``make THREADS=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record signoff`` then ran
uninterrupted from that commit: fill, the final database, the GDS and the hand-off views from r09's route, both
``signoff`` runs side by side on six cores each, and our own checks, from 03:55 to 05:07 by the machine's clock.

Changes since r09
-----------------

* **Capture hold between groups.** ``constraints/capture.sdc`` now drops the hold check between different scan
  clocks, with its reason above it: capture pulses exactly one group's clock in each cycle (*ZDEC integration notes*,
  scan protocol), so a register never captures in the cycle in which a register of another group that feeds it
  launches. Setup between groups stays timed at the full period, and hold inside each group, the ring domain on
  ``scan_clk3`` included, stays timed. r09 counted 1,123 of its up to 1,306 capture hold misses between groups.
  ``signoff run signoff/zdec.toml --only exceptions`` on r09's database passed with it (3 of 3 items, 19 exceptions).
* **Routed ECO** (``flow/scripts/eco.tcl``, stage ``5_2_eco_place``, then ``flow/scripts/eco_route.tcl``, stage
  ``5_2_eco``; ``make eco``), on parasitics extracted from the routed wires:

  #. Nets that shared a cell's name are renamed first. r09's flow read them without parasitics (STA-1652), and only
     fill renamed them.
  #. ``eco_test.tcl``, in a session of its own, reads ``constraints/capture.sdc`` and lists every pin with a hold
     slack under 5 ps at SS or FF. Capture leaves ``scan_en`` free, so inside each group it times every path that
     shift times. The flow session holds the func constraints, and a port's reference-pin input delay can't be
     replaced, so the two modes can't share a session.
  #. Clock leaf buffers more than 15 um from their registers' centre, with over 50 ps of clock slew at one of them,
     move to that centre.
  #. ``repair_design``, then hold repair (5 ps margin) and setup repair, in func.
  #. The listed capture pins get BUFx2 buffers, as many as the pin's worse corner needs (18 ps a buffer at SS, 10
     at FF) and as its func setup slack allows (24 ps a buffer, 10 ps kept).
  #. Every wire is destroyed and the detailed route starts again from the guides.

First ECO route
---------------

The first run of the ECO destroyed only the wires of the 1,893 nets that it had changed and ran ``detailed_route`` on
the rest as they were. A third of the way through its first iteration it reported 1,080,305 violations, where r09's
full route had 4,792 at that point, so it was stopped. The ECO now destroys every wire and routes from the guides.

ECO repairs
-----------

The repairs ran in 7 minutes (430 s, 3.0 GB). Before them, the flow's func timing on the extracted route missed setup
at SS by 23.5 ps on 10 endpoints and hold at FF by 20.2 ps on 15, and the capture session listed 175 pins (103 lines
at SS, 175 at FF): 152 data pins, 94 chain inputs and 32 tile-cache write data pins, 215 of the lines in the ring
node.

* 16 clock leaf buffers moved, 19 to 54 um each, all of them leaves of lane clock gates' trees (``select_clk`` and
  ``partial_clk`` of lanes 1, 2, 3, 5, 6, 9 and 12). Most of them sat at x = 105.2 um, against the halo of the
  second cache column, with their registers east of the column.
* ``repair_design`` found 28 slew violations and inserted 30 buffers and resized 2 cells. A probe on r09's route with
  the same commands showed that this alone took the func setup slack at SS from -23.5 to +4.6 ps.
* Hold repair found 68 endpoints under the margin, inserted 58 buffers, and left
  ``u_reorder.mem_req_addr[31]`` at -18.3 ps (RSZ-0064). Setup repair found no violation.
* The capture pass inserted 272 buffers at 170 pins. Five pins were left short, the ``mem_req_addr`` and
  ``mem_req_id`` registers in the reorder unit, whose func setup slack (13.0 to 20.5 ps) allows no buffer.

During the repairs the resizer timed each net it changed without wire parasitics (EST-0027, no estimated
parasitics); the unchanged nets kept the extracted ones. The extraction after the new route is what counts.

ECO route and result
--------------------

The detailed route from the guides took 2 hours 50 minutes for the stage (10,172 s, 33.7 GB peak) on 14 threads. It
left 22,879, 3,129 and 2,310 violations after its first three iterations, 5 from the sixth to the eighth (an M2 short
between ``ring_clk`` and a signal net beside the root muxes, an M2 short near x = 167 um, an M2 spacing fault between
VDD and the clock net of lane 1's ``select_clk`` and three M4 end-of-line keep-outs), and none after the ninth: no
marker, no antenna violation, every net routed, with 706,460 um of wire and 774,749 vias.

Its func timing on the extracted wires was worse than the route it started from:

::

  Setup at SS and hold at FF, with the derates and uncertainty of constraints/zdec_flow.sdc
  tns max -9631.53
  tns min -2471.45
  wns max -119.78
  worst slack min -68.55
  failing max endpoints at SS: 191
  failing min endpoints at FF: 106

* Setup. The worst paths run from ``u_sample.plane_select`` into the lanes' partial sums. On them a buffer that
  ``repair_design`` inserted for a long wire (``wire35910``, BUFx2) drives 56.2 fF with a slew of 308 ps, and the
  next buffer takes 352 ps. The resizer chose it while it timed new nets without wire parasitics (EST-0027 above).
* Hold. The worst misses are inside lane 5, one of the lanes whose leaf buffers moved: the capturing registers'
  clock arrives at 457 ps at FF against 291 ps at the launching register. The leaf moves changed the insertion delay
  below the lane clock gates, and nothing balanced it again.
* Capture hold. The capture session listed 137 pins under the 5 ps margin (137 lines at FF and 21 at SS), worst
  -68.6 ps in lane 5. The ring node, with 215 of the 278 lines before, had 5 left, and ``cfg_flush`` (-36.3 ps
  before) was not among them. 147 of the 158 lines were in lanes 5, 2 and 3, whose leaves moved.

So the ECO was taken out of the chain again: fill reads the detailed route, as in r09, and ``make eco`` runs the ECO
alone. Its next version needs parasitics for the nets that it changes (the resizer's ``detailed_routing`` source, or
global-route estimates), no slew buffer without them, and the insertion delay of a moved leaf balanced to its
neighbours', or the leaf left in place and its wire moved to a higher layer.

Sign-off
--------

``make signoff`` rebuilt fill (641,092 fillers, 166 nets renamed), the final database, whose flow timing equals
r09's (setup -23.5 ps on 10 endpoints at SS, hold -20.2 ps on 15 at FF), the GDS and the hand-off views, and ran
both ``signoff`` runs, each in about 55 minutes. The figures went to ``runs/signoff.csv``.

=============== ========================================================= =========================================
Check           ``zdec`` (func workload)                                  ``zdec-shift`` (shift workload)
=============== ========================================================= =========================================
slack           OPEN: setup -22.8 ps; hold func -13.6, capture -36.3,     OPEN: the same
                shift -36.3 ps
clocks          OPEN: clock pin slew 109.6 ps at TT (at most 60), 79 pins OPEN: the same
electrical      OPEN: slew 0.407 ns at SS (at most 0.32), 64 pins         OPEN: the same
ir              OPEN: VSS 4.12%, VDD 3.84% (at most 2.4%), estimate       FAIL: the pending row matched nothing
every other     PASS (25 checks), N/A: frozen, antenna, levels, faults,   PASS (25 checks), N/A: the same
                record
verdict         SIGNOFF OPEN                                              SIGNOFF FAIL
=============== ========================================================= =========================================

``structure`` now passes, with the reserved ``tex_req_data`` bits under ``[[allow]]``. With the capture exception,
capture hold misses on 97 to 118 endpoints (SS to FF) against r09's 596 to 1,306, and they are the shift mode's
misses: the ring crossing into group 3, worst ``u_ring.snapshot_flush`` into ``u_ring.cfg_flush``. The ``exceptions``
check passed with 19 exceptions covering 29,913 endpoints (r09: 15 and 332).

::

  OPEN  slack        44 of 54 items passed
    fail setup/func/SS: -0.022824 ns, present_block[0]$_DFF_P_/QN to u_sample.raw_samples[55]$_DFF_P_/D; 10 of 18867 endpoints miss
    fail hold/func/SS: -0.013625 ns, mem_req_ready to u_reorder.mem_req_addr[31]$_DFFE_PP_/D; 1 of 18717 endpoints miss
    fail hold/capture/FF: -0.036335 ns, u_ring.snapshot_flush$_DFFE_PP_/QN to u_ring.cfg_flush$_SDFF_PN0_/D; 118 of 24748 endpoints miss
    fail hold/shift/FF: -0.036333 ns, u_ring.snapshot_flush$_DFFE_PP_/QN to u_ring.cfg_flush$_SDFF_PN0_/D; 118 of 18853 endpoints miss

``zdec-shift`` failed only because the pending row for func IR drop, keyed ``zdec:ir:drop/*``, covers every variant
of ``signoff/zdec.toml``, and the shift workload's drop passes, so the row matched nothing there. The row is now keyed
``zd*c:ir:drop/*``, which names ``zdec`` and not ``zdec-shift``. With that key, ``signoff run
--only ir`` passed in ``zdec-shift`` (2 of 2 items) and stayed open in ``zdec`` (the same 4.12% and 3.84%), each in
about 19 minutes with its own ``--out``.

Every miss stands in ``signoff/pending`` with its figure and cause.

Own checks
----------

=================== ======= ===========================================================================================
Step                Result  Figure
=================== ======= ===========================================================================================
floorplan-final     PASS    utilization 47.00%, macros, keep-outs, pins, 16 chains of 508 or 509 flops
slvt-check          PASS    1,501 of 72,861 cells SLVT, 2.06%
shift-hold-SS       FAIL    scan_clk3->scan_clk3 -25.0 ps (96 of 3,152 endpoints); every hop between groups met
shift-hold-FF       FAIL    scan_clk3->scan_clk3 -36.3 ps (115), scan_clk0->scan_clk0 -5.6 ps (2), scan_clk1->scan_clk1
                            -2.4 ps (1); every hop between groups met, at least 1,210.6 ps (1,199.6 at SS)
chain-sim           PASS    16 chains, netlist of the final database, 8,130 bits loaded, captured and unloaded, no
                            mismatch; capture changed 566, 727, 1,052 and 350 flops of groups 3 to 0
reset-xcheck        PASS    no control output unknown after reset
=================== ======= ===========================================================================================

The final database is r09's route with the same fill, so the layout picture of r09 (``runs/images/zdec_final.png``)
stands for it.
