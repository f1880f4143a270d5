r14: clock leaf copies, hold chains in the port and shift stages, and the port reference read on wires
=====================================================================================================

Run r14 rebuilt the block from synthesis on 14 threads at commit 6c2d63b (the scripts up to global route are those of
d48bee2). A first attempt of the same run reached the port stage and was lost with its machine; the rebuild repeated
its figures exactly through global route (the flow's report: setup -8.03 ps on 4 endpoints at SS, hold -23.90 ps on
141 at FF). Three stages after global route were new or changed:

* ``5_1_leaves`` (``flow/scripts/clock_leaves.tcl``) moves register clock pins over 50 ps at SS to a copy of their
  leaf driver at the slow pins' centre, or moves the driver, and splits a leaf whose driver already sits among its
  slow pins into two halves.
* ``5_1_ports`` keeps its buffers at port-fed pins and adds chains of delay cells at failing register pins, each
  sized to the pin's worst miss and cut to what its setup slack at SS pays for (``flow/scripts/hold_chains.tcl``).
* ``5_1_shift`` sizes its chains at scan inputs and ring crossings to the miss in the same way, instead of one buffer
  a round.

Every stage was judged with ``scripts/mode_timing.tcl`` on global-route parasitics written by
``estimate_parasitics -global_routing -spef_file`` (one SPEF, since the kit has one set of extraction rules).

Two findings on the way
-----------------------

**The port reference depends on when the SDC is read.** The flow SDC counts the port budgets from the register nearest
the mean clock arrival (``at_mean_arrival``), which it picks when it is read. The stages read it straight after the
database, before any wire is estimated, so the pick is made on wires of no length. In the first version of the leaf
stage the flow's own report gave setup -60.7 ps on 811 endpoints, all of them ``smp_ready`` paths timed from a register
clocked at 716.0 ps at SS against a mean near 600 ps. The judge, which reads its parasitics before the SDC as sign-off
does, gave the same database -42.3 ps on 244, on other paths. Read in that order on the global-route database, the
flow's SDC gives setup -5.6 ps on 170 endpoints and hold -22.1 ps on 136 at FF, close to the judge's -7.2 ps and
-22.6 ps. Since this run the stages after global route estimate the wires first (``read_routed_constraints``). The
stages before it (tree and global route) still read the SDC on placement or no wires, and their repairs of port paths
count from that pick.

**A full global route after global route undoes the tree's balance.** The first leaf stage routed every net again after
its four moves, as the port stage had been changed to do after GRT-0183 stopped an incremental route twice (r12, and
the port stage on r11's database with 1,212 chain cells). Judged, it lost 35 ps of setup and 32 ps of hold against the
global-route database, on paths far from the moved leaves (``queue_head`` into a tile cache macro at -42.3 ps, port
paths at -54.5 ps at FF): the clock nets are routed anew among nets that the first route did not yet have. Both the
full route and the in-session insertion after it (EST-0104, inconsistent parasitics state, in the port stage that ran
in the same session) were dropped: the three stages route incrementally again, and the leaves are a stage of their
own.

Judged at each stage
--------------------

Func, on global-route parasitics. Failing endpoints in brackets.

======================= ============== ============== ============== ====================
Database                Setup SS (ps)  Hold SS (ps)   Hold FF (ps)   Clock pins over 60 ps
                                                                     at SS (worst)
======================= ============== ============== ============== ====================
5_1_groute              -7.2 (31)      -6.6 (11)      -22.6 (140)    33 (76.1)
5_1_leaves, full route  -42.3 (244)    -39.3 (40)     -54.5 (554)    0 (58.1)
5_1_leaves              -7.6 (19)      -28.6 (36)     -44.9 (222)    0 (56.3)
5_1_ports               -11.8 (28)     -17.1 (26)     -35.7 (49)     0 (56.3)
5_1_shift               -11.8 (28)     -17.1 (26)     -35.7 (49)     0 (56.3)
======================= ============== ============== ============== ====================

Capture and shift gave the same hold figures as each other at every stage:

======================= ============== ==============
Database                Hold SS (ps)   Hold FF (ps)
======================= ============== ==============
5_1_groute              -79.5 (59)     -66.3 (220)
5_1_leaves              -79.5 (73)     -66.3 (299)
5_1_ports               -79.5 (61)     -66.3 (122)
5_1_shift               -3.3 (3)       -26.3 (36)
======================= ============== ==============

The leaf stage logged::

  1 slow clock pins on clknet_leaf_33_g_group_clock\[0\].u_clock_mux.clk_out_regs moved to a copy of ...
  27 clock pins on clknet_leaf_0_u_sample.u_output.g_skid\[0\].skid_clk split in two halves, ...
  16 clock pins on clknet_leaf_17_u_sample.u_output.g_skid\[1\].skid_clk split in two halves, ...
  12 slow clock pins on clknet_leaf_1_u_sample.u_output.g_skid\[1\].skid_clk moved to a copy of ...
  4 clock leaf drivers copied or moved

It took the slowest register clock pin at SS from 76.1 to 56.3 ps, and left none over 60 ps. The split skid leaves
moved the skid registers' clocks, which cost hold on the chain hops between the two skid stages (``g_skid[0]`` into
``g_skid[1]`` SI, -41.5 ps at FF); the port stage's chains mended them. On the shift stage's database 49 endpoints
miss func hold at FF: 43 start at ``mem_req_ready`` or ``mem_rsp_valid`` (38 of them ``mem_req_addr`` and
``mem_req_id``), and 6 are register paths (two of them ``g_skid`` into ``smp_data``). The port stage logged
``38 buffers inserted at port-fed pins`` and ``166 delay cells and buffers inserted at register pins`` (163 pins in
one round, none failing in the second), and the shift stage ``130 delay cells and buffers inserted at scan inputs and
crossing pins`` (105 pins). The ring crossings into group 3, the capture and shift miss since r09, went from -79.5 ps
to met.

