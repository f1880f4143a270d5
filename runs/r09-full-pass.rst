r09: the first full pass to GDS and sign-off
============================================

Run r09 took the frozen RTL (commit 9e744f9) from the clock tree database of r08 through global route, the two hold
stages, detailed route, fill, the final database, the GDS and the hand-off views, and then ran ``make signoff``.
Global route ran at commit a5ee58d, the hold stages and detailed route at f10b283, and fill, the final stage and the
hand-off views at 72289d3; no later commit changed a stage's inputs. Synthesis, placement and the clock tree were not
run again, since none of their inputs changed. Global route to detailed route ran on 14 threads, and fill, the final
stage and the hand-off views on 12.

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

The port stage inserted 4 buffers. After it, a probe grouped the 158 hold misses at FF: 103 tile-cache write data
pins (``wd_in``) fed from internal registers, 48 chain hops, 3 ``scan_in`` inputs and 4 others. The shift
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

Sign-off
--------

``make THREADS=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record signoff`` built the fill, final, GDS and hand-off steps and
started both ``signoff`` runs side by side. The func run stopped at once: both sub-makes checked the flow stamps at the
same moment and wrote the same temporary file, so one ``mv`` failed. The stamps now go through temporary files named
by each shell (commit 99aefd4), and the func run was started again by hand with ``make signoff-func SIGNOFF_CORES=6
SIGNOFF_ARGS=--record`` while the shift run went on. The recipe then stopped before our own checks, because the shell's
``-e`` had dropped both runs' status files. Our own checks are now ``make signoff-own``, and they ran that way. So
``make signoff`` went from the routed database to the end, but in three pieces.

Each run took about 58 minutes on six cores. The figures went to ``runs/signoff.csv``.

=============== ======================================================= =========================================
Check           ``zdec`` (func workload)                                ``zdec-shift`` (shift workload)
=============== ======================================================= =========================================
structure       FAIL: 38 unread inputs                                  FAIL: the same
slack           FAIL: setup -22.8 ps, hold -13.6/-50.4/-36.3 ps         FAIL: the same
clocks          FAIL: clock pin slew 109.6 ps at TT (at most 60)        FAIL: the same
electrical      FAIL: slew 0.407 ns at SS (at most 0.32), 64 pins       FAIL: the same
ir              FAIL: VSS 4.12%, VDD 3.84% (at most 2.4%), estimate     PASS
every other     PASS (24 checks), N/A: frozen, antenna, levels, faults   PASS (25 checks), N/A: the same
=============== ======================================================= =========================================

