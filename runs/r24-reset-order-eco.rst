r24: release 1.3, the reset-order ECO on release 1.1's final database
=====================================================================

Run r24 built release 1.3 as a functional ECO on release 1.1's final database and signed it off. Releases 1.0 and
1.1 were first rebuilt from an empty build folder at commit 9cccc51 with ``make THREADS=14 eco-gds gds``.

The fault
---------

Both reset synchronizers reset synchronously, so at power-up the ring domain runs on its power-up state until its
third ``ring_clk`` edge with ``ring_rst_n`` low, while the core's reset can end after 7 ns. The core side of the
crossing (``capture = request_seen && !acknowledge``) then acts on the ring's power-up ``request`` and loads the
unreset ``snapshot_*`` registers, ``cfg_valid`` rises, and ``tex_req_ready`` follows it. The patch
(``eco/reset-order/rtl.patch``) synchronizes the ``ring_rst_n`` pin into the core clock and holds the capture while
it reads low::

  zdec_sync #(.RESET_VALUE (1'b0)) u_ring_released_sync (.clk (clk), .reset (1'b0), .d (ring_rst_n),
    .q (ring_released));
  assign capture = request_seen && !acknowledge && ring_released;

The bench
---------

``eco/reset-order/verification.patch`` opens ``test=reset_ring`` from power-up: every register starts at one
(``+verilator+rand+reset+1``), ``ring_clk`` stays low for its first period, ``rst_n`` rises after 4 ``clk`` cycles
and ``ring_rst_n`` after 8 ``ring_clk`` cycles, and six requests wait from the start, the first to tile 291, block 2
(``tex_req_data`` 0x48E). Every run now fails on a request accepted before the ring's power-up reset has ended. The
sign-off command's design check allows 12 runs, and release 1.1 already has 12, so the opening went into an existing
run rather than a new one. On a copy with release 1.1's RTL and this bench::

  power-up: ring_out_valid 1 tex_req_ready 1 smp_valid 1 mem_req_valid 1
  ERROR at 10.5 ns, cycle 10: request 0 (tile 000123 block 2) accepted before the ring's power-up reset ended
    model reads: 00000009 00000918 00000919 0000091a 0000091b 0000091c 0000091d 0000091e 0000091f
    reads seen: 00000008 00000009 00000918 00000919 0000091a 0000091b 0000091c 0000091d 0000091e 0000091f ...
  BENCH FAIL (10 errors, stopped)
  FAIL  bench        19 of 20 items passed, 21 s

