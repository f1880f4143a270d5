r18: the chain rebuilt from an empty build, and the routed ECO in two rounds
===========================================================================

Run r18 rebuilt every stage from an empty build folder on a new machine, with ``make signoff`` on 14 threads
(``SIGNOFF_CORES=12``, ``--record``) at commit b82d8a2, and then gave the routed timing ECO a second round. The
second round came in two tries: the first (commit deb3756) was rejected by its verdict, and its diagnosis led to two
changes in both rounds (commit f066f37), with which the ECO and ``make signoff`` ran again from the detailed route.

The rebuild
-----------

The stages up to detailed route ran in 31 minutes, detailed routing in 3,714 s (34.4 GB peak; r14: 10,084 s on
another machine), the first ECO round's place stage in 316 s and its route stage in 1,093 s. The router's counts
after each iteration were r14's (22,107, 3,066, 2,321, 112, 17, 3, 0), and the first round's verdict
(``5_2_eco_verdict.rpt``) gave r17's figures to the hundredth of a ps:

======================== ================ ==========================
Figure (flow extraction)  detailed route   first round (r17 and r18)
======================== ================ ==========================
func setup, SS            -25.71 ps (20)   -4.07 ps (4)
func hold, SS             -20.34 ps (12)   +1.54 ps
func hold, FF             -39.72 ps (173)  -2.46 ps (4)
capture and shift, SS     -15.10 ps (71)   +8.14 ps
capture and shift, FF     -36.33 ps (100)  +2.27 ps
max slew                  222 violations   2 violations
router markers            0                0
======================== ================ ==========================

The chain was stopped at fill, the second round (below) was added, and the first round's stage stamps were written
again by hand for the new script text instead of running the stage again: at ``ECO_SKEW=0`` with SS and FF the
parameterised scripts of deb3756 run the same commands as b82d8a2's. The second round's first try was rejected, so
its database was a copy of the first round's, and ``make signoff`` then ran fill, the final stage, the GDS, the
hand-off views and both ``signoff`` runs (27 minutes side by side) on the first round's result:

* ``SIGNOFF OPEN zdec`` and ``SIGNOFF OPEN zdec-shift`` (27 checks passed; open: slack, electrical). This confirms
  that the pending list of b82d8a2 holds every miss.
* The recorded figures in ``runs/signoff.csv`` came out as r17's, digit for digit (setup -0.00498 ns, hold
  -0.002462 ns, 50.6352 and 14.4185 mW), as did IR (VDD 1.4289%, VSS 1.2403% in func).
* Our own checks passed: floorplan, SLVT share, shift hold at SS and FF, the chain simulation and the reset check.

A second round
--------------

