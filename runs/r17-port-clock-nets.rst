r17: the port registers' clock nets driven again in the routed ECO
==================================================================

Run r17 ran the timing ECO (``make eco``) on r14's detailed route, on 14 threads, with one new step ahead of its
repairs (``flow/scripts/eco_clock.tcl``), and then ``make signoff`` (``SIGNOFF_CORES=12``, ``--record``) at commit
3533c79. The flow's stages up to detailed route were r14's, since none of their inputs had changed. Probes of one
thread each ran before the ECO.

Why the window of a port register is narrow
-------------------------------------------

The port budgets count from the register nearest the mean clock arrival, which sign-off picks anew in each
corner's session (``u_sample.g_lane[10].u_plane_eval.partial_sum[31]`` at SS and
``u_sample.g_lane[15].u_plane_eval.depth[30]`` at FF in r16's func runs, from ``effective.sdc``). A port check shares
no clock path, so the 5% derate acts on the whole latency of both registers. For a register behind
``mem_req_ready``, setup at SS and hold at FF enter the same pin, and their sum (the window) does not depend on when
its clock arrives, only on what its latency and its data path are made of:

* a ps of wire delay is about the same at SS and FF, so it moves setup and hold by the same amount and leaves the
  window as it is (it gains 0.1 ps of window for each ps taken out, from the derates);
* a ps of cell delay at FF is about 1.7 ps at SS, so cell delay in the port register's clock widens the window by
  about 0.95 x 1.7 - 1.05 = 0.57 ps for each ps at FF, and cell delay in its data path (hold buffers) narrows it by
  about 1.05 x 1.7 - 0.95 = 0.84 ps.

A port register whose clock runs through a long, heavily loaded wire is late at FF for its lateness at SS. A probe
on r16's final database with sign-off's parasitics, one corner a session as sign-off runs them
(``report_checks -format full_clock_expanded``), showed it on ``mem_req_id[3]``:

* The leaf net of group 0's registers, ``clknet_2_0_0_g_group_clock[0].u_clock_mux.clk_out_regs``, is driven at
  (23.7, 205.9) um and has 10 loads: the leaf drivers of the west port registers between (6.0, 169.2) and
  (18.4, 210.5) um, and the clock leaf stage's copy ``clock_leaf_copy_1`` at (71.5, 110.8) um, 143 um away. The net
  carries 54.4 fF at FF; the copy's pin sees 222 ps of slew and the port registers' leaf drivers up to 158 ps.
* Into ``clkbuf_leaf_33`` (which clocks ``mem_req_id[3]`` to ``[5]``) the wire takes 51.3 ps at FF (late derate)
  and 41.4 ps at SS (early derate). With the derates the register's clock reaches its pin 92 ps after the reference
  at FF (hold -26.5 ps) and its setup at SS is +26.7 ps: a window of 0.2 ps.
* The second leaf net of that group, ``clknet_2_1_0_..._clk_out_regs`` (driven at (34.7, 215.9) um), reaches two
  leaf drivers 78 and 90 um east and the west ones with up to 103 ps of slew and 25.6 ps of wire delay at FF into
  ``clkbuf_leaf_0`` (``mem_req_id[0]`` to ``[2]``, window 10.1 ps).

Sign-off's own figures of r16 (``sta.tsv`` of the func runs at SS and FF) give windows of -0.7, -0.3 and 0.2 ps on
``mem_req_id[5]``, ``[4]`` and ``[3]``, and 3.7 to 13.6 ps on the other ``mem_req_ready`` registers.

The new ECO step
----------------

``mend_port_clock_nets`` (``flow/scripts/eco_clock.tcl``) runs first in ``eco.tcl``, inside the incremental global
route and before ``repair_design``, on the extracted wires of the input route:

* The port registers are the registers whose data pin a data input reaches, or whose output reaches a data output
  (clocks, test controls, scan inputs and resets left out). Those whose window at their data pin (worst setup slack
  plus worst hold slack, both corners) is under 20 ps are kept.
* Each tree net on their clock paths, up through buffers to the first clock gate or multiplexer, whose loads see
  more than 60 ps of slew (the register pin limit, here inside the tree) and which has at most 300 register clock
  pins behind it, is driven again: the loads more than 60 um from the driver go behind a feed buffer beside the
  driver, one per cluster of loads within 30 um, so that their wire hangs on the buffer; the others go behind a
  buffer at their centre, so that the driver sees two short wires. Both are BUFx12f, as in the tree.
* Behind the centre buffer, 0 to 3 more in series, as many as give the best worst slack (setup at SS or hold at FF)
  over the kept registers behind the net, with each buffer counted at the tree's delay buffers' 15.8 ps at SS and 9.3
  ps at FF.
* ``insert_buffer`` leaves the nets that it changes without parasitics, so each is estimated again from its Steiner
  tree (``est::estimate_parasitic_net``) before the next decision and before the repairs.

On r16's final database with sign-off's parasitics at both corners and the flow's constraints (a probe; new nets on
estimated wires), the step changed two nets, the two leaf nets above, and no buffer was added in series:

