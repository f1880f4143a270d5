Design review
=============

Before any design work the plan was reviewed independently of its writing, by working concrete cases through it.
Each finding below was shown with a failing case, and the plan was changed as stated. DR-11 to DR-15 come from a
second review of the revised plan. A finding counts as covered once its test or run passes.

.. list-table::
   :header-rows: 1
   :widths: 6 8 33 31 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering test or run
   * - DR-1
     - high
     - Core reset with 40 to 64 reads outstanding. The first miss after reset reuses slots 0 and 1, the old returns
       land in them, and new lines are built from other tiles with the slots misaligned for good. Returns also write
       the buffer during reset.
     - Returns are dropped during reset. For a 512-cycle drain window after it no read is issued and every return is
       ignored, and the memory system returns every read within 500 cycles. Requests are accepted in the window and
       their misses wait.
     - ``test=reset_core``, ``zdec_messages.m``
   * - DR-2
     - high
     - A metadata read in flight across a base change and flush writes the old surface's entry and makes it valid, so
       new tiles decode in the old format. A tile allocated in the flush cycle survives the same way.
     - The entry of a metadata read that a flush followed is left invalid (as amended by DR-11), and a flush wins over
       an H2 allocation in the same cycle.
     - ``test=flush``, ``zdec_messages.m``
   * - DR-3
     - high
     - Toggle handshakes and a reset of one domain alone. After a core reset the toggles may match, and the core runs
       with base 0 and both formats off. After a ring reset, whether the core flushes depends on the number of writes
       before it.
     - After a core reset the core asks for a configuration and keeps ``tex_req_ready`` low until it has one. After a
       ring reset the ring sends its reset configuration and a flush. The toggles were later replaced (DR-12).
     - ``test=reset_core``, ``test=reset_ring``
   * - DR-4
     - high
     - ``scan_en`` held at one value in every mode, which sign-off's constrained check rejects, and the change from
       shift to capture never timed, with group 3's last shift edge 1.25 ns before the capture edge.
     - In capture ``scan_en`` is free and timed as a 2 ns scan input to every scan enable, clock gate test enable and
       macro enable gate. The protocol leaves one period without pulses around each change of ``scan_en``.
     - ``signoff run signoff/zdec.toml --only timing``, scan chain simulation
   * - DR-5
     - medium
     - Registering ``mem_req_ready`` and ``smp_ready`` before they load the port register forces a dead cycle after
       every transfer. Raw fills take 16 cycles, compressed fills 4, and hits give 8 samples a cycle.
     - Each ready drives its own port register's load enable. Only the stall up the pipeline is registered, behind a
       two-entry skid buffer.
     - ``test=backpressure``, ``test=throughput``
   * - DR-6
     - high
     - An H2 stall (metadata miss, full queue, raw miss waiting for slots) leaves the next request's H1 result only on
       the macro outputs, which the next access overwrites. It then compares against another line's tag and returns
       another tile's samples. A line read at H3 while H4 stalls is lost the same way.
     - A hold register catches the 92 H1 output bits whenever H2 does not advance, with H2 tag and decoder metadata
       writes forwarded into it. The queue head pops only when H4 takes its data.
     - ``zdec_pipeline.m``, ``test=stalls``, ``test=backpressure``
   * - DR-7
     - high
     - Output backpressure while a fully arrived raw miss waits behind a hit at the queue head. Its slots are released
       while the decoder cannot write, so beats are dropped or the fill hangs.
     - Release also needs a registered credit for the decoder's two-beat buffer. Fill writes and the bypass stall with
       H4.
     - ``test=backpressure``, where a raw miss behind 4 to 12 hits under a stall of ``smp_ready``, and the long
       stretches of ``smp_ready`` low, leave the fully arrived miss waiting at the decoder credit. The assertions
       ``no_read_while_decoder_full`` in ``zdec_reorder`` and ``no_buffer_overflow`` in ``zdec_decoder`` check
       every cycle (run r13: the directed case holds the state for about 39 cycles with 8 hits). That they would
       fire on a broken release is argued from the RTL, not shown with a broken copy.
   * - DR-8
     - medium
     - A blocking metadata miss idles the memory port for a round trip, so new tiles with cold metadata take 4 to 8
       cycles each. The 64 slots sustain one beat per cycle only up to a round trip of 51 cycles for raw tiles and
       55 for compressed ones.
     - The fill rates are stated for cached metadata at a round trip of at most 48 cycles, with the cost of a
       metadata miss. The cold-stream rate is measured without a bound. No prefetch, since the rates hold without it.
     - ``test=throughput``
   * - DR-9
     - medium
     - ``EVALUATORS`` between 9 and 15 (15 at about 52,000 cells) needs two cycles per request, so throughput halves
       instead of scaling.
     - Only 8 and 16 are legal, and elaboration fails for other values.
     - ``test=throughput`` (figures ``evaluators`` and ``hit_samples_per_kcycle``)
   * - DR-10
     - high
     - Sign-off adds ``macro_mw`` to the macros' own Liberty power, which is placeholder data (1.345 pJ an edge,
       129 uW leakage). SRAM power comes to about 76 mW in func against 25.9 mW, and 12 mW in shift against
       0.70 mW, and the drop rises to about 3.5 to 4%.
     - Power and IR read copies of the four macro views with their power groups removed, and ``macro_mw`` adds the
       estimated figures per workload. Timing uses the views unchanged.
     - Power run: ``power/instances.tsv`` shows each macro at its figure, 25.9 mW in func and 0.70 mW in shift
   * - DR-11
     - high
     - Two flushes during one metadata read. The flush count's low bit is back where it was, so the entry is made
       valid with stale metadata.
     - A sticky flushed bit for the outstanding metadata read, cleared at its allocation and set by any flush up to
       and including the cycle the entry is written. When set, the entry is written invalid.
     - ``test=flush``, ``zdec_messages.m``
   * - DR-12
     - high
     - A short core reset during a refresh. The toggle that asks the ring for a configuration is lost or seen twice,
       and the core waits for ever with ``tex_req_ready`` low.
     - Four-phase level handshakes only. The refresh request is a level held until a configuration is captured, and
       the ring's acknowledge synchronizer resets to busy.
     - ``test=reset_core``, ``test=reset_ring``, ``zdec_messages.m``
   * - DR-13
     - medium
     - Capture with all four scan clocks pulsing together relies on their ports being aligned within picoseconds.
       Larger skew lets a path between groups race.
     - One group's clock pulses in each capture cycle, as stated in the test protocol. Hold between groups is then
       not checked in capture, with that reason in the SDC.
     - ``signoff run signoff/zdec.toml --only timing``, scan chain simulation
   * - DR-14
     - high
     - A base write and the flush that follows it cross on separate paths. The flush can arrive first, and tiles of
       the new surface are then cached under the old base.
     - One ordered crossing carries configuration and flush together as a snapshot.
     - ``test=flush``, ``zdec_messages.m``
   * - DR-15
     - high
     - The bypass and queue pop rules assume the missing request's slice is ready when its line is written. A raw
       tile writes its block as two of eight beats, so the pop comes too early or the samples are incomplete.
     - A 512-bit bypass register collects the block's two beats. H4 takes it, and the queue pops, only when the
       eighth beat has been written.
     - ``test=ordering``, ``test=stalls``, ``zdec_pipeline.m``

