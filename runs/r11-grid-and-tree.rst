r11: the full M8 and M9 grid, clock gates split at the macro columns, judged at global route
==========================================================================================

Run r11 rebuilt the block from the floorplan on 14 threads with three changes aimed at r10's open classes: a power
grid designed from r10's drop by layer, clock gates split where their registers sit on both sides of a cache column,
and late input port registers moved nearer the mean clock arrival. The shift stage also buffered the ring crossings.
It was judged at global route with ``scripts/mode_timing.tcl`` on global-route parasitics and with
``scripts/ir_estimate.tcl``, and then went on to detailed routing while run r12 tried the tree stage without the
split. The grid and the split both stay.

Power grid
----------

``scripts/ir_layers.py`` split r10's drop by layer from the analysis's own segment currents. Its rebuilt drop came
within 0.29% of the analysis on VDD (26.84 against 26.91 mV) and 0.01% on VSS (28.82 against 28.82 mV), and within
0.31 mV at every one of the 720,495 cell terminals. The table and the grid that follows from it are in
*ZDEC plan*, Power and IR. In short, VSS lost 23 mV in M8 and M9, because each bump fed one 1.6 um strap and the
east edge lies 49 um from the last VSS strap, and VDD lost 14.8 mV in the rails of the short rows between the west
cache column and the metadata macro, which the macro halo had left without an M5 strap.

The grid now has 1.6 um straps on M8 and M9 every 5 um, VDD and VSS alternating, over the whole core, and the core
straps stop 1 um from a macro instead of 2 um. The bump file (``signoff/zdec_bumps.toml``, from
``flow/scripts/bumps.tcl``) went from 24 VDD and 21 VSS feed points to 48 and 42. In the row at y = 215.73 um above
the west column, the M5 stubs now run from 215.71 to 217.37 um and reach all four rails of the short rows.

``scripts/ir_estimate.tcl`` feeds the rail at the bump file's points and gives each cell the power that r10's
sign-off run gave the cell of the same name. On r10's own database it reproduced sign-off exactly
(``Worstcase IR drop: 2.88e-02 V``, 4.12% on VSS). A missing database ends it with ORD-0007 (exit 1).

============================== ============ ======== ======== ==========================
Database                       Power        VDD      VSS      Note
============================== ============ ======== ======== ==========================
r10 final, old grid            48.52 mW     not run  4.12%    same as sign-off
r11 placement, new grid        41.99 mW     0.73%    0.87%    before the tree and repair
r11 after the shift stage      47.75 mW     1.15%    1.11%    global route
============================== ============ ======== ======== ==========================

Scaled to the functional workload's 50.3 mW (the one-in-16 mix that the bench now runs), the last row is 1.21% and
1.17%, against 2.4%. These are estimates, since the SRAM power is the specification's and the views are typical-only.
Global route had no overflow, and M7, whose straps did not change, used 15.61% of its resource.

Clock tree
----------

The tree stage (``flow/scripts/cts.tcl``) cloned a clock gate for every side of a cache column that held its
registers, 29 clones on 108 gates, and placed each gate at the centre of its registers before the tree was built
(``108 clock gates, 29 clones at the macro columns``). At the tree stage, on placement parasitics, the lane groups'
spread at SS fell from 84 and 87 ps (the tree that r10 used) to 53.5 and 47.2 ps.

The first version of the port register step hung each late port register directly on a tree net nearer the mean, up
to eight on a net. It ignored the load that it added, and it was stopped at the tree stage. The version that ran
moves late ungated input port registers in clusters of up to eight behind a buffer of their own:
``input port registers: 880, 56 moved behind 7 buffers; clk mean at SS 599.5 ps``.

Judged at global route
----------------------

``mode_timing.tcl`` on the shift stage's database with global-route parasitics (``estimate_parasitics
-global_routing -spef_file``) gave:

======================= ====================== ====================== ==================================
Mode                    Setup SS / FF (ps)     Hold SS / FF (ps)      Worst hold path
======================= ====================== ====================== ==================================
func                    -15.1 (331) / +124.4   -32.2 (424) / -57.3    ``bypass_high`` into ``raw_samples``
                                               (662)
capture                 +290.5 / +564.5        -55.5 (7) / -58.6      ``snapshot_flush`` into
                                               (148)                  ``cfg_flush``
shift                   +169.4 / +564.5        -55.5 (7) / -58.6      the same
                                               (148)
======================= ====================== ====================== ==================================

Register clock pin slew at SS was at most 108.4 ps, with 33 of 8,144 pins over 60 ps (sign-off's limit is 60 ps at
TT). The same script on r10's final database and SPEF gave capture hold -25.0 ps on 97 endpoints at SS and -36.3 ps
on 118 at FF, as sign-off did. It fails on an unknown mode (exit 1).

Func hold at global route is far worse than r10's routed figure (-13.6 ps on up to four endpoints). The split is not
its cause: run r12, with the same tree stage but no clones, judged the same way, missed func hold at FF by -56.7 ps on
438 endpoints (its database before the hold stages). In both runs the worst paths end on lane registers whose clock,
on global-route wires, arrives far later than the tree stage estimated on placement wires. In r11 the three clones
west of the second cache column are group 1 sinks among group 0 registers, so the tree builder fed them, and the
sampler's slice gate beside them, from a group 1 leaf that crosses the column. That leaf took 107.4 ps at FF with its
input wire, and the 516 registers below the slice gate were clocked 431 to 450 ps at FF against a group mean of
393 ps. In r12 the late registers are lane 2's, on the leaf that r10 already reported for clock slew. Whether the
global-route estimate of these clock wires holds after routing is what r11's detailed route shows below.

Func setup failed at global route on the input port paths of ``smp_ready`` and ``mem_rsp_data``. r12, which moved only
eight port registers (none of the sample outputs), failed the same paths (-13.5 ps on 245 endpoints), so the move is
not the cause. The flow's own report on the same database, in the session that built it, gave -0.24 ps on 3 endpoints.
The judge reads the SDC afresh with the SPEF that the session wrote, and its port budgets count from the reference
register that the SDC then picks, so the two differ on port paths by about 13 ps.

The clock gate split did what it was for. Register clock pins over 60 ps at SS fell from 155 (r12, worst 236.1 ps) to
33 (worst 108.4 ps), and r10's routed database had 116 (worst 112.3 ps).

The ring crossing ``snapshot_flush`` into ``cfg_flush`` kept its capture and shift hold miss, because the shift stage
told a crossing by the module name (``u_ring``), and both registers are in ``u_ring``, one on each clock.

Detailed route
--------------

Detailed routing started from the shift stage's database on 14 threads while r12 and a CI rehearsal shared the
machine, so its first iteration took 56 minutes (r09: 26). The router's counts followed r09's closely:

========= ============== ===========
Iteration r11 violations r09
========= ============== ===========
0         22,151         22,043
1         3,054          3,065
2         2,405          2,258
3         117            120
4         41             14
========= ============== ===========

The router went on past its fourth iteration (r09 reached 0 in its fifth) after this record was written, so r11 has
no finished route, routed timing, extraction or sign-off, and whether the late lane clocks of the global-route estimate hold after routing is still open. The next
run takes the split clock gates, the setup-aware port register move and the ring crossing test from the clock tree on.