========================== ========================== ==========================
Register (flow's SDC)       before: setup SS, hold FF  after: setup SS, hold FF
========================== ========================== ==========================
``mem_req_id[5]``           +26.2, -24.3 (window 2.0)   +5.9, +7.3 (13.2)
``mem_req_id[4]``           +28.2, -25.9 (2.3)          +7.9, +5.6 (13.6)
``mem_req_id[3]``           +28.8, -25.9 (2.9)          +8.5, +5.6 (14.1)
``request_stall``           -4.8, +9.7 (4.9)            -5.4, +20.2 (14.9)
``mem_req_addr[6]``         +7.6, -1.2 (6.4)            +7.1, +9.3 (16.4)
``mem_req_addr[0]``         +17.2, -7.7 (9.4)           +16.6, +2.8 (19.4)
worst setup, SS             -5.35 ps (TNS -20.6)        -5.9 ps (TNS -43.9)
worst hold, FF              -25.95 ps                   -3.2 ps (``mem_req_addr[26]``)
========================== ========================== ==========================

The windows of the ``mem_req_ready`` registers widened by 10 to 11 ps, and the worst hold went from -25.95 to -3.2
ps before any repair. The worst setup after the step is on the write data of the request unit's metadata macro;
among the other new setup endpoints are three ``raw_samples`` registers (-5.3 ps at most). The step puts the clock of
``present_block[1]`` behind a feed buffer, and ``present_block`` feeds the raw sample registers, but the probe did
not report these paths, so that cause is not shown.

The limit of 300 register clock pins keeps the step off the group's upper nets: without it, an earlier trial of the
probe also drove ``g_group_clock[0].u_clock_mux.clk_out_regs`` (588 pins) and ``..._clk_out`` (2,820 pins) again,
which moved all of group 0 against the other groups (setup -19.4 ps at ``request_stall``, hold -20.5 ps on scan
inputs of other units in the flow's func session).

ECO on r14's route
------------------

The ECO place stage ran in 648 s (3.1 GB peak) on r14's route, as in r16. The new step drove the same two leaf
nets of group 0 again (excerpt of ``5_2_eco_place.log``)::

  clock net clknet_2_0_0_g_group_clock\[0\].u_clock_mux.clk_out_regs: 1 loads up to 142.8 um away behind a feed buffer beside the driver
    0 more: worst -7.9 ps at u_reorder.mem_req_addr[10]$_DFFE_PP_/D (setup 20.0, hold -7.9 ps)
    1 more: worst -17.7 ps at u_reorder.mem_req_addr[10]$_DFFE_PP_/D (setup 35.0, hold -17.7 ps)
  clock net clknet_2_0_0_g_group_clock\[0\].u_clock_mux.clk_out_regs: 9 loads behind 1 buffers at their centre (11.8, 183.9) um, worst slew 223.5 ps
  clock net g_group_clock\[0\].u_clock_mux.clk_out_regs: 588 register clock pins behind it, left as it is
  clock net g_group_clock\[0\].u_clock_mux.clk_out: 2820 register clock pins behind it, left as it is
  clock net clknet_2_1_0_g_group_clock\[0\].u_clock_mux.clk_out_regs: 2 loads up to 89.6 um away behind a feed buffer beside the driver
    0 more: worst -11.0 ps at u_reorder.mem_req_id[1]$_DFFE_PP_/D (setup 21.1, hold -11.0 ps)
    1 more: worst -20.8 ps at u_reorder.mem_req_id[1]$_DFFE_PP_/D (setup 36.1, hold -20.8 ps)
  clock net clknet_2_1_0_g_group_clock\[0\].u_clock_mux.clk_out_regs: 4 loads behind 1 buffers at their centre (16.5, 182.1) um, worst slew 103.0 ps

Then the repairs, with ``repair_design -slew_margin 5``:

* ``repair_design``: 48 slew violations under the margin, 53 buffers inserted, 2 cells resized (r16: 35, 40, 2).
* ``repair_timing -setup``: 21 endpoints; worst setup at SS -2.19 ps on the estimate (r16: -2.20).
* ``repair_timing -hold`` (5 ps hold margin, 20 ps setup margin): 383 endpoints under the margin, 22 hold buffers
  (r16: 138); hold at FF -18.58 ps on the estimate after it (r16: -24.64).
* Branch chains: of 36 func endpoints still under 5 ps, 7 took 8 cells and 29 were left, every one a
  ``mem_req_addr`` or ``mem_req_id`` register with no pin on its path whose setup slack pays for a cell, 19 of them
  -2.1 to -5.7 ps on the estimate; of the 173 capture pins, 80 took one cell each and 4 were left (``mem_req_addr[8]``,
  ``[9]``, ``[10]``, ``[13]``, between +1.0 and +5.0 ps).
* 525 cells added and 20 resized; 1,081 nets to route.

The ECO route stage ran in 2,251 s (32.0 GB peak), 1,866 s of it in ``detailed_route`` (2,825 markers after the first
pass, then 171, 128, 3 and 0), and ended with no marker, no antenna violation and every net routed. Its verdict
(``5_2_eco_verdict.rpt``) on the flow's extraction, beside r16's:

======================== ================ ========================== ==========================
Figure (flow extraction)  r14's route      r16's ECO (in the chain)   r17's ECO
======================== ================ ========================== ==========================
func setup, SS            -25.71 ps (20)   -5.35 ps (8)               -4.07 ps (4)
func setup, FF            +126.07 ps       +130.66 ps                 +132.64 ps
func hold, SS             -20.34 ps (12)   +1.07 ps                   +1.54 ps
func hold, FF             -39.72 ps (173)  -25.95 ps (21)             -2.46 ps (4)
capture hold, SS          -15.10 ps (71)   +10.70 ps                  +8.14 ps
capture hold, FF          -36.33 ps (100)  -22.68 ps (13)             +2.27 ps
shift hold, SS            -15.10 ps (71)   +10.70 ps                  +8.14 ps
shift hold, FF            -36.33 ps (100)  -22.68 ps (13)             +2.27 ps
max slew                  222 violations   10 violations              2 violations
max capacitance           0                0                          0
router markers            0                0                          0
antenna violations        0                0                          0
======================== ================ ========================== ==========================

``ECO accepted: no class is worse than in the input route``.

Sign-off
--------

``make signoff`` then ran fill, the final stage, the GDS and the hand-off views, and both ``signoff`` runs side by
side on six cores each, with our own checks beside them. Both ended ``SIGNOFF FAIL`` for one reason: the pending rows
of capture and shift hold, which now pass, were still listed (``pending/hold/capture/*: nothing fails under the
pending row ...: remove the row``). Every other miss was under its row::

  SIGNOFF FAIL zdec (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, antenna, levels, faults, record
  fail setup/func/SS: -0.00498 ns (at least 0), mem_rsp_data[26] to u_reorder.return_data[26]$_DFF_P_/D; 6 of 18896 endpoints miss, by 0.01227 ns in all
  fail hold/func/TT: -0.000249 ns (at least 0), u_sample.u_output.g_skid[0].entry[503]$_DFF_P_/QN to u_sample.g_lane[15].u_plane_eval.partial_carry[12]$_DFF_P_/SI; 1 of 18746 endpoints miss
  fail hold/func/FF: -0.002462 ns (at least 0), u_decoder.bypass_high[82]$_DFF_P_/QN to u_sample.raw_samples[338]$_DFF_P_/D; 4 of 18746 endpoints miss, by 0.005635 ns in all
  fail slew/func/SS: 2 pins over; worst _067283_/B 0.3222 ns (at most 0.32), place19687/A 0.3214 ns (at most 0.32)

The stale rows and the shift hold row are removed from ``signoff/pending`` at the commit that carries this record;
no run has yet confirmed that the verdict on the new list is OPEN. Our own checks all passed: floorplan, SLVT share,
shift hold at SS and at FF (every hop between groups and inside every group), the chain simulation on the final
netlist and the four-state reset check.

=============================== ============================== ==============================
Figure (``signoff``)             r16                            r17
=============================== ============================== ==============================
setup, func, SS                  -7.4 ps (15 endpoints)         -5.0 ps (6)
hold, func, SS / TT / FF         met / -14.1 (7) / -26.5 (21)   met / -0.25 (1) / -2.5 (4)
hold, capture and shift,         met / -8.9 (3) / -22.4 (12)    met / met / met
SS / TT / FF
data slew over 0.32 ns at SS     10 pins                        2 pins
power, func and shift (TT)       50.63 and 14.42 mW             50.64 and 14.42 mW
static drop, func and shift      1.43% and 0.49% (worst rail)   1.43% and 0.49% (worst rail)
cell area                        9,216.8 um2                    9,219.5 um2
wire length                      703,196 um                     703,092 um
shift hold inside groups         group 0 misses at FF           met
=============================== ============================== ==============================

Power and IR drop rest on the SRAMs' typical-only views, and every path through a macro on its typical-only timing
view, so those figures are estimates. The IR maps were not drawn again from r17's runs.

What is left (from sign-off's ``sta.tsv`` of the func runs): setup at SS on ``return_data[26]``, ``[86]``, ``[23]``,
``[18]`` and ``[90]`` (-5.0 to -0.04 ps, each with about 40 ps of hold slack at FF and six hold buffers from r14's
stages on its path, which the ECO's setup repair cannot remove) and ``raw_samples[204]`` from ``present_block[0]``
(-1.1 ps); hold at FF on ``raw_samples[338]``, ``[316]`` and ``[45]`` from the decoder's bypass registers and the
scan input of ``raw_samples[494]`` (-2.5 to -0.25 ps), and at TT on the scan input of
``g_lane[15].u_plane_eval.partial_carry[12]`` (-0.25 ps); two slew pins at SS. None is at a port register.

Next
----

* A setup repair that may take out a hold buffer where the endpoint's hold slack pays for it, done without the
  incremental global route's buffer removal (GRT-0703), would reach the ``return_data`` paths; not written.
* The remaining misses are within 5 ps; a second ECO round on r17's route, with its wires extracted, was not run.

The layout picture of r17's final database is ``runs/images/zdec_r17_final.png``.