The first review also corrected the floorplan's column widths to the macros (8.36 and 33.25 um) and moved the
crossings over the macro columns to M6. It checked and found consistent the macro area of 14,175 um2 and the
175 by 262 um outline, the seven-cycle hit path, the SRAM and return path timing, the chain order from group 3 to 0
with 1.25 ns of hold at each hop, fill at the head for sequences on one line, and the conversion of the IR limit to
2.4%.

Release 1.1
-----------

The change of release 1.1, which drops a return for a slot that is not outstanding, was reviewed the same way. The
review had the requirements, this plan, the interface and the RTL patch only, and worked stray returns cycle by cycle
in the cycle that their slot is issued, released or returned, in the drain window after a core reset and just after
it, during a flush, to a read held in the port, to an idle slot, to a beat waiting for release, as duplicates and in
bursts, and across ID wrap-around, a full ring and scan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 33 31 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering test or run
   * - DR-16
     - high
     - The patch shows the transfer term on the buffer write only. If the slot decode of the arrival and outstanding
       bits used ``return_valid``, a stray return to read 12 while it waits in the port (issued at cycle 20,
       ``mem_req_ready`` low until cycle 30) would set ``arrived[12]`` over the previous use's beat, and the real
       return would then be dropped. In the issue cycle itself the clear would win over the set and the block would
       deadlock.
     - None needed in the RTL. The slot decode of the reorder unit is enabled by ``buffer_write``, which the patch
       qualifies, so a dropped return reaches neither bit. The plan now states that the one qualified enable drives
       all three.
     - ``test=stray`` (reads held in the port, compressed and raw, with ``mem_req_ready`` low), equivalence of the
       ECO's netlist with the patched RTL
   * - DR-17
     - medium
     - The interface and plan still described release 1.0, where such a return can overwrite a beat that waits for
       release. A bench written from them could not check the owner's samples, and a mutant that restores the old
       write enable would survive.
     - Interface (Memory reads and returns, Where requests meet) and plan (Misses and ordering, runs) describe 1.1
       and say how 1.0 differs. A new run sends stray returns to every kind of slot.
     - ``test=stray``, which fails on release 1.0's RTL in three of its four parts
   * - DR-18
     - low
     - A late duplicate that arrives after the slot's next read has transferred, a misrouted return that names an
       outstanding slot, or a return given in the very cycle of its read's transfer is taken as the slot's beat, and
       the real one is then dropped. Under load a slot is outstanding for about 48 of every 64 cycles.
     - None in release 1.1. A 6-bit ID cannot tell these returns apart, and the transfer cycle would need one more
       register. The interface states that only returns naming a slot that is not outstanding are dropped, and that
       a return in the transfer cycle counts as after the transfer.
     - None can show correct data. ``test=stray`` keeps its strays off outstanding slots and off the transfer edge,
       and reports a planned stray that breaks this as an error.
   * - DR-19
     - low
     - The reorder unit's header said that a return is written if the slot is outstanding, while the outstanding bit
       is set at issue, and both comments strung facts together.
     - Both comments reworded in the patch.
     - Review of the patch

