r15: the routed ECO on r14's route
==================================

Run r15 ran the timing ECO (``make eco``, stages ``5_2_eco_place`` and ``5_2_eco``) on r14's detailed route, which
no input of the stages up to detailed route had changed, on 14 threads at commit c89d329, alone on the machine
except for short probes of one to four threads. The ECO's verdict writes ``5_2_eco.odb``: the ECO's route when no
class got worse than in the input route, and a copy of the input route otherwise.

Where the wires came from
-------------------------

The ECO session reads the route's database and the parasitics that a session of its own extracted from it with the
platform's extraction rules (``flow/scripts/eco_test.tcl``). Its func figures on them matched sign-off's of r14 to
within a few endpoints: setup -25.71 ps on 20 endpoints at SS (sign-off: -25.7 on 22), hold -39.72 ps on 173 at FF
(-39.5 on 167), 222 slew violations (220 pins). A net that the repairs change is estimated from its Steiner tree
with the platform's layer RC (``est::set_parasitics_src placement``) until the ECO's own route is extracted.

Two changes before the run
--------------------------

* **Buffer removal stays out of repair_timing.** The first attempt stopped in setup repair with GRT-0703 (no segment
  connects to the pin position) after ``repair_timing`` had removed three buffers: the incremental global route
  lost the segments of a net that a removed buffer joined. ``-skip_buffer_removal`` avoided it.
* **Hold chains on the branch that setup pays for.** ``repair_timing -hold`` puts its buffers at the endpoint, where
  every path into it pays for them. The port registers of ``mem_req_id`` and ``mem_req_addr`` kept 9 to 20 ps of
  setup slack at their D pins, too little for one buffer, while the hold path from ``mem_req_ready`` entered their
  last gate on a pin with about 90 ps. ``mend_hold_branches`` (``flow/scripts/eco_mend.tcl``) walks each miss's
  worst hold path back from the endpoint, up to 12 input pins, and puts a chain of HB4xp67 delay cells (about 27 ps
  at FF, 50 at SS), topped up with BUFx2, in front of the first pin whose setup slack at SS pays for all of it at
  1.1 times the SS delay with 10 ps kept; where none does, in front of the pin that pays for most. The misses of
  the capture session come from another mode, so each endpoint's need is cut by the gain in the func session's hold
  slack since the start of the ECO. Where the func session times no hold path to a pin, as on the ring's crossings
  into ``clk`` that only the scan modes time, the chain goes in front of the endpoint. Tried on r14's final database
  with its sign-off parasitics, before any other repair, it mended 389 of 393 func endpoints under 5 ps, 3 of them
  in part.

ECO repairs
-----------

The repairs ran in 584 s (3.1 GB peak).

* ``repair_design``: 35 slew violations, 40 buffers inserted, 2 cells resized.
* ``repair_timing -setup``: 18 endpoints; 18 cells resized (3 up, 15 to a faster threshold voltage) and 1 pin swap;
  setup at SS from -25.71 to -2.20 ps (``u_reorder.u_return_gate`` ENA).
* ``repair_timing -hold`` (5 ps margin): 396 endpoints under the margin, hold at FF from -39.72 to -19.83 ps
  (``mem_req_addr[31]``), RSZ-0064 on the rest.
* Branch chains: of the 33 func endpoints still under 5 ps, 11 took 13 cells; 22 were left, every one a
  ``mem_req_id`` or ``mem_req_addr`` register with no pin on its path whose setup slack pays for one cell. Of the
  173 capture pins, 80 took one cell each, 76 needed nothing after the gains, and 17 were left, all ``mem_req_id``
  and ``mem_req_addr``.
* In all 541 cells were added and 18 resized. With the 72,156 unchanged cells locked, ``detailed_placement`` moved
  485 cells by 15.8 um at most; the incremental global route rerouted 826 nets and left 1,112 nets to the detailed
  router.