What is left at global route is one cause, the port registers' clocks. ``mem_req_ready`` into ``mem_req_id[3:5]`` and
``mem_req_addr[8:9]`` misses hold by up to 35.7 ps at FF, because those registers hang on
``clkbuf_leaf_33_g_group_clock[0].u_clock_mux.clk_out_regs``, whose driver takes 76.8 ps at FF (80.0 ps at SS) into its
load: they are clocked at 460.8 ps at FF against 356.3 ps for the reference register ``u_request.port_tile[21]``. Their
setup slack at SS (25.7 ps) leaves no room for another buffer. ``mem_rsp_data`` into ``return_data`` misses setup by up
to 11.8 ps at SS after the port stage's buffers: those registers sit below a split clock gate (``clock_gate_split_4``)
whose branch arrives 79 ps after the reference at FF, and the port loop's buffers (one a round while setup keeps
25 ps) spent the setup slack that the later wires then took. Both are the tree's (class 3 of the closure plan): the
port registers must be clocked close to the reference, by the tree stage, not mended after it.

Detailed route
--------------

Detailed routing ran from the shift stage's database on 14 threads (a two-thread judge of the shift stage ran
beside it for its first minutes) in 10,084 s (2 hours
48 minutes) with a peak of 35.4 GB, and ended clean: ``router markers 0, antenna violations 0, all nets routed 1``.

========= ============== ===========
Iteration r14 violations r09
========= ============== ===========
0         22,107         22,043
1         3,066          3,065
2         2,321          2,258
3         112            120
4         17             14
5         3
6         0
========= ============== ===========

The flow's own report on the final database (``6_final_timing.rpt``, setup at SS and hold at FF on the extracted
route, the SDC read in the session) gave setup -25.71 ps on 20 endpoints and hold -39.72 ps on 173. The group means of
``clk`` lay 12.1 ps apart at SS and 9.6 ps at FF (``6_final_clock.rpt``).

Sign-off
--------

``make signoff`` ran from the routed database on (fill, final database, GDS, hand-off views, then both ``signoff``
runs side by side on six cores each and our own checks beside them on two threads).

Our own checks on the final database:

====================== ======= ==================================================================================
Check                  Verdict Figure
====================== ======= ==================================================================================
floorplan-final        pass    47.00% utilization, 172.098 x 259.200 um core, every keep-out, orientation and pin
                               side as specified