The first metadata read goes to 0x00000008, which is the power-up ``META_BASE`` of 0xFFFFFFFF plus 9. Release 1.1
recovers in part, because the ring's reset configuration and flush arrive inside the 512-cycle drain window, so the
acceptance check gives the clear failure. On release 1.3 every run passes, with 100% of lines and branches, and the
mutant draw passes (``make signoff-ci-1.3``, 26 of 30, the seven survivors of the plan's list). Removing
``&& ring_released``, tying the synchronizer's input to 1, or feeding it ``rst_n`` in place of ``ring_rst_n`` each
fails ``test=reset_ring`` at 10.5 ns. With the old bench the first of these survives.

The four-state reset check
--------------------------

``scripts/reset_xcheck.sh`` now runs a generic gate-level netlist that Yosys synthesizes from each release's RTL,
with every enable and synchronous reset as a mux, applies both resets from power-up in each order, and checks every
control output from the end of each reset on. On releases 1.0 and 1.1 (``make reset-xcheck``,
``make reset-xcheck-1.1``, run in its must-pass form once)::

  [rst_n first] XCHECK ERROR tex_req_ready unknown at 10.00 ns (control)
  [rst_n first] XCHECK ERROR mem_req_valid unknown at 519.00 ns (control)
  [rst_n first] XCHECK ERROR mem_req_id unknown at 520.00 ns (control)
  [rst_n first] first reset: core ends at 6.50 ns, ring takes effect at 25.37 ns and ends at 65.37 ns
  [rst_n first] XCHECK FAIL
  [ring_rst_n first] XCHECK PASS

The same bench on release 1.1's RTL passes in both orders, since Icarus takes the ``else`` branch of
``if (capture)`` on an unknown ``capture``. Release 1.3 passes in both orders (``make reset-xcheck-1.3``). The
expected-fault form that CI runs on releases 1.0 and 1.1 fails on release 1.3, where the fault is absent.

The ECO
-------

``make THREADS=12 reset-order-final reset-order-gds`` runs the ECO on a copy of release 1.1's final database
(``eco/reset-order/logic.tcl``, then the timing check at placement, the route, fill and release 1.0's final stage).
It took three builds.

The first build added the two synchronizer flops as plain flops, as synthesis had them. The floorplan check on its
final database failed::

  FAIL  scan/flops             8130 scan flops, 2 other flops, 0 scan or test enables off scan_en

The requirements ask for full scan, so the second build made them scan flops and put each into one of the chains
of 508 flops, ahead of the group 3 flop nearest to the synchronized request. The shift-mode hold check then failed
at SS and FF::

  FAIL  SS scan_clk3->scan_clk3    worst -31.5 ps at u_ring.u_ring_released_sync.first$_DFF_P_/SI, 1 of 3156 endpoints failing, 1807 chain hops
  FAIL  FF scan_clk3->scan_clk3    worst -40.0 ps at u_ring.u_ring_released_sync.first$_DFF_P_/SI, 2 of 3156 endpoints failing, 1807 chain hops

The hop came from ``u_ring.ring_out_data[24]``, a flop of the ring tree, which the chain file counts as group 3 too,
into a flop on the group 3 register tree. The ECO's own timing check had judged only the endpoints behind the new
cells, not the new flops' scan inputs. The third build takes hops between two flops of the group 3 register tree,
clocks each new flop from the earlier flop's leaf, and judges the new flops' data and scan inputs too. That check
was not run on the second build's placement, so it has not been seen to fail.

The third build's ECO took about 25 minutes on 12 threads (stage logic 67 s, the timing check 70 to 86 s a mode,
detailed route 16 minutes with a peak of 32 GB, fill and final stage 2.5 minutes). It added 8 cells, displaced 43
fillers, and rerouted 17 nets (8 new, 9 changed by the ECO, 0 moved by the router), with no router marker or
antenna violation. Its hops are chain 9 ahead of ``u_sample.u_output.smp_data[502]`` and chain 8 ahead of
``u_sample.u_output.smp_data[503]``, both on ``clknet_leaf_28`` of the group 3 register tree. At placement::

  capture  SS    max    11 endpoints, worst   276.03 ps, 0 failing
  capture  FF    min    10 endpoints, worst    27.46 ps, 0 failing
  func     SS    max    12 endpoints, worst   333.93 ps, 0 failing
  func     FF    min    10 endpoints, worst    27.46 ps, 0 failing
  shift    SS    max    11 endpoints, worst   266.53 ps, 0 failing
  shift    FF    min    10 endpoints, worst    27.46 ps, 0 failing

Sign-off
--------

``signoff run signoff/zdec_1_3.toml --record`` (through ``make signoff-1.3-func`` and ``signoff-1.3-shift``, at
commit 7fa8931 with ``-j 8`` and ``-j 6``). The first shift run, with a frozen table that named only the acknowledge,
the flush register and the capture net, failed its frozen check on the registers behind the capture's clock gate
and on the added flops::

  FAIL  frozen       9 of 12 items passed, 297 s
        fail logic: 72 changes: u_ring.cfg_meta_base[0] (its logic differs from _100960_.GCLK on), ...
        fail clock_tree: 2 changes: u_ring.u_ring_released_sync.first$_DFF_P_ (added), ...
        fail listed: 1 frozen.except names that match no change: u_ring.capture

With those listed, ``--only frozen`` then named the two flops whose scan input the new flops drive::

  fail logic: 2 changes: u_sample.u_output.smp_data[502] (its cell or an input differs), ...

Two runs side by side with ``-j 6`` each ran out of memory on the 48 GB machine (the kernel stopped the func run),
so the final runs went one after the other, the second beside the hand-off views. The verdicts::

  SIGNOFF PASS zdec-1.3: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS zdec-1.3-shift: 30 passed; not applicable: antenna, levels, faults, record

Our own checks on the final database (``make floorplan-final-1.3 slvt-check-1.3 shift-hold-1.3-SS shift-hold-1.3-FF
chain-sim-1.3 reset-xcheck-1.3``, two threads each) all passed::

  PASS  scan/flops             8132 scan flops, 0 other flops, 0 scan or test enables off scan_en
  PASS  chains                 16 chains of 508 509 flops, 8132 of 8132 flops;
  PASS  slvt                   1550 of 72925 cells SLVT, 2.13 % (limit 32 %); LVT 71375, RVT 0, other 0
  PASS  SS scan_clk3->scan_clk3    worst 14.9 ps at u_ring.cfg_surface_base[11]$_DFFE_PP_/D, 0 of 3156 endpoints failing, 1807 chain hops
  PASS  FF scan_clk3->scan_clk3    worst 4.8 ps at u_ring.meta_base[4]$_SDFFE_PN0P_/D, 0 of 3156 endpoints failing, 1807 chain hops
  chain_sim: PASS
  reset_xcheck: PASS (both power-up orders, logs in build/bench/reset_xcheck_reset-order)

The figures against release 1.1 are in ``doc/release-1.3.rst``. The release bars (``--release``) were not run, and
releases 1.0 and 1.1 were rebuilt but not signed off again in this run. CI (``.ci/run`` on a clean clone of
7fa8931 with an empty HOME) passed its 9 steps in 26 minutes beside the sign-off runs.
