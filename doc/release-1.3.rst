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

TBD
