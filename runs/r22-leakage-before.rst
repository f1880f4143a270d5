r22: release 1.1's power by group and leakage at SS, before the threshold-voltage swap
======================================================================================

Run r22 measured release 1.1's final database (r20) before the swap of release 1.2. The TT figures are r20's
sign-off runs (``signoff/zdec_1_1.toml``, both workloads). The SS figures come from two power runs at SS,
``signoff run signoff/zdec_power_ss.toml --only power -D config=zdec_1_1`` with ``-D workload=func64`` and with
``-D workload=shift -D suffix=-shift``, on the same database, workloads and SRAM power estimates. Each run ended::

  figures: power_mw=101.1
  SIGNOFF PARTIAL zdec-1.1 (not signed off): 1 passed; not run: lock, design, bench, ...
  figures: power_mw=24.118
  SIGNOFF PARTIAL zdec-1.1-shift (not signed off): 1 passed; not run: lock, design, bench, ...

Power by group
--------------

================== ============= ============= ============= =============
Group (mW)         func TT       shift TT      func SS       shift SS
================== ============= ============= ============= =============
total              55.61         14.45         101.10        24.12
internal           16.51         7.48          62.18         15.95
switching          13.10         6.18          10.32         4.84
leakage            0.101         0.092         2.705         2.634
clock              6.50          2.39          5.23          1.94
sequential         8.15          3.92          6.81          3.39
combinational      14.74         7.44          12.61         6.61
macro              26.22         0.70          76.45         12.19
================== ============= ============= ============= =============

At TT the power runs read copies of the macros' views without their placeholder power groups, and the macros add
the specification's SRAM power estimates, so macro power is an estimate. At SS the runs read the kit's SS macro
views, which keep the placeholder power groups, so the SS macro figure (76.45 mW) and the macros' share of the SS
leakage (1.80 mW) are placeholders, not estimates, and are left out of every leakage figure below.

Leakage of the standard cells
-----------------------------

From each run's ``power/instances.tsv``, the macros left out. Fillers and taps have no leakage in Liberty.

=============================== ========= ========= ========= =========
Leakage (mW)                    LVT       SLVT      all cells macros
=============================== ========= ========= ========= =========
func at SS                      0.784     0.116     0.900     1.805
shift at SS                     0.732     0.097     0.829     1.805
func at TT                      0.082     0.019     0.101     0
shift at TT                     0.075     0.017     0.092     0
=============================== ========= ========= ========= =========

The logic has 71,367 LVT and 1,550 SLVT cells. The SLVT cells (2.1%) carry 13% of the SS leakage. At SS the standard cells leak about nine times their TT
figure. Split by kind at SS in func: buffers 29% (0.260 mW), scan flops 23% (0.210 mW), the clock network's cells
about 7% (0.062 mW, counted by name: tree, delay and balance buffers and clock gates), and the rest of the logic 41%.
Release 1.2's target is at most 0.450 mW in func at SS.

What was not measured
---------------------

The SS runs used the functional workload with one raw miss in 64 requests only, as release 1.1 signs off with. The
macros' leakage is a placeholder of their views and was not judged.
