r13: the seed-3 mutant draw, the DR-7 case and the workload mix
===============================================================

``signoff run signoff/zdec.toml --only mutants --seed 3`` first caught 24 of 30 mutants over all modules (bar 26) and
19 of 20 in control logic (bar 14). One survivor is now caught, and five can't be seen at any port, so the draw ends
at 25 of 30 and still misses its bar by one. The design and the draw are unchanged.

=== ============================================================ ==================================================
#   Mutant                                                       Verdict
=== ============================================================ ==================================================
16  group 1 clock mux, ``clk_test`` stuck at 1                    caught by ``test=shift``. A new section stops the
                                                                 clocks, raises ``test_mode`` with ``scan_en`` low,
                                                                 runs 200 requests on all four scan clocks pulsed
                                                                 together at 5 ns and switches back to ``clk``. With
                                                                 the mutant the lane group never clocks and the run
                                                                 hangs.
3   ``present_miss`` stuck at 1 in ``line_valid``                 not visible. ``read_done``, ``present_valid`` and
                                                                 ``present_miss`` load every cycle from the same
                                                                 candidate and reset together, so whenever
                                                                 ``present_valid`` and not ``present_miss`` holds,
                                                                 ``read_done`` already holds.
5   ring ``send`` stuck at 0 where it clears ``pending``          not visible within the specification. The ring
                                                                 repeats the handshake with the same snapshot about
                                                                 every six ``ring_clk`` periods, so a write can wait
                                                                 for a running handshake at most six periods and
                                                                 about three ``clk`` cycles, which the correct design
                                                                 also takes for back-to-back writes and the
                                                                 specification allows (ten periods, switch point
                                                                 free).
10  reorder buffer 0 ``rdata_out[21]`` stuck at 1 while idle      not visible. ``beat_valid`` follows a read by one
                                                                 cycle and the decoder takes ``beat_data`` only then.
14  metadata macro read bit 59 stuck at 0                         not visible. Bits 63 to 53 of an entry are written
                                                                 as zero and never read.
20  ``hold_metadata`` bit 62 inverted                             not visible, as 14.
94  tag macro ``macro_chip_enable`` stuck at 1 (control draw)    not visible. The extra reads fall in cycles whose
                                                                 tag output nobody uses, and reads change nothing.
=== ============================================================ ==================================================

Sign-off would set aside 10, 14 and 94 as reads that no output uses, but it reports that the design is too large for
that analysis, so they stay survivors. The default draw catches 26 of 30 and 17 of 20 and passes. Design, bench,
coverage (100% of lines and branches), mutants and gatesim (22 of 22, the new section on both netlists) passed with
``--only design,bench,coverage,mutants`` and ``--only gatesim``. The bench still has 11 runs.

DR-7, a fully arrived raw miss waiting behind a hit at the queue head under output backpressure, is reached by
``test=backpressure``. Its twelve written cases never left the hit stuck at the head. The random section with long
stretches of ``smp_ready`` low reached the state in 4 episodes and 182 cycles, so a directed case was added: 80 cycles
of ``smp_ready`` low, then 4 to 12 hits, then a raw miss and its other blocks, which holds the state for about 39
cycles with 8 hits. The assertions ``no_read_while_decoder_full`` (reorder) and ``no_buffer_overflow`` (decoder) check
every cycle, and Verilator evaluates them without ``--assert``. That they would fire on a broken release was argued
from the RTL, not shown with a broken copy.

The functional workload's power was measured once for three mixes with ``signoff run --only power`` on r10's final
database, changing only the workload's plusargs:

=================== ========== ========= ========= ============
Raw misses          Total      Macros    Clock     Window
=================== ========== ========= ========= ============
1 in 4              43.72 mW   26.23 mW  4.16 mW   5,614.5 ns
1 in 8 (before)     48.52 mW   26.26 mW  4.88 mW   6,654.5 ns
1 in 16             50.32 mW   26.22 mW  5.28 mW   10,669.5 ns
=================== ========== ========= ========= ============

Power rises with the share of hits, because the lanes evaluate on every hit. ``test=workload`` now runs the 1-in-16
mix, the highest of the three, and sparser mixes were not measured. These are estimates, as the SRAM power is the
specification's.