The review also suggested splitting issue from transfer in the Murphi message model and letting its memory send a
return for any slot that is not outstanding. That model was not changed for release 1.1.

Release 1.2
-----------

The threshold-voltage swap of release 1.2 was reviewed with the requirements, the plan, the integration notes and
the swap's scripts only. The review worked cells critical only in capture or shift, cells driving macro pins, port
paths, clock gate enables, cells on both near-critical and slack-rich paths, hold at both ends of a path, slew
merging, the clock pins of swapped registers, and the corners that the rule times. It ran nothing, so its numbers are
worked examples. The fixes below are for the next build of release 1.2; run r23 was made before them.

.. list-table::
   :header-rows: 1
   :widths: 6 8 33 31 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering test or run
   * - DR-20
     - high
     - An endpoint below the allowance in release 1.1 gets a floor below zero. With +0.3 ps of setup the floor is
       0.3 - 0.5 = -0.2 ps, so a clock edge pulled 0.4 ps earlier by swapped neighbours passes the swap and its guard
       and fails sign-off. Hold has the same gap with its 0.1 ps allowance.
     - Open. No floor may go below the measured separation (0.42 ps setup, 0.22 ps hold), or below release 1.1's
       own slack where that was lower.
     - In r23 the worst setup is +2.39 ps and hold +1.22 ps at FF in func, so no endpoint came near zero; sign-off
       of r23
   * - DR-21
     - high
     - Slew and capacitance are not in the rule. A swapped driver of an SRAM input or of the ``scan_en`` tree, which
       is constant in every mode's timing, can raise a slew past its limit.
     - Open in the stage. The guard is to fail on any slew or capacitance violation that release 1.1 did not have.
     - The electrical check of ``signoff`` on release 1.2 (r23)
   * - DR-22
     - high
     - The flops of the ``zdec_sync`` synchronizers are swapped with the rest. A higher threshold resolves
       metastability more slowly at 0.63 V, and no MTBF is given for either flavour.
     - Open. The next build keeps the synchronizer flops' masters.
     - A guard check that no synchronizer flop changed master
   * - DR-23
     - medium
     - The 20 ps macro margin is applied to each endpoint's worst path only. An endpoint fed by a macro at 40 ps and
       by a register at 30 ps can end with the macro path at 15 ps while its worst path, from the register, keeps
       its 10 ps.
     - Open. Time the worst path from a macro to each such endpoint separately.
     - Guard report of each endpoint's worst macro path
   * - DR-24
     - medium
     - Repair stops when the endpoint is back above its floor, which can leave swapped cells on a second path into
       it below the 10 ps cell margin. The guard would then fail.
     - Open in the swap. The guard's cell margin check caught none in r23 (least slack of a swapped cell 10.04 ps in
       func).
     - Guard in func (r23)
   * - DR-25
     - medium
     - The last func pass can undo swaps after capture and shift have checked the list, and nothing times those modes
       again before the final database.
     - The guard times all three modes on the extracted final database and fails on any floor. In r23 the last func
       pass undid nothing. Repeating the modes until a pass undoes nothing is open.
     - Guard in capture and shift (r23)
   * - DR-26
     - low
     - Swapped registers on a clock net above the leaf, such as a port register's own buffer, can move the clock of a
       register on another net, and the reference register's protection covers only its leaf net.
     - Open. Take the neighbours from every net of the clock path below the mux.
     - None yet
   * - DR-27
     - low
     - The fixed recovery of 0.3 of a cell's delay, the whole-tier undo of side drivers and leaf registers, and never
       trying an undone cell again cost leakage.
     - None needed for timing. r23 undid 5,614 swaps in its last batch.
     - r23 swap log
   * - DR-28
     - low
     - The plan said clock gate fan-in is kept, while only the fan-in of the clock muxes is (an ICG's output has arcs
       from its clock input alone). The macro margin was also given a hold reason, and the test modes' allowance
       rests on a separation measured in func only.
     - Plan corrected, and the separation measured in every mode (r23).
     - ``scripts/timing_separation.py`` on each mode's table

