r19: stronger launching registers in the routed ECO, and a verdict that keeps a met class
========================================================================================

Run r19 started from r18's routed database (the stages up to detailed route kept their stamps) and ran the routed
timing ECO again with two changes, then ``make signoff`` on 14 threads (``SIGNOFF_CORES=12``, ``--record``).

The last miss of r18
--------------------

r18's sign-off left one setup miss at SS, -1.681 ps on ``g_tile_cache[6].u_tile_cache.u_macro/wd_in[4]``. A session
on r18's second-round database with its extraction at SS (``report_checks -format full_clock_expanded``) showed where
the path spends its time::

  641.85 ^ u_decoder.buffer_count[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_SL)
  16 loads  12.71 fF  slew 140.92  delay 107.07  748.91 ^ .../QN
  12 loads            slew  89.77  delay  73.62  824.41 ^ _053720_/Y (AND2x2)
  ...
  43 loads  42.31 fF  slew 121.15  delay  71.03 1056.55 ^ place18463/Y (BUFx5)
  wire 53.94 ps to place18462/A
  62 loads  52.83 fF  slew 126.53  delay  60.84 1171.33 ^ place18462/Y (BUFx6f)
  wire 45.18 ps to _057921_/A2 (AO21x2)
  ...
  1467.52 data arrival, 1465.83 required: slack -1.68

The launching register is the weakest scan flop, and its clock-to-output with 16 loads takes 107 ps. Two more paths
through the same QN had +0.51 and +2.11 ps. The same session tried each stronger drive of the register in place,
with the extracted parasitics of its nets kept (the pins keep their names):

============== ================================ ================================
Master          worst setup through QN, SS       worst hold of what it launches, FF
============== ================================ ================================
SDFHx1 (r18)    -1.68 ps                         28.23 ps (``second_tag[1]/SI``)
SDFHx2          +21.37 ps                        21.08 ps
SDFHx3          +21.01 ps                        22.50 ps
SDFHx4          +52.30 ps                        8.97 ps
============== ================================ ================================

SDFHx2 and SDFHx3 drive alike and SDFHx4 far better at this load: in the SLVT SS Liberty, QN's rise delay at the
table's third input slew and about 12.7 fF reads about 104 ps for SDFHx1, 84 for SDFHx2, 82 for SDFHx3 and 59 for
SDFHx4 (interpolated between the 11.52 and 23.04 fF columns), and the faster edge also speeds the gates behind it.
Neither round's ``repair_timing -setup`` had resized the register. The third round probed in r18 had instead
swapped the pins of ``_057921_``, a gate of the 62-load net ``net18462``; that net was then routed again, its wire
to the gate's new pin took 61.21 ps in place of 45.18 ps, and the path ended at -22.63 ps. A repair that touches a
net of 40 to 60 loads moves its whole route.

The changes
-----------

* **Launching registers** (commit 621494c, ``flow/scripts/eco_launch.tcl``). In every round, before the resizer's
  setup repair, each register that launches a path under 10 ps of setup at SS is tried in each stronger drive of its
  own cell and threshold voltage, and takes the smallest one that brings every path through its outputs to 10 ps,
  or else the one that gains most, while the paths that it launches keep the repairs' hold margin (5 ps) at each
  fast corner of the round. The round's route then routes the register's nets again. A third round, on the second
  one's extraction, joined the chain, and fill reads it.
* **The verdict** (commit 66ccb3e). The second round at 621494c met every class and was rejected (below). A class
  now counts as worse only when its worst slack falls below both its old worst and 1 ps, or when it fails on more
  endpoints. A round whose input has no miss in any class keeps that input as it is. ``tests/eco_verdict.tcl``
  (commit 751173d, in CI) feeds the verdict the figures of four routes and checks each outcome; it fails on a copy
  of ``eco_mend.tcl`` whose reserve is 100 ps (the r19 second round is then rejected) and on the verdict of 621494c.

The rounds
----------

**At 621494c.** The first round resized two registers before its setup repair::

  u_decoder.buffer_count\[0\]$_SDFF_PN0_: SDFHx1_ASAP7_75t_SL to SDFHx4_ASAP7_75t_SL, setup through its outputs -32.92 to 23.18 ps at SS, hold of the paths it launches 28.08 to 8.81 ps
  u_request.queue_head\[2\]$_SDFF_PN0_: SDFHx2_ASAP7_75t_SL to SDFHx4_ASAP7_75t_SL, setup through its outputs -25.54 to 11.35 ps at SS, hold of the paths it launches 32.43 to 19.15 ps

