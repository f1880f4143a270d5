Release 1.3
===========

Release 1.3 of ZDEC takes no configuration from the ring before the ring's own reset has acted. With both resets
applied at power-up, releases 1.0 and 1.1 can leave the core's reset while the ring domain still runs on its
power-up state, and the core then captures the ring's power-up handshake and holding register as its configuration
and serves requests with bases that nobody wrote. In release 1.3 the core holds its capture while ``ring_rst_n``,
synchronized into ``clk``, reads low, so the two resets may be released in either order. The ports, the ring
protocol and every other behaviour are release 1.1's.

Release 1.3 is a functional ECO on release 1.1's final database. Releases 1.0 and 1.1 keep their sources, patches
and scripts, and ``make`` still rebuilds both. The change is a patch to the ring unit and to the bench in
``eco/reset-order/``, applied after release 1.1's, and the ECO's own stages add the new synchronizer and gates to a
copy of release 1.1's final database, place them beside their loads with every other cell locked, and route only
the changed nets. The run is r24 (record ``runs/r24-reset-order-eco.rst``).

The logic
---------

The ring reset pin passes through a two-flop synchronizer on ``clk`` (``u_ring.u_ring_released_sync``), with no
reset of its own, like the reset synchronizers. The ring's reset acts at its third ``ring_clk`` edge with
``ring_rst_n`` low, which is before the pin may rise, and the core sees the pin high two ``clk`` edges after it
rises. So once the synchronizer reads high, the ring's request has been reset, and a request that the ring raises
carries a snapshot written after its reset. ``capture`` becomes ``request_seen && !acknowledge && ring_released``.
A ring reset alone also holds the capture from two ``clk`` edges after the pin falls, which changes nothing, since
the ring then clears its request and sends its reset configuration afterwards.

In release 1.1's database the capture is an inverter behind a NAND of the inverted acknowledge and the synchronized
request, and the acknowledge's next state is the request outside reset. The ECO adds the two flops, an inverter
behind each, an AND gate on the NAND's request input, a NAND and an AND gate that let the acknowledge rise only on a
capture, and an AND gate that lets the flush pulse come only with one (``eco/reset-order/logic.tcl``, eight cells in
all). Both flops are scan flops. They join chains 8 and 9, which had 508 flops, between two flops of the group 3
register tree, and take the earlier flop's clock leaf, so that their scan hops see no skew. The 16 chains then hold
8,132 flops in chains of 508 or 509.

The existing constraints cover the new crossing. ``ring_rst_n`` is bounded to 1 ns into any first stage and has no
hold check (``constraints/zdec_flow.sdc``, Resets), and the sign-off crossing check takes it as a reset that reaches
only synchronizer chains.

Before and after
----------------

Release 1.1's figures are those of ``signoff`` in run r20, and release 1.3's those of ``signoff`` in run r24 on its
final database (``signoff/zdec_1_3.toml``, both workloads, with ``--record``).

=================================== ================================ ================================
Figure                               Release 1.1 (zdec-1.1)           Release 1.3 (zdec-1.3)
=================================== ================================ ================================
cells added, changed                 134 added, 7 loads moved         8 added (2 scan flops, 6 gates)
cells moved, resized, removed        0, 0, 0                          0, 0, 0
nets rerouted                        240                              17 (8 new, 9 changed by the ECO,
                                                                      0 moved by the router)
frozen check                         pass, 12 of 12 items             pass, 12 of 12 items
equivalence                          pass, against its patched RTL    pass, against its patched RTL
                                                                      (8,132 registers)
setup, func SS / TT / FF             +2.05 / +89.3 / +133.0 ps        +2.47 / +87.6 / +132.9 ps
setup, capture and shift SS          +334.2 and +134.8 ps             +295.9 and +134.8 ps
hold, func SS / TT / FF              +0.73 / +2.10 / +0.31 ps         +1.17 / +0.40 / +0.22 ps
hold, capture and shift FF           +3.25 ps                         +3.25 ps
data slew, SS (limit 320 ps)         311.3 ps, none over              311.3 ps, none over
clock pin slew, TT (limit 60 ps)     46.0 ps                          46.0 ps
power, func workload (TT)            55.61 mW                         55.62 mW
power, shift workload (TT)           14.45 mW                         14.45 mW
IR drop, func VDD and VSS            1.68% and 1.42%                  1.68% and 1.42%
IR drop, shift VDD and VSS           0.49% and 0.46%                  0.49% and 0.46%
DRC, LVS                             pass, pass                       pass, pass
placed cells, cell area              72,917, 9,239.1 um2              72,925, 9,240.3 um2
scan flops, chains                   8,130 in 16 of 508 or 509        8,132 in 16 of 508 or 509
=================================== ================================ ================================

The worst capture setup path is now the new one, from ``ring_rst_n`` into the synchronizer's first stage, with the
2 ns scan budget at the port. The worst func paths are release 1.1's (``mem_req_ready`` into
``u_reorder.mem_req_id[5]`` for setup and into ``u_reorder.mem_req_addr[24]`` for hold). The func hold at FF moved
from +0.31 to +0.22 ps on that path, which the ECO did not touch. At the ECO's placement, before its route, the new
cells' paths met setup at SS and hold at FF in every mode with the sign-off constraints, over the 10 to 12
endpoints that they reach and the new flops' own inputs: +333.9 ps and +27.5 ps in func, +276.0 ps and +27.5 ps in
capture, +266.5 ps and +27.5 ps in shift.

Our own checks passed on release 1.3's final database: the floorplan check (8,132 scan flops in 16 chains of 508 or
509, no other flop), SLVT share (2.13%, 1,550 of 72,925 cells), shift-mode hold by hop (worst +14.9 ps at SS and
+3.3 ps at FF, and +4.8 ps at FF inside group 3), the chain simulation on the final netlist (8,132 bits, no
mismatch) and the four-state reset check in both power-up orders.

The SRAM views are typical-only: every path at a macro, the power and the IR drop rest on them (and on the
requirements' SRAM power) and are estimates.

The hand-off views
------------------

``make handoff-1.3`` (part of ``make handoff``) builds release 1.3's views from the ECO's final database in
``build/handoff-1.3/``, named as release 1.0's with ``zdec-1.3`` in place of ``zdec`` (``zdec-1.3.gds``,
``zdec-1.3.lef``, ``zdec-1.3_SS.lib`` and so on). Ports, pins, outline and the power straps are release 1.0's. r24
built them at commit e7530e5.

Open items
----------

No item of release 1.3 is open in ``signoff/pending``. These limits stand:

* The release bars (``signoff run --release``) were not run on release 1.3, and no ``make signoff`` ran over every
  release from an empty build folder in r24.
* The bench's power-up opening rests on Verilator's start of every register at one, and the four-state check runs a
  generic netlist, not the final one with the kit's cells (Design review, DR-31).
* Hold at FF and setup at SS stay thin, as in releases 1.0 and 1.1.