Release 1.3
-----------

Release 1.3 mends a fault of the configuration crossing at power-up that releases 1.0 and 1.1 carry, and the
four-state reset check that did not show it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 33 31 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering test or run
   * - DR-29
     - high
     - Both resets from power-up, ``rst_n`` released after 4 ``clk`` cycles and ``ring_rst_n`` after 8 ``ring_clk``
       cycles. Both synchronizers reset synchronously, so the ring runs on its power-up state until its third
       ``ring_clk`` edge with ``ring_rst_n`` low, while the core's reset ends at 7 ns. The core synchronizes the
       ring's power-up ``request``, loads the unreset ``snapshot_*`` and raises ``tex_req_ready`` at 10.5 ns, and a
       request accepted then reads its metadata from the power-up ``META_BASE``.
     - ``ring_rst_n`` passes through a two-flop synchronizer on ``clk`` (``u_ring.u_ring_released_sync``), and the
       core captures nothing while it reads low (``eco/reset-order/rtl.patch``).
     - ``test=reset_ring`` opens from power-up, and every run fails on a request accepted before the ring's reset
       has ended. It fails on release 1.1 at 10.5 ns (r24).
   * - DR-30
     - high
     - The four-state reset check ran on the RTL, where Icarus takes the ``else`` branch of ``if (capture)`` on an
       unknown ``capture``, stopped checking the core's outputs two edges after the first core reset, and never
       applied both resets at power-up.
     - The check runs on a generic gate-level netlist with every enable and synchronous reset as a mux, checks every
       control output from the end of each reset on, and applies both resets from power-up in each order.
     - ``scripts/reset_xcheck.sh`` fails on releases 1.0 and 1.1 (``tex_req_ready`` unknown from 10 ns) and passes
       on release 1.3 (r24).
   * - DR-31
     - low
     - The power-up opening rests on Verilator's start of every register at one, and the bench turns assertions off
       until the core reset has acted, since they fire on the power-up state before it. The four-state check's
       netlist is generic, so it does not show how the kit's cells treat unknowns.
     - Open. The chain simulation runs the final netlist with the kit's models, from known scan state only.
     - None yet
