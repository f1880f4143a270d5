r09: the first full pass to GDS and sign-off
============================================

Run r09 took the frozen RTL (commit 9e744f9) from the clock tree database of r08 through global route, the two hold
stages, detailed route, fill, the final database, the GDS and the hand-off views, and then ran ``make signoff``. The
flow is at commit 72289d3 (the stages up to detailed route ran at a5ee58d and f10b283, whose scripts for those stages
are the same). Synthesis, placement and the clock tree were not run again, since none of their inputs changed. Global route to
detailed route ran on 14 threads, and fill, the final stage and the hand-off views on 12.

Changes since r08
-----------------

* **Ring balance.** r08 matched the ring tree's full arrival from ``ring_clk`` to the groups' from ``clk``. A probe on
  r08's global-route database showed that this left the ring tree 157 ps later than group 3's below the two root
  muxes at SS (450 against 294 ps), and in the shift mode the ring flops were clocked 238 ps after the group 3
  register that the port budgets count from. In the test modes one path from ``scan_clk3`` feeds both muxes, so the
  insertion below them is what must match. ``global_route.tcl`` now adds ring root buffers until that insertion is
  within 10 ps of group 3's. It took 7 buffers (r08 had 17), and left the ring at 283.4 ps against 288.7 ps at SS.
* **Layer capacity.** The hold stages and the ECO ran their incremental routes with the uniform adjustment of
  ``set_layers`` (0.25), while the full route had 0.45 on M2, 0.35 on M3 and 0.15 on M6 and M7. All of them now
  source ``flow/scripts/route_capacity.tcl``. The incremental routes of this run reported no congestion (GRT-0116),
  where r08's had.
* **Port stage.** It mended only macro pins. It now takes every register or macro pin whose worst hold path at FF
  starts at a data port, while that pin's setup slack at SS keeps 25 ps.
* **Resets in the test SDC.** ``rst_n`` and ``ring_rst_n`` now get the func treatment in capture and shift: a 1 ns
  bound and no hold check. These were the worst shift-mode misses of r08 (-130 and -50 ps).
* **SDC after extraction.** ``at_mean_arrival`` picks each port's reference register when the SDC is read. The port
  stage read it ahead of the global-route parasitics and counted ``smp_ready`` from a register about 50 ps later than
  the mean, which showed as a -9.5 ps setup miss on the 513 output enables. The final and ECO stages now read the SDC
  after the SPEF.

Global route and hold stages
----------------------------

Global route converged with no overflow at 24.16% of the resources, with 843,024 um of wire. The group means lay
within 9.5 ps at SS and 18.4 ps at FF. After two passes of setup repair, with global-route parasitics, setup at SS
missed by 1.7 ps on 17 endpoints and hold at FF by up to 28.9 ps on 170.

The port stage inserted 4 buffers. After it, a probe grouped the 158 hold misses at FF: about 100 register-file and
tile-cache write data pins fed from internal registers, 48 chain hops, 3 ``scan_in`` inputs and 4 others. The shift
stage inserted 162 buffers at scan inputs (120, 32, 7 and 3 in four rounds), and shift-mode hold then missed on 51
endpoints at SS and 185 at FF, worst -47.5 ps (r08: 163, 274 and -208 ps). ``signoff --early`` on the shift stage's
database passed its four checks (placement, exceptions, constrained, sdc) with the new test SDC.

Detailed route
--------------

Detailed routing on 14 threads took 2 hours (7,190 s) with a peak of 33 GB, and finished clean: no router marker, no
antenna violation, and every net routed. It left 704,925 um of wire and 768,485 vias.

=========== ======== ==================
Iteration   Minutes  Markers after it
=========== ======== ==================
0           26       22,043
1           31       3,065
2           28       2,258
3           17       120
4           7        14
5           5        0
=========== ======== ==================

Final database
--------------

Fill placed 641,092 filler cells and renamed 166 nets that shared a cell's name. The final stage's own timing, on
extracted parasitics with the flow SDC, missed setup at SS by 23.5 ps on 10 endpoints (``present_block`` into the raw
sample registers) and hold at FF by 20.2 ps on 15 (``scan_in`` into chain inputs, which only the flow SDC times in
func). The group means lay within 11.9 ps at SS and 18.7 ps at FF, and the ring tree's mean was 386.7 ps at SS
against 520.7 to 532.6 ps for the groups. The design area is 23,554 um2 at 53% of the core, with 79,417 cells other
than fillers, of which 19,510 are repair buffers and 966 clock buffers (``reports/6_final_area.rpt``).

::

  Setup at SS and hold at FF, with the derates and uncertainty of constraints/zdec_flow.sdc
  wns max -23.49
  worst slack min -20.21
  failing max endpoints at SS: 10
  failing min endpoints at FF: 15

.. image:: images/zdec_final.png

Routed ECO, tried beside the sign-off runs
-------------------------------------------

The ECO stage (``flow/scripts/eco.tcl``, not in the chain to fill) ran for the first time, on a copy of the routed
database in ``build/zdec-eco`` with 3 threads, while both sign-off runs went on. With the SDC read after extraction it
saw the same misses as the final stage (setup -23.5 ps on 10 endpoints, hold -20.2 ps on 15). Its hold repair found
67 endpoints within the 5 ps margin, inserted 37 buffers and stopped with RSZ-0064, and its setup repair swapped the
threshold voltage of 4 cells. It then rerouted 245 nets. Detailed routing of the whole block started again from track
assignment, and 48 minutes into the stage the kernel's out-of-memory killer stopped it (17 GB, with both sign-off
runs holding the rest), so the ECO has no result yet.
