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

TBD