(-32.92 ps is the path after the round had driven its port clock nets again and run ``repair_design``; the
input route's worst was -25.71 ps.) The round's
estimate ended at setup -2.77 ps and hold -1.78 ps; its route left setup -4.53 ps on 4 ``return_data`` registers,
hold -0.40 ps at FF on one endpoint and 2 slew pins, as r18's first round did (-4.08 ps on 3, -0.50 ps, 2). The second
round resized ``u_decoder.buffer_count[1]`` (SDFHx1 to SDFHx2, 4.70 to 24.64 ps), delayed the clock of 25 registers
on 8 clock nets (``eco_skew.tcl``), put the two far loads of ``_007748_`` behind a buffer and inserted 16 hold buffers
and 6 branch cells: 73 cells added, 6 resized or moved, 162 nets routed again (734 s in ``detailed_route``: 448
markers, then 28, 16 and 0). Its estimate ended at setup +1.98 ps and hold +1.26 ps, and its route at::

  after    func setup    SS       3.01 ps      0 failing
  after    func hold     FF       0.28 ps      0 failing
  after    capture hold  FF       3.25 ps      0 failing
  after    max slew                  0 violations
  ECO rejected, 5_2_eco2.odb is a copy of the input route 5_2_eco.odb:
    hold_capture: worst 3.25 ps on 0 failing endpoints, was 3.53 ps on 0
    hold_shift: worst 3.25 ps on 0 failing endpoints, was 3.54 ps on 0

Every class was met, and the verdict rejected the round because two met classes had lost 0.28 ps. The third round
then started the same edits again on the same input; it was stopped, and the verdict was changed.

**At 66ccb3e.** All three rounds ran again through the chain. The first and second gave the figures above to the
hundredth of a ps, and the second was accepted. The third found no miss in its input and kept it (248 s and 247 s).

======================== ================ ================ ================ ================
Figure (flow extraction)  detailed route   first round      second round     r18 (two rounds)
======================== ================ ================ ================ ================
func setup, SS            -25.71 ps (20)   -4.53 ps (4)     +3.01 ps         -1.68 ps (1)
func setup, FF            +126.07 ps       +132.33 ps       +133.41 ps       +133.48 ps
func hold, SS             -20.34 ps (12)   +1.54 ps         +0.93 ps         +1.36 ps
func hold, FF             -39.72 ps (173)  -0.40 ps (1)     +0.28 ps         +0.45 ps
capture and shift, SS     -15.10 ps (71)   +6.18 ps         +7.19 ps         +7.04 ps
capture and shift, FF     -36.33 ps (100)  +3.53 ps         +3.25 ps         +3.61 ps
max slew                  222 violations   2 violations     0 violations     0 violations
router markers            0                0                0                0
======================== ================ ================ ================ ================

The pending list's last row (setup, func SS) was removed before ``make signoff``, on the second round's verdict.

Sign-off
--------

Fill, the final stage, the GDS, the hand-off views, then both ``signoff`` runs side by side and our own checks
(``make THREADS=14 SIGNOFF_CORES=12 signoff SIGNOFF_ARGS=--record`` at 4efebff, about 32 minutes from fill to the
verdict)::

  SIGNOFF PASS zdec: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS zdec-shift: 29 passed; not applicable: frozen, antenna, levels, faults, record
  signoff: 8 passed, 0 failed

=============================== ============================== ==============================
Figure (``signoff``)             r18                            r19
=============================== ============================== ==============================
setup, func SS                   -1.68 ps (1)                   +3.13 ps (``mem_req_ready`` to ``mem_req_id[5]``)
setup, func TT and FF            +88.1 and +133.0 ps            +87.2 and +132.95 ps
setup, capture and shift         met                            met (+134.8 ps worst, shift SS)
hold, func SS / TT / FF          +0.98 / +1.54 / +0.55 ps       +1.05 / +0.64 / +0.36 ps (``mem_req_addr[24]``)
hold, capture and shift          met (+3.6 ps worst, FF)        met (+3.25 ps worst, FF, ``return_data[89]/SI``)
data slew                        none over (312.3 ps at SS)     none over (311.3 ps at SS, limit 320)
clock pin slew, TT               met                            45.995 ps worst (limit 60)
power, func and shift            50.65 and 14.43 mW             50.65 and 14.43 mW
IR drop, func VDD and VSS        1.43% and 1.24%                1.43% and 1.24%
IR drop, shift VDD and VSS       0.49% and 0.46%                0.49% and 0.46%
cell area                        9,226.5 um2                    9,226.0 um2
=============================== ============================== ==============================

The setup and hold figures at the macros, power and IR rest on the SRAMs' typical-only views and are estimates. The
worst setup and hold endpoints above are registers fed from ports, not macro pins. Our own checks all passed:
floorplan (final database), SLVT share (1,537 of 72,783 cells, 2.11%), shift hold at SS and FF by hop and inside
each group (worst +3.3 ps at FF, group 0; table in ``doc/integration.rst``), the chain simulation on the final
netlist (8,130 bits shifted through, no mismatch) and the four-state reset check. ``runs/signoff.csv`` was renewed
by this run (``--record``); the IR maps (``make ir-maps``) and the pictures were drawn again from its database, and
the README's picture came out the same, byte for byte.

Then, at commit 3657a8d (which adds only the recorded ``runs/signoff.csv``), ``signoff run signoff/zdec.toml
--release`` and its shift variant ran side by side on the same database (``-j 6`` each, output folders of their own,
about 27 minutes)::

  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS zdec: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS zdec-shift: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.0 is declared on this run (``doc/release-1.0.rst``).

The layout picture of r19's final database is ``runs/images/zdec_r19_final.png``.

Weaknesses
----------

* The register's stronger drives are timed with its nets' extracted parasitics kept, not with the new pin shapes;
  the route then draws them again.
* The verdict's reserve of 1 ps lets a met class give up slack down to 1 ps in a later round.
* A round that finds no miss keeps its input, capture pins under the repairs' 5 ps hold margin included (capture
  hold at FF is +3.25 ps in the flow's extraction).
* The skew step's delays are still constants from estimated wires (26 and 14 ps).