The passing checks include the bench (19 runs), coverage, mutants, gate-level simulation on both netlists,
equivalence, crossings, placement, macros, the grid, routing, DRC (98 of the die's 486 windows), LVS, parasitics,
corners, constraints, exceptions and power (48.5 mW in the func workload and 14.3 mW in shift, estimates on
typical-only SRAM views).

::

  FAIL  slack        44 of 54 items passed
    fail setup/func/SS: -0.022824 ns, present_block[0]$_DFF_P_/QN to u_sample.raw_samples[55]$_DFF_P_/D; 10 of 18867 endpoints miss
    fail hold/func/SS: -0.013625 ns, mem_req_ready to u_reorder.mem_req_addr[31]$_DFFE_PP_/D; 1 of 18717 endpoints miss
    fail hold/capture/FF: -0.039398 ns, u_sample.g_lane[13].u_plane_eval.depth[19]$_DFF_P_/QN to
         u_sample.g_lane[7].u_plane_eval.partial_sum[27]$_DFF_P_/SI; 1306 of 27119 endpoints miss
    fail hold/shift/FF: -0.036333 ns, u_ring.snapshot_flush$_DFFE_PP_/QN to u_ring.cfg_flush$_SDFF_PN0_/D; 118 of 18853 endpoints miss
  FAIL  clocks       27 of 30 items passed
    fail slew/func/TT: 109.55 ps (at most 60), u_sample.g_lane[2].u_plane_eval.slope_y[9]$_DFF_P_/CLK; 79 of 8130 pins over
  FAIL  ir           0 of 2 items passed
    fail drop/VSS: 4.1166 % (at most 2.4), 28.8 mV at output8948 (173.799, 96.66)
    fail drop/VDD: 3.8449 % (at most 2.4), 26.9 mV at clkbuf_2_1_0_g_group_clock[0].u_clock_mux.clk_out_regs (34.452, 215.73)

The 38 unread inputs are bits 63 to 26 of ``tex_req_data``, which the interface reserves and ignores. They are now
listed under ``[[allow]]`` in ``signoff/zdec.toml``, and ``signoff run --only structure`` then passed (7 of 7 items).
Every other miss stands in ``signoff/pending`` with its figure and cause, and each is the next work:

* Setup (10 endpoints, ``present_block`` into the raw sample registers) and func hold (``mem_req_ready`` into
  ``u_reorder.mem_req_addr[31]``) are for the routed ECO.
* Capture hold. The capture mode aligns the four scan clocks, and the group trees are balanced only in func. Sorted
  by the groups of start and end (from ``signoff``'s ``timing/capture/FF/sta.tsv`` and ``reports/chains.txt``), the
  1,306 misses at FF are 750 from group 2 and 361 from group 1 into group 3 data pins, 12 chain hops from group 2 to
  group 1, 104 inside group 3 (68 on the ring crossing, 36 chain hops), 65 from ``scan_en`` into group 1 enables and
  13 from ports. The plan's capture pulses one group a cycle, so the paths between two groups are never exercised
  there, but they have no exception yet, and one needs its written reason.
* Shift hold, on the ring crossing into group 3. Both run on ``scan_clk3`` in shift, while in func the crossing has
  no hold check.
* Clock pin slew at TT on 79 pins. A probe on the final database found the worst pin's leaf buffer
  (``clkbuf_3_4_0`` of lane 2's ``select_clk``) at x = 106 um, driving 12 flops about 40 um away at x = 145 to 153
  um through 19 fF of wire.
* Data slew on 64 pins, which the repair at global route did not see.
* IR drop in the func workload, 4.1% at 48.5 mW.

Own checks
----------

``make signoff-own`` ran our scripts on the final database:

=================== ======= ===========================================================================================
Step                Result  Figure
=================== ======= ===========================================================================================
floorplan-final     PASS    utilization 47.00%, core 172.098 x 259.200 um (1.506), macros, keep-outs, pins, chains
slvt-check          PASS    1,501 of 72,861 cells SLVT, 2.06%
shift-hold-SS       FAIL    scan_clk3->scan_clk3 -25.0 ps (96 of 3,152 endpoints), scan_clk0->scan_clk0 -0.8 ps (1)
shift-hold-FF       FAIL    scan_clk3->scan_clk3 -36.3 ps (115), scan_clk0->scan_clk0 -5.6 ps (2), scan_clk1->scan_clk1
                            -2.4 ps (1)
chain-sim           PASS    16 chains of 508 or 509 flops, netlist of the final database, 8,130 bits, no mismatch
reset-xcheck        PASS    no control output unknown after reset
=================== ======= ===========================================================================================

Every hop between two stagger groups met hold at both corners, with at least 1,199 ps to spare, and each of the 8,146
scan inputs and outputs had a hold check. The misses are inside group 3 (the ring crossing above), on
``mem_req_addr[31]`` in group 0 and on one chain hop in group 1, and they agree with ``signoff``'s shift-mode slack
(-25.0 ps at SS against -25.0, -36.3 ps at FF against -36.3).

The chain simulation on the final netlist shifted 4,138,170 bits in its step test and, in the capture cycle, changed
566, 727, 1,052 and 350 flops of groups 3 to 0, so every chain held its order through the 162 hold buffers of the
shift stage and the 166 renamed nets.

Routed ECO, tried beside the sign-off runs
-------------------------------------------

The ECO stage (``flow/scripts/eco.tcl``, not in the chain to fill) ran for the first time, on a copy of the routed
database in ``build/zdec-eco`` with 3 threads, while both sign-off runs went on. With the SDC read after extraction it
saw the same misses as the final stage (setup -23.5 ps on 10 endpoints, hold -20.2 ps on 15). Its hold repair found
67 endpoints within the 5 ps margin, inserted 37 buffers and stopped with RSZ-0064, and its setup repair swapped the
threshold voltage of 4 cells. It then rerouted 245 nets. Detailed routing of the whole block started again from track
assignment, and 48 minutes into the stage the kernel's out-of-memory killer stopped it (17 GB, with both sign-off
runs holding the rest), so the ECO has no result yet.
