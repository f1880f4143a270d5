# ZDEC

ZDEC is the depth-tile decompressor and sampler in front of each texture unit of a desktop GPU. It takes one request
per cycle for a 4x4 block of an 8x8 depth tile, finds the tile in a 64-line cache, and returns the block's 16 depth
samples (512 bits). Tiles are stored as planes, as a palette or raw, and misses are fetched over a 256-bit memory
interface whose returns come back out of order. The block is hardened flat in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C),
with about 58,000 cells after synthesis and 14 SRAM macros.

![zdec from the final database of r19: the 14 SRAM macros (navy), the standard-cell rows between them (teal) and the M8 and M9 power straps as thin centre lines (orange and yellow)](runs/images/zdec_layout.png)

The design is **signed off**, and **release 1.3** is declared (release note `doc/release-1.3.rst`; releases 1.0 and 1.1
in `doc/release-1.0.rst` and `doc/release-1.1.rst`). Release 1.3 takes no configuration from the ring before the ring's
own reset has acted: the core holds its capture of the configuration while `ring_rst_n`, synchronized into `clk`, reads
low. It is a functional ECO on release 1.1's final database, with the change as patches in `eco/reset-order/` on top of
release 1.1's in `eco/stray-return/`, so `make` rebuilds every release. Run r24 (record `runs/r24-reset-order-eco.rst`)
built it and gave SIGNOFF PASS for `zdec-1.3` and `zdec-1.3-shift` (30 checks each, the frozen check against release
1.1's database and equivalence with the patched RTL among them), and every own check passed on its final database. The
ECO adds two scan flops and six gates and moves, resizes or removes no cell of release 1.1. Setup is met in every mode
and corner (worst +2.47 ps, func at SS, `mem_req_ready` into `u_reorder.mem_req_id[5]`), hold too (worst +0.22 ps, func
at FF, `mem_req_ready` into `u_reorder.mem_req_addr[24]`), and so are data and clock pin slew, static IR drop (func
1.68% at 55.6 mW, an estimate), routing, DRC, LVS, shift-mode hold and the chain simulation on the final netlist. The
release bars (`signoff run --release`) have not been run on it.

**Releases 1.0 and 1.1 have a power-up fault.** With both resets applied at power-up and `rst_n` released first, their
core can leave its reset while the ring domain still runs on its power-up state, capture the ring's power-up handshake
and holding register as its configuration, and serve requests with bases that nobody wrote. The fault does not occur
when `rst_n` is released only after `ring_rst_n` has been low for three `ring_clk` edges. The four-state reset check
fails on both releases for it (`signoff/pending`). Release 1.1 drops a memory return whose ID names a slot that is not
outstanding, which release 1.0 wrote into the reorder buffer. It is a functional ECO on release 1.0's final database
(`eco/stray-return/`). Run r20 (`make signoff` at commit 9ddf975, record in `runs/r20-stray-return-eco.rst`) gave
SIGNOFF PASS for both releases, and the release runs of release 1.1 (`signoff run --release`, both workloads, at commit
29630d7) gave SIGNOFF PASS with 31 checks each. Run r24 rebuilt both from an empty build folder and did not run their
sign-off again.

**Release 1.2 is in progress and not declared.** It is built on release 1.1 and has its power-up fault. It recovers
leakage by swapping logic cells of release 1.1's final database to a higher threshold voltage (`eco/vt-swap/`, `make
vt-gds`), with no cell or wire moved. The development build r23 (`runs/r23-vt-swap.rst`) swapped 57,355 of 72,917 cells
(56,067 LVT to RVT, 808 and 560 SLVT to RVT and LVT, before 80 were undone for slew) and brought the standard cells'
leakage at SS in the functional workload from 0.900 mW to 0.334 mW (37%, target at most half), with its guard passing in
every mode. Its sign-off runs (`signoff/zdec_1_2.toml`, both workloads) gave SIGNOFF PASS with 30 checks each: power at
TT 54.2 mW in func and 13.7 mW in shift (estimates), setup +2.18 ps and hold +1.00 ps at worst. The release itself waits
for the review's open findings (DR-20 to DR-28 in `doc/design_review.rst`) and for one `make signoff` from an empty
build folder that rebuilds and signs off every release.

Figures that rest on the SRAMs' typical-only views (paths at the macros, power and IR) are estimates.

The specification is in `doc/` (start with `doc/plan.rst`), and the runs are recorded in `runs/`.

## RTL freeze

The RTL is frozen at commit 9e744f9. Synthesis gives 57,674 cells and 21,015 um2 with the macros, and at 47%
utilization the core is 172.10 x 259.20 um (the die adds 2.16 um on every side). From here on an RTL change needs a
reason from a report, a review finding or a failing test.

## Targets and results

| Target | Limit | Measured | Run (`runs/`) |
|---|---|---|---|
| Hit throughput | 990 samples per evaluator per 1,000 cycles | 1,000 (16,000 at 16 evaluators) | bench `test=throughput` |
| Hit latency | at most 8 cycles | 8 | bench `test=throughput` |
| Compressed fill | at most 2.02 cycles per tile | 2.010 | bench `test=throughput` |
| Raw fill | at most 8.08 cycles per tile | 8.050 | bench `test=throughput` |
| Evaluators | 8 to 16 | 16 | r01 |
| Size | about 50,000 instances | 57,674 cells after synthesis | r08 |
| Utilization at floorplan | 47% | 47.00% | r08 |
| Outline | 3:2, long edges east and west | 172.10 x 259.20 um core (1.51) | r08 |
| Placed setup at SS | within about 50 ps of 1.0 ns | met, worst slack +6.6 ps with ideal clocks | r08 |
| SLVT share | at most 32% of cells | 2.13% (1,550 of 72,925 cells) on release 1.3's final database (1,550 of 72,917 on release 1.1's, 2.11% on release 1.0's) | r24, r20 |
| Group clock trees in func | balanced | means within 12.1 ps at SS and 9.6 ps at FF on the final database | r14 |
| Ring tree in the test modes | balanced to group 3 below the muxes | 283.4 against 288.7 ps at SS after global route | r09 |
| Routing | global route without overflow, detailed route clean | no overflow; detailed route, the timing ECO rounds' and the release 1.1 and 1.3 ECOs' routes clean (no marker, no antenna violation); sign-off DRC and LVS pass on releases 1.0, 1.1 and 1.3 | r24, r20 |
| Setup in every mode, SS and FF, extracted | no violation | met in every mode at SS, TT and FF (release 1.3 worst +2.47 ps, release 1.1 +2.05 ps, release 1.0 +3.13 ps, func at SS, `mem_req_id[5]` from `mem_req_ready`); paths at the macros rest on their typical-only views (estimates) | r24, r20 `signoff` |
| Hold in every mode, SS and FF, extracted | no violation | met in every mode at SS, TT and FF (release 1.3 worst +0.22 ps, release 1.1 +0.31 ps, release 1.0 +0.36 ps, func at FF, `mem_req_addr[24]`; capture and shift +3.25 ps at FF) | r24, r20 `signoff` |
| Clock pin slew at TT | at most 60 ps | met, worst 46.0 ps in releases 1.0, 1.1 and 1.3 | r24, r20 `signoff` |
| Static IR drop per rail | 2.4% at the workload's power | release 1.3: func 1.68% (worst rail) at 55.6 mW with one raw miss in 64 requests, shift 0.49% at 14.4 mW; release 1.1: func 1.68% at 55.6 mW, shift 0.49% at 14.4 mW; release 1.0: func 1.43% at 50.6 mW (estimates) | r24, r20 `signoff` |
| Hold in shift at each group hop | no violation | met at SS and FF at every hop between groups and inside every group in releases 1.0, 1.1 and 1.3 (worst +3.3 ps at FF, inside group 0; table in `doc/integration.rst`) | r24, r20 `scripts/check_shift_hold.tcl` |
| Shift current profile | analysis, no limit | release 1.1 at TT: staggered shift peaks 91.3 mA on VDD and 144.8 mA on VSS against 175.2 and 200.7 mA with aligned edges; peak-bin drop 5.27% and 9.46% against 10.88% and 12.39% (static upper bound) | r21 `make shift-current` |
| Chain simulation | passes on the final netlist | passes on release 1.3's final netlist (8,132 bits) and on releases 1.0 and 1.1's (8,130 bits), no mismatch | r24, r20 |
| Four-state reset simulation | no control output unknown after reset | fails on releases 1.0 and 1.1 after a power-up with `rst_n` released first (`tex_req_ready` unknown from 10 ns until the run stops on a stalled request at 2,040 ns, `mem_req_valid` and `mem_req_id` from 519 and 520 ns), passes with `ring_rst_n` released first; release 1.3 passes in both orders | CI |
| Coverage | 90% of lines and branches | 100% of both (in CI) | CI |

Bench figures are from `signoff run signoff/zdec.toml --only lock,design,bench` at the commit that carries this
README. The SRAM views are typical-only, so every power and IR figure rests on them and on the requirements' SRAM
power estimates, and is an estimate.

## Using it

The project needs the installed `signoff` command (the sign-off tool; `signoff help`), OpenROAD-flow-scripts in
`$FLOW_HOME` with its asap7 platform, OpenROAD, Yosys with slang, Verilator, Icarus Verilog, KLayout and Python 3.
`make model` also needs rumur, which it installs from Debian's packages.

| Command | What it does |
|---|---|
| `.ci/run` | the landing checks (the steps of `make ci`): bench, design rules, coverage and mutants through `signoff` for release 1.0 and on release 1.1's patched copy of the sources, the flow through scan stitching after global placement, `signoff --early` on that database, the floorplan check, the four-state reset check on the generic netlists of releases 1.0 and 1.1, which passes only when it fails on their power-up fault, and of release 1.3, which must pass, and the routed timing ECO's verdict on the figures of recorded routes (`tests/eco_verdict.tcl`, which fails on a copy of `eco_mend.tcl` whose reserve is 100 ps) |
| `make bench` | every bench run on the RTL in Verilator |
| `make model` | the two Murphi models (outside CI) |
| `make place` | synthesis through detailed placement, with the layout picture and the floorplan check |
| `make final`, `make gds` | the clock tree, global route, the three stages after it (slow clock leaves, then hold at pins fed from data ports and between registers, then chain hops and ring crossings in shift), detailed route, the timing ECO, fill and final database, and the GDS |
| `make eco` | the timing ECO on the routed database, three rounds in the chain to fill, each with repairs inside an incremental global route on extracted wires (`5_2_eco_place`, `5_2_eco2_place`, `5_2_eco3_place`) and then an incremental detailed route and a verdict (`5_2_eco`, `5_2_eco2`, `5_2_eco3`) that keeps the round only when no class got worse than in its input (a class that still holds 1 ps of slack does not count as worse), and a copy of its input otherwise; a round whose input has no miss keeps it as it is. Each round first drives again the slow clock nets of port registers with a narrow setup and hold window (`flow/scripts/eco_clock.tcl`) and gives a stronger drive to registers too weak for the paths that they launch (`flow/scripts/eco_launch.tcl`); the second and third, which read the previous round's extracted route, also delay the clock of registers that miss setup where their hold and the paths that they launch pay for it (`flow/scripts/eco_skew.tcl`) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF (one session a corner), netlist, SPEF and the mode SDC of release 1.0 in `build/handoff/`, and those of the later releases, named `zdec-1.1*`, `zdec-1.2*` and `zdec-1.3*`, in `build/handoff-1.1/` to `build/handoff-1.3/` |
| `make eco-copy` | release 1.1's sources: a copy of `rtl/`, `tb/`, `model/`, `tests/` and `design.json` in `build/eco/stray-return/` with the patches of `eco/stray-return/` applied and the bench programs written again |
| `make eco-final`, `make eco-gds` | release 1.1's ECO on release 1.0's final database, in `build/zdec-1.1/`: synthesis of the patched copy with release 1.0's settings, the cone of the reorder buffer's write enables from that netlist (`eco/stray-return/cone.py`) placed beside its loads with every other cell locked and given global routes (`logic.tcl`), setup and hold through the new cells at that placement in every mode (`timing.tcl`), the detailed route of the changed nets (`route.tcl`), fill, release 1.0's final stage and the GDS, and the nets whose wires differ from release 1.0's (`reports/rerouted.txt`) |
| `make signoff` | everything above from a clean checkout, then `signoff` on each release's configuration (`signoff/zdec.toml`, `signoff/zdec_1_1.toml`, `signoff/zdec_1_2.toml`, `signoff/zdec_1_3.toml`), each with both workloads, one release's two runs side by side at a time, and, beside them on two threads, our own checks on each final database: the floorplan check, SLVT share, shift-mode hold by hop at SS and FF, the chain simulation on the final netlist and the four-state reset check (its expected-fault form on releases 1.0 to 1.2); then the SS power runs and release 1.2's comparison with release 1.1. r24 did not run it whole (see `runs/r24-reset-order-eco.rst`) |
| `make vt-final`, `make vt-gds` | release 1.2's swap on release 1.1's final database, in `build/zdec-1.2/`: the swap in func in batches by slack, then undone where capture and shift need it, checked in func again (`eco/vt-swap/swap.tcl`), the slew repair (`slew.tcl`), release 1.0's final stage, the guard in every mode against release 1.1's timing (`guard.tcl`), and the GDS with the RVT cells' layout (about 30 minutes on 4 threads in r23) |
| `make reset-order-final`, `make reset-order-gds` | release 1.3's ECO on release 1.1's final database, in `build/zdec-1.3/`: the patched copy of the sources (`make reset-order-copy`, `build/eco/reset-order/`) synthesized with release 1.0's settings for the new flops' names, the synchronizer of `ring_rst_n` and the gates that hold the capture, as scan flops between two flops of the group 3 register tree (`eco/reset-order/logic.tcl`, which writes the chains with them in `reports/chains.txt`), setup and hold through the new cells at their placement in every mode (`timing.tcl`), release 1.1's route stage, fill, release 1.0's final stage and the GDS (about 25 minutes on 12 threads in r24) |
| `make leakage-ss-1.1`, `make leakage-ss-1.2` | a `signoff` power run at SS of each release's final database (`signoff/zdec_power_ss.toml`), for the standard cells' leakage |
| `make release-1.2-check` | release 1.2's targets against release 1.1 from both releases' `signoff` runs (`scripts/check_release.py`) |
| `make shift-current` | the current profile of release 1.1 in shift (staggered and aligned), capture and a functional stretch, with the peak-bin drop, in `build/shift-current/` (about 22 minutes on 4 threads) |
| `make ir-maps` | drop maps per rail and workload (`runs/images/ir_*.png`) and the worst place of each (`runs/ir_worst.txt`) from the last `signoff` runs' IR files |
| `make signoff-own` | our own checks alone on both final databases, with the verdict of the last `signoff` runs from their status files |

`make signoff` ran uninterrupted for r10, from the routed database on, in 72 minutes on 12 cores (see
`runs/r10-eco.rst`). On the machine of r18, from an empty build folder on 14 threads, the stages through global route
took 31 minutes, detailed routing 62 minutes with a peak of 34 GB, each ECO round about 25 minutes with a peak of 33 GB,
and the two `signoff` runs 27 minutes side by side on six cores each; r14 had taken three hours for detailed routing
on another machine. In r19 (same machine) a third ECO round that finds no miss takes 8 minutes, and fill through
the sign-off verdict took about 32 minutes. In r20 release 1.1's ECO took about 25 minutes on 8 to 10 threads
(synthesis 1.3 minutes, placement of the cone 42 s, timing at placement 2 minutes a mode, detailed route 17.5
minutes with a peak of 31 GB, fill and final stage 2 minutes), and `make signoff` with both releases 71 minutes.
`build/` holds every result and is never committed. It may be a link to a folder elsewhere.

## Own checks

`signoff` measures the bench, coverage, mutants, timing, layout and power. These targets it does not measure, and
our own scripts check them. Each was seen to fail on a bad input (runs r05 and r08). Where one is unmet, it stands
in `signoff/pending` under a key without a colon.

| Script | Target |
|---|---|
| `scripts/check_floorplan.tcl` | utilization, outline, keep-outs, pin sides, macro orientation, routing layers and chains (in CI on the stitched database, and in `make signoff` on the final one) |
| `scripts/check_slvt.tcl` | SLVT at most 32% of the cells |
| `scripts/check_shift_hold.tcl` | hold in the shift mode at SS and FF, listed by hop between the stagger groups |
| `scripts/check_release.py` | release 1.2 against release 1.1: standard-cell leakage at SS at most half, power at TT no higher in each workload, worst setup and hold in every mode and corner at most 1 ps lower (fails on release 1.1's own leakage given as release 1.2's, r23) |
| `eco/vt-swap/guard.tcl` | release 1.2's swap: each changed cell a higher threshold of the same cell off the clock network, each swapped cell's margin, each endpoint's floor, and slew, in every mode (fails on a copy with one cell of the worst path swapped by hand, r23) |
| `scripts/chain_sim.py` | shift through every chain on the final netlist: load, capture and unload, checked bit by bit |
| `scripts/reset_xcheck.sh` | no control output unknown after reset, in a four-state simulation in Icarus of a generic gate-level netlist that Yosys synthesizes from a release's RTL. Both resets are applied from power-up at their minimum length and released in either order, then each reset alone in mid-traffic, and every output is checked from the end of its domain's first reset on (data buses while their valid is high). With `--expect-fault` it passes only when the run with `rst_n` released first fails on an unknown control output and the other run passes, so it fails on release 1.3 |

The shift-hold check holds the scan flops' SE pins at 1 rather than the `scan_en` port, because OpenSTA passes no
rising edge through a clock gate cell whose SE is held at 1 and would leave every gated register untimed. `signoff`
times those registers itself.

## Analysis scripts

These judge a stage before sign-off and check nothing themselves. Each stops with an error on a missing input.

| Script | What it gives |
|---|---|
| `scripts/mode_timing.tcl` | setup and hold of one mode (func, capture or shift) at SS and FF, and register clock pin slew, on a stage database with its parasitics |
| `scripts/timing_separation.py` | our own endpoint slacks of one mode (from `eco/vt-swap/guard.tcl`) against a `signoff` run's, the basis of the swap's margins |
| `scripts/ir_estimate.tcl` | static drop of one rail on a placed or routed database, with the cell powers of an earlier `signoff` run and the feed points of `signoff/zdec_bumps.toml` |
| `scripts/ir_layers.py` | the drop of a `signoff` IR run split by layer, at the worst cell and at a cell under a bump, from the analysis's own segment currents |
| `scripts/ir_map.py` | a drop map and the worst place of one rail from a `signoff` IR run |
| `scripts/shift_current.py` | current per rail against time in 10 ps bins from zero-delay toggles of the final netlist (harness `tests/zdec_current_tb.sv`, bench wrapper `tests/zdec_current_workload.sv`), the charge after each group's edge, and each cell's current in the peak bins for `scripts/ir_estimate.tcl` (`make shift-current`, r21) |
| `scripts/shift_current_timing.tcl` | arrivals and slews of every pin at TT in one mode, for `scripts/shift_current.py` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and `rtl/macros/` with the behavioural SRAM models |
| `tb/`, `tests/` | the testbench, the bench cases in `tests/cases/` and their generator |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | the flow SDC and the func, capture and shift mode SDC |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages |
| `scripts/` | the project's own checks |
| `eco/` | the changes of the later releases, as patches to the RTL and the bench and the ECOs' own stages: release 1.1's (`eco/stray-return/`), release 1.2's swap (`eco/vt-swap/`) and release 1.3's (`eco/reset-order/`) |
| `signoff/` | the sign-off configurations of every release, the locked limits and the open items (`signoff/pending`) |
| `doc/` | specification, interface, integration notes, design review and model checking |
| `runs/` | the run table, the sign-off figures (`runs/signoff.csv`, written by `signoff run --record` through `make signoff SIGNOFF_ARGS=--record`) and a record of each run that decided something |