The first round repairs on the detailed route's extraction and then routes about 1,100 changed nets, which moves
the misses by a few ps (r17's record). The second round (``5_2_eco2_place``, ``5_2_eco2``) runs the same script
on the first round's result, with every net extracted, and a verdict against that result; fill reads it. Each
round's input, name, corners and skew setting come from its stage's environment (``FLOW_ENV_<stage>`` in
``mk/route.mk``), and ``eco_mend.tcl`` stops when one is missing (seen once, with none set). The second round adds:

* **Useful skew for setup** (``flow/scripts/eco_skew.tcl``). The five ``return_data`` misses carry hold buffers
  from the tree stage, and the ECO's setup repair runs without buffer removal (GRT-0703, r15). A register whose
  setup at SS stays under 8 ps after ``repair_timing -setup`` gets a BUFx4f in front of its clock pin, shared by the
  registers of one clock net, where the hold slack at D less 1.05 times 14 ps keeps 15 ps (the hold margin and 10 ps)
  and the setup of the paths that it launches less 1.05 times 26 ps keeps 8 ps. Hold at SI is left to the hold
  repairs that follow, since a buffer on the scan chain costs no functional setup.
* **TT.** The round times and repairs SS, TT and FF, since r17's sign-off found a hold miss at TT on a scan input
  that SS and FF did not show. The verdict still compares SS and FF.

First try (commit deb3756)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The skew step delayed 24 registers on 8 clock nets (23 ``return_data`` registers and ``buffer_write``; 9 port
registers of ``mem_req_addr`` and ``mem_req_id`` were left, with 8 to 12 ps of hold at D); the step's own
measurement on the estimate:

=================================================== ====== ============ ============
Clock net                                            Pins   SS arrival   FF arrival
=================================================== ====== ============ ============
``clknet_leaf_7_u_reorder.return_clk``               5      +21.6 ps     +12.1 ps
``clknet_leaf_3_u_reorder.return_clk``               5      +27.3 ps     +14.0 ps
``clknet_leaf_4_u_reorder.return_clk``               4      +23.6 ps     +12.8 ps
``clknet_leaf_6_u_reorder.return_clk``               4      +21.6 ps     +11.6 ps
``clknet_leaf_5_u_reorder.return_clk``               3      +22.9 ps     +13.0 ps
``clknet_leaf_2_u_reorder.return_clk``               1      +19.9 ps     +10.5 ps
``clknet_leaf_0_u_reorder.return_clk``               1      +20.3 ps     +11.1 ps
``clknet_leaf_1_g_group_clock[0]...clk_out_regs``     1      +19.1 ps     +10.6 ps
=================================================== ====== ============ ============

The place stage took 399 s, added 82 cells and routed 180 nets again; the route stage took 1,143 s (846 s in
``detailed_route``: 383 markers after the first pass, then 25, 14, 1, 1 and 0). Its verdict:

======================== ================ ================
Figure (flow extraction)  first round      second, first try
======================== ================ ================
func setup, SS            -4.07 ps (4)     -1.48 ps (1)
func hold, SS             +1.54 ps         +1.27 ps
func hold, FF             -2.46 ps (4)     -2.66 ps (3)
capture and shift, SS     +8.14 ps         +6.94 ps
capture and shift, FF     +2.27 ps         +2.64 ps
max slew                  2 violations     2 violations
======================== ================ ================

``ECO rejected ... hold_func: worst -2.66 ps on 3 failing endpoints, was -2.46 ps on 4``. The ``return_data`` misses
were gone; the one setup miss left was ``u_decoder.buffer_count[0]`` into the write pins of tile cache 6 (-1.5 ps).

Why the first try fell short
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* **The session's parasitics drifted from the extraction.** ``repair_timing -hold`` started at -2.462 ps
  (``raw_samples[338]``) and stood at -3.896 ps (``mem_req_addr[28]``) ten iterations later, with nothing resized or
  inserted. After it, the branch mends listed 25 endpoints under 5 ps, every one a ``mem_req_addr`` register, and
  none of the ``raw_samples`` registers that then missed again after the route (-2.7, -1.7 and -1.1 ps). A probe
  with placement estimates on every net gave ``mem_req_addr[28]`` the same hold before and after the round's edits
  (-11.23 ps both), so the -3.90 ps was the session's, not the layout's. The resizer's trial moves, once undone,
  leave the nets that they touched with estimated parasitics in place of the extracted ones.
* **repair_design does not buffer far loads.** The two slew pins, ``_067283_/B`` at 322.2 ps and ``place19687/A`` at
  321.4 ps (limit 320 ps at SS), are the two loads of net ``_007748_`` (driven by ``u_sample.raw_samples[272]/QN``,
  25 loads) that lie about 45 um east of the rest, and both rounds' ``repair_design -slew_margin 5`` left that net
  as it was. The rejected route had them at the same figures.

The changes (commit f066f37)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``restore_extracted_parasitics`` (``eco_mend.tcl``) reads the input's SPEF again at each corner of the round after
  ``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold``, and estimates again only the nets whose pins
  changed. It runs in both rounds.
* ``mend_far_slew`` puts each load pin still over the slew limit after ``repair_design`` behind a BUFx4f beside its
  net's driver, one per cluster of such loads within 30 um, so that the buffer drives their wire.

A probe of the second round with these changes on the first round's result (3 threads, 661 s) inserted the slew
buffer on ``_007748_`` (2 loads up to 50.8 um away), delayed the same 24 registers, and kept the session's hold at
-2.46 ps through ``repair_timing -hold``; the branch mends then took 5 endpoints in full, among them the
``raw_samples`` misses, and left 12 ``mem_req_addr`` registers between +1.3 and +4.7 ps with no pin on their path
whose setup pays for a cell. The estimate ended at +0.50 ps of setup and +1.35 ps of hold over SS, TT and FF.

Both rounds with the changes (commit f066f37)
---------------------------------------------

``make signoff`` ran again at f066f37 from the detailed route on (the stages before it kept their stamps).

**First round** (420 s and 1,043 s; 811 s in ``detailed_route``: 2,783 markers after the first pass, then 164, 138,
3 and 0). ``repair_design`` inserted 53 buffers on 48 nets and left no load over the limit, so the far-load step
had nothing to do; after ``repair_timing -hold`` the session read 865 changed nets' estimates and the extraction for
the rest, and the branch mends then took 11 func endpoints and 80 capture pins in full (r17: 7 and 80). The
estimate ended at setup -6.11 ps and hold -1.78 ps (r17's first round: -2.19 and -18.58 before its branch mends);
529 cells added, 1,089 nets routed again.

**Second round** (500 s and 1,033 s; 778 s in ``detailed_route``: 402 markers, then 30, 18, 1, 1 and 0). The
far-load step put the two far loads of ``_007748_`` (up to 50.8 um away) behind a BUFx4f, the skew step delayed 24
registers on the same 8 clock nets as in the first try (+19.1 to +32.3 ps at SS, +10.5 to +18.7 ps at FF), and
``raw_samples[204]`` was left (8.6 ps of hold at D). ``repair_timing -hold`` found 77 endpoints under the margin and
inserted 12 buffers; the branch mends took 6 endpoints in full and left ``mem_req_addr`` registers between +1.3 and
+4.9 ps with no pin on their path whose setup pays for a cell. 82 cells added, 173 nets routed again.

======================== ================ ================ ================ ================
Figure (flow extraction)  detailed route   first round      second round     r17 (one round)
======================== ================ ================ ================ ================
func setup, SS            -25.71 ps (20)   -4.08 ps (3)     -1.68 ps (1)     -4.07 ps (4)
func setup, FF            +126.07 ps       +132.40 ps       +133.48 ps       +132.64 ps
func hold, SS             -20.34 ps (12)   +1.54 ps         +1.36 ps         +1.54 ps
func hold, FF             -39.72 ps (173)  -0.50 ps (1)     +0.45 ps         -2.46 ps (4)
capture and shift, SS     -15.10 ps (71)   +8.30 ps         +7.04 ps         +8.14 ps
capture and shift, FF     -36.33 ps (100)  +3.53 ps         +3.61 ps         +2.27 ps
max slew                  222 violations   2 violations     0 violations     2 violations
router markers            0                0                0                0
======================== ================ ================ ================ ================

Both verdicts: ``ECO accepted: no class is worse than in the input route``. The one setup miss left is
``u_decoder.buffer_count[0]`` into ``g_tile_cache[6].u_tile_cache.u_macro/wd_in[4]``: the register is clocked at
641.8 ps and the macro at 501.6 ps (SS), and the path runs through fanout trees of 43 and 62 loads. The second
round's estimate had it at +0.29 ps.

Sign-off
~~~~~~~~

Fill, the final stage, the GDS, the hand-off views, then both ``signoff`` runs (27 minutes side by side) and our own
checks. The pending rows of func hold and slew were taken out before the runs, on the second round's verdict, and
the setup row was written for the new miss::

  SIGNOFF OPEN zdec (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, levels, faults, record
  fail setup/func/SS: -0.001681 ns (at least 0), u_decoder.buffer_count[0]$_SDFF_PN0_/QN to g_tile_cache[6].u_tile_cache.u_macro/wd_in[4]; 1 of 18896 endpoints miss, by 0.001681 ns in all
  SIGNOFF OPEN zdec-shift (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, levels, faults, record

=============================== ============================== ==============================
Figure (``signoff``)             r17                            r18
=============================== ============================== ==============================
setup, func SS                   -4.98 ps (6)                   -1.68 ps (1)
setup, func TT and FF            met                            +88.1 and +133.0 ps
setup, capture and shift         met                            met (+134.8 ps worst, shift SS)
hold, func SS / TT / FF          met / -0.25 ps (1) / -2.46 (4)  +0.98 / +1.54 / +0.55 ps
hold, capture and shift          met                            met (+3.6 ps worst, FF)
data slew                        2 pins over at SS              none (worst 312.3 ps at SS)
power, func and shift            50.64 and 14.42 mW             50.65 and 14.43 mW
IR drop, func VDD and VSS        1.43% and 1.24%                1.43% and 1.24%
IR drop, shift VDD and VSS       0.49% and 0.46%                0.49% and 0.46%
cell area                        9,219.5 um2                    9,226.5 um2
=============================== ============================== ==============================

Power and IR rest on the SRAMs' typical-only views and are estimates, as is the setup figure on the macro pin. Our
own checks all passed: floorplan, SLVT share, shift hold at SS and FF by hop and inside each group, the chain
simulation on the final netlist and the four-state reset check. The IR maps (``make ir-maps``) and
``doc/integration.rst``'s power table now come from these runs.

Weaknesses
----------

* The skew step's delays are constants from estimated wires (26 and 14 ps); the routed moves were not read back.
* The far-load step acts only on pins over the limit after ``repair_design``; pins inside the margin are left to
  the route, as before.
* The verdict compares SS and FF only; TT is repaired in the second round but not compared.
* The first round's stage stamps were written by hand once, for the parameterised scripts, before the second round's
  first try; the run from f066f37 redid both rounds through the chain.

Next
----

* The last miss, 1.7 ps at a macro pin, is of the size that a route moves. A third round on the second one's
  extraction made it worse on the probe below (-22.6 ps after its route); the cause of that is the next thing to
  read. Other leads: the launching register ``buffer_count[0]`` is clocked 140 ps after the macro, and its fanout
  trees of 43 and 62 loads carry the path.

The layout picture of r18's final database is ``runs/images/zdec_r18_final.png``.

A third round, probed
---------------------

The same script ran once more as a probe outside the chain, on the second round's result (8 threads, folder of its
own; ``ECO_SKEW=1``, SS, TT and FF). ``repair_design`` found one slew violation under the margin, ``repair_timing
-setup`` swapped the pins of one cell on the one failing endpoint, the skew step put one more clock pin of
``clknet_leaf_6_u_reorder.return_clk`` behind a buffer, and ``repair_timing -hold`` inserted 5 buffers: 9 cells
added, 22 nets routed again, with the estimate at setup +0.51 ps and hold +0.45 ps. The route stage took 1,154 s in
``detailed_route`` (115 markers, then 5 and 0), and its verdict rejected it::

  after    func setup    SS     -22.63 ps      1 failing
  after    func hold     FF       0.35 ps      0 failing
  setup: worst -22.63 ps on 1 failing endpoints, was -1.68 ps on 1

The failing endpoint is the same macro pin, now 22.6 ps short. Why the route moved it that far from the estimate was
not read; the pin swap and the nets that it rerouted are the first place to look. A third round is therefore not in
the chain.