The estimated func figures after the repairs were setup -2.20 ps at SS and hold -15.25 ps at FF.

``mem_req_id[3:5]`` show why these registers are not the ECO's to mend. After the repairs their worst hold path at
FF enters the last gate through the same pin as the worst setup path at SS (``_086664_/B``): setup 8.6 ps and hold
-16.7 ps there (on the ECO's placed database, every net estimated from its placement) add up to less than zero, so
no delay on that path mends hold without failing setup. On r14's sign-off parasitics their clock arrives 55 ps after
the port reference register at FF and 11 ps after it at SS, with the derates taken out (416.9 against 325.0 ps at FF
and 565.6 against 613.6 ps at SS with them). The gap shrinks at the slow corner because more of their clock path is
wire, whose delay is the same at every corner: the line of their leaf driver
``clkbuf_leaf_33_g_group_clock[0].u_clock_mux.clk_out_regs``, which drives 5.5 fF, takes 72 ps at FF on the sign-off
parasitics (80 ps at SS on global-route wires, r14's record), nearly all of it the wire into the driver, while the
reference's path is mostly cells. The remedy is the tree stage's: clock the port registers on a path like the
reference's.

ECO route
---------

``flow/scripts/eco_route.tcl`` runs ``detailed_route`` on the ECO's database, in which every unchanged net keeps its
wires and the 1,112 changed nets have none. The first attempt stopped in its third iteration, 70 minutes in, with
DRT-1231 on two pins of unchanged registers beside new cells (``u_sample.g_lane[0].u_plane_eval.depth[21]`` and the
same register of lane 2, D). The stage's retry took the wires off those two nets and started the route again; the
router does not keep what the stopped attempt had routed, so the retry began again from the ECO's database.

========= ============== ============== ===================
Iteration First attempt  Retry          r14 full route
========= ============== ============== ===================
0         3,025          3,759          22,107
1         740            1,465          3,066
2         DRT-1231       1,398          2,321
========= ============== ============== ===================

The first two iterations took 32 and 36 minutes, as long as the first two of r14's full route (28 and 48 minutes)
with a tenth of its nets to route, so on this block the incremental route costs about as much time as a route from
the guides. After the first attempt's iteration 0 the router's table gave most of its 3,025 violations as shorts
(395 on M3, 261 on M5, 239 on M2), metal spacing (527 on M2) and end-of-line keep-outs (234 on M3, 189 on M2).

The retry then dropped to 737 violations in its fourth iteration (18.6 minutes) and stayed at 730 from the fifth:
the fifth and sixth took 54 and 14 s, every later one under a second, and none changed anything, and the router
ended at its last iteration, 3 hours 18 minutes (11,893 s) after the stage started, with a peak of 36.5 GB.

The 730 markers left
--------------------

``build/zdec/reports/5_2_eco_drc.rpt`` lists them: 486 metal spacing faults on M2, 93 on M1, 38 shorts on M2, 30
end-of-line keep-outs on M2 and 19 shorts on M3, the rest fewer than 20 each. 484 of them name VDD or VSS as one of
the two sources, 454 name a clock net, and 386 both: a clock net's wire against a supply rail, for example ``VSS``
against ``delaynet_17_clk`` on M2 at (26.06, 217.09) um. Of the 513 signal nets named, 329 kept their wires from
r14's route in the ECO's database (231 of them clock nets) and 66 were routed by the ECO; 225 carry a non-default
rule (the tree's double spacing). So most markers sit on wires that the ECO did not touch and that r14's route left
clean, and on which sign-off's DRC of r14 passed. A reading, not yet tested: the router judges the kept wires of the
clock nets otherwise than when it drew them (for example under their non-default rule's double spacing), and since
those wires are kept it neither rips them up nor counts them mended. Two remedies to try: take the rule off every
net that keeps its wires before the ECO route (the rule steers the router only), or take the wires off the clock
nets beside the new cells and let them be routed again.

The first was tried on the rejected route itself, in a scratch session outside the flow: ``read_db`` of
``5_2_eco_rejected.odb``, ``setNonDefaultRule NULL`` on the 374 nets that carry the tree's rule (``CTS_NDR_0``),
and ``detailed_route`` with the stage's options on 12 threads. The router's first iteration ended with no violation,
and the route took 1,159 s (19 minutes, 29.4 GB peak). The session did not write its database, so that route was
neither extracted nor judged. ``flow/scripts/eco_route.tcl`` now takes the rule off every net before its route;
the ECO route with that change has not run.

Verdict
-------

The stage's verdict (``build/zdec/reports/5_2_eco_verdict.rpt``), from the flow's func session and the capture and
shift sessions on parasitics extracted from each route (setup at SS and FF, hold at SS and FF, failing endpoints in
brackets, the SDC read after the parasitics):

=================== ================== ==================== =========================
Class               r14 route          ECO route            Change
=================== ================== ==================== =========================
Func setup SS       -25.71 ps (20)     -12.46 ps (19)       better
Func setup FF       +126.07 ps         +124.15 ps           met in both
Func hold SS        -20.34 ps (12)     +1.05 ps (0)         met
Func hold FF        -39.72 ps (173)    -16.81 ps (15)       better
Capture hold SS     -15.10 ps (71)     +11.44 ps (0)        met
Capture hold FF     -36.33 ps (100)    -13.26 ps (9)        better
Shift hold SS       -15.10 ps (71)     +11.44 ps (0)        met
Shift hold FF       -36.33 ps (100)    -13.26 ps (9)        better
Max slew            222 violations     10 violations        better
Max capacitance     0                  0
Router markers      0                  730                  worse
Antenna violations  0                  0
=================== ================== ==================== =========================

Every timing and electrical class got better, and the router markers got worse, so the verdict rejected the ECO:
``5_2_eco.odb`` is a copy of r14's route, and the ECO's own route is kept beside it as ``5_2_eco_rejected.odb``. The
layout picture of that rejected route, drawn by ``flow/scripts/final_image.tcl`` from it, is
``runs/images/zdec_r15_eco_route.png``. Fill still reads ``5_2_route.odb``: the ECO goes into the chain once its route
is clean and no class is worse, and ``make eco`` runs it alone until then. Sign-off was not run on r15, since the
verdict kept r14's route; r14's sign-off figures stand in ``signoff/pending`` and the README.

With the pending rows of this commit, ``signoff run signoff/zdec.toml --only slack,electrical`` (its own ``--out``,
three cores) on r14's final database, the one that fill builds from the kept route, gave ``OPEN`` for both checks:
slack 44 of 54 items passed, electrical 10 of 19, each miss under its pending row, with the same figures as r14's
sign-off (setup -25.709 ps on 22 endpoints, hold -39.518 ps on 167 at FF, slew 220 pins at SS). The verdict that
r14 left as expected after its two stale rows went is so measured for ``zdec``'s slack and electrical checks; the
other checks and ``zdec-shift`` were not run again.

The figures of the ECO route rest on a route with 730 markers, the SRAMs' typical-only views and the flow's derates,
so they are estimates of what a clean ECO route would give, not sign-off figures. What is left lies at the
``mem_req_ready`` port registers: the flow's report on the ECO route (``5_2_eco_timing.rpt``) gives its five worst
setup paths from ``mem_req_ready`` into ``mem_req_addr[10]``, ``[14]``, ``[12]``, ``[28]`` and ``[25]`` (-12.5 to
-7.9 ps), its five worst hold paths into ``mem_req_id[3:5]`` and ``mem_req_addr[0]`` and ``[2]`` (-16.8 to
-8.6 ps), and the capture session's 9 failing endpoints are all ``mem_req_id`` and ``mem_req_addr``. Their setup
and hold windows are the tree's to widen, as above.
