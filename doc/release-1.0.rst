Release 1.0
===========

Release 1.0 of ZDEC is the design at commit 4efebff, signed off by run r19 (record
``runs/r19-launch-registers.rst``). The commits after it change only ``runs/``, ``doc/`` and the README. The release
rebuilds from its own checkout with ``make signoff``, which runs every stage that is not yet built, both ``signoff``
runs and our own checks.

Known fault
-----------

With both resets applied at power-up and ``rst_n`` released first, the core's reset can end while the ring domain
still runs on its power-up state, because the ring's reset takes effect only at its third ``ring_clk`` edge with
``ring_rst_n`` low. The core then captures the ring's power-up handshake and holding register as its configuration,
raises ``tex_req_ready`` and serves requests with surface and metadata bases that nobody wrote. This release has the
fault. It does not occur when ``rst_n`` is released only after ``ring_rst_n`` has been low for three ``ring_clk``
edges. Release 1.3 mends it (``doc/release-1.3.rst``), and the four-state reset check fails on this release for it,
as ``signoff/pending`` lists.

The run
-------

``make THREADS=14 SIGNOFF_CORES=12 signoff SIGNOFF_ARGS=--record`` at 4efebff, from the routed timing ECO on (the
stages before it kept their stamps from run r18, whose chain was rebuilt from an empty build folder), wrote
``runs/signoff.csv``, which commit 3657a8d carries. Its verdicts:

======================================== ==================================================================
Run                                      Verdict
======================================== ==================================================================
``signoff`` zdec (func workload)         SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna, levels, faults, record
``signoff`` zdec-shift (shift workload)  SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna, levels, faults, record
floorplan check, final database          pass
SLVT share                               pass, 2.11% of cells (limit 32%)
shift-mode hold by hop, SS and FF        pass, worst +3.3 ps (FF, inside group 0)
chain simulation, final netlist          pass, 8,130 bits shifted through without a mismatch
four-state reset check                   pass, as the check then ran (RTL, no power-up order)
======================================== ==================================================================

The release bars
----------------

``signoff run signoff/zdec.toml --release`` and its shift variant (``-D workload=shift -D suffix=-shift``), each
with ``-j 6`` and an output folder of its own, ran side by side at commit 3657a8d on r19's final database, in about
27 minutes::

  SIGNOFF PASS zdec: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS zdec-shift: 30 passed; not applicable: frozen, antenna, levels, faults

With ``--release`` the record check also runs and compares the run's main figures with ``runs/signoff.csv`` (27 of
27 within its bounds). The checks that stay not applicable say why: the configuration freezes nothing, the kit has
no antenna rules, no macro is a hardened block, and the project lists no fault of its own.

Figures
-------

=============================== =================================================================================
Figure                           r19
=============================== =================================================================================
setup, every mode and corner     met; worst +3.13 ps (func, SS, ``mem_req_ready`` to ``u_reorder.mem_req_id[5]``)
hold, every mode and corner      met; worst +0.36 ps (func, FF, ``mem_req_ready`` to ``u_reorder.mem_req_addr[24]``)
hold, capture and shift          met; worst +3.25 ps (FF, ``u_reorder.return_data[83]`` to ``return_data[89]/SI``)
data slew and capacitance        no pin over (worst slew 311.3 ps at SS, limit 320 ps)
clock pin slew, TT               45.995 ps worst (limit 60 ps)
power, TT                        50.65 mW func, 14.43 mW shift (estimates)
static IR drop                   func 1.43% VDD, 1.24% VSS; shift 0.49% VDD, 0.46% VSS (limit 2.4%; estimates)
cell area                        9,226.0 um2 in a 46,490 um2 die
=============================== =================================================================================

The SRAM views are typical-only: every path at a macro, the power and the IR drop rest on them (and on the
requirements' SRAM power) and are estimates. The hand-off views come from ``make handoff`` on r19's final database
(``doc/integration.rst``).

Open items
----------

No item is open in ``signoff/pending``. Limits and weaknesses written down in the run records stand, among them:

* The thinnest margins at sign-off are hold at FF, +0.36 ps at ``mem_req_addr[24]`` in func and +3.25 ps in
  capture and shift, and setup at SS, +3.13 ps.
* The seed-3 mutant draw passes 25 of 30 against a bar of 26; the five survivors are argued invisible at the ports
  in run r13's record and the plan's list of surviving mutants, not shown so.
* The flow's constraints pick one port reference register for both corners, where sign-off picks one per corner.
* The ECO's clock and skew steps use constants measured on earlier runs' databases (``eco_clock.tcl``,
  ``eco_skew.tcl``), and its verdict compares SS and FF, not TT.
* Peak current in shift is not analysed.