slvt-check             pass    1,518 of 72,181 cells SLVT, 2.10%
shift-hold-SS          fail    every hop between stagger groups met; inside groups scan_clk3 -15.1 ps on 67
                               endpoints (``u_ring.cfg_meta_base[4]`` SI, the ring crossings again) and scan_clk0
                               -8.9 ps on 3 (``mem_req_id[3]``, a port path)
shift-hold-FF          fail    every hop between stagger groups met; inside groups scan_clk0 -37.1 ps on 17
                               (``mem_req_id[3]``), scan_clk3 -14.4 ps on 78 (``g_skid[0].entry[13]`` SI) and
                               scan_clk1 -3.3 ps on 6 (``g_lane[4]`` SI)
chain-sim              pass    8,130 bits shifted through with no mismatch; capture changed 566, 727, 1,052 and
                               350 flops of groups 3 to 0
reset-xcheck           pass
====================== ======= ==================================================================================

The ring crossings and skid hops that the shift stage mended on global-route wires miss again by up to 15 ps on the
routed wires: the stage's chains were sized to a 2 ps margin on estimated wires, and the routed clocks of group 3 and
the ring moved by more than that.

The two ``signoff`` runs (``--record``, figures in ``runs/signoff.csv``) took about 55 minutes side by side and ended::

  SIGNOFF FAIL zdec (not signed off): 25 passed; failed: ir, clocks; open: slack, electrical; ...
  SIGNOFF FAIL zdec-shift (not signed off): 26 passed; failed: clocks; open: slack, electrical; ...

The ``ir`` and ``clocks`` failures were the stale pending rows themselves (``nothing fails under the pending row
zd*c:ir:drop/*: remove the row``, and the same for ``zdec:clocks:slew/*/TT``): static IR drop and clock pin slew now
pass, and both rows are gone from ``signoff/pending``. Sign-off was not run again after the rows were removed, so the
verdict that this commit would get is OPEN on slack and electrical for both runs, not yet shown by a run.

=============================== ============================ ======================================================
Class                           r10                          r14
=============================== ============================ ======================================================
Static IR drop, func            VSS 4.12%, VDD 3.84%         VDD 1.43%, VSS 1.24% at 50.6 mW (estimate): passes
Static IR drop, shift           passes                       VDD 0.49%, VSS 0.46% at 14.4 mW (estimate): passes
Clock pin slew at TT            109.6 ps, 79 pins over       passes
Setup, func SS                  -22.8 ps, 10 endpoints       -25.7 ps, 22 endpoints (``buffer_count`` into tile
                                                             cache macro 6 write data)
Hold, func                      -13.6 ps SS, 1 to 4          -20.3 ps SS (11), -29.9 ps TT (15), -39.5 ps FF (167)
                                endpoints                    (``mem_req_ready`` into ``mem_req_id``)
Hold, capture and shift         -36.3 ps FF, 97 to 118       -15.1 ps SS (70, ring crossing), -26.8 ps TT (62),
                                                             -37.1 ps FF (101, ``mem_req_ready``)
Data slew over 0.32 ns          64 pins SS, 23 FF            220 pins SS, 80 TT, 87 FF (worst on the scan enable
                                                             tree, ``raw_samples[378]`` SE, 0.398 ns)
Chain simulation                passes                       passes
=============================== ============================ ======================================================

Every timing and IR figure rests on the SRAMs' typical-only views and the specification's SRAM power, and is an
estimate. The layout picture of the final database is ``runs/images/zdec_final.png``.

What is left, by cause:

* The port registers of ``mem_req_ready`` are clocked about 100 ps after the port reference register, by a leaf of
  the port register tree (``clk_out_regs``) that is too heavily loaded for its driver. This is the largest hold miss
  in every mode, and it must be fixed in the tree stage (class 3).
* The ring crossings and skid hops were mended on global-route wires with a 2 ps margin; routed, they miss by up to
  15 ps. The chains need a margin for the change from global-route to routed clocks, or the routed ECO.
* Data slew got worse (220 pins at SS against 64), most of it on the scan enable tree, which the stages after global
  route do not repair; ``repair_design`` on the routed database (the ECO, not in the chain) is the known remedy.
* Setup at SS misses by 25.7 ps on 22 paths into a tile cache macro's write data.
