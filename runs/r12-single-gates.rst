r12: the tree stage without split clock gates, judged at global route
=====================================================================

Run r12 started from r11's placement (same grid) in a separate build folder on four threads, beside r11's detailed
route, to test whether the split clock gates caused r11's func hold at global route. Its tree stage had no clones,
moved a late input port register only while its setup slack at SS paid for the move, and its shift stage told a ring
crossing by the root of its clock tree rather than by module name.

The tree stage moved 8 of 880 input port registers (the memory request registers) behind one buffer
(``input port registers: 880, 8 moved behind 1 buffers``), and after its repair it missed hold at FF by -25.0 ps on 32
endpoints, with setup met (+1.6 ps), on placement parasitics.

Global route first stopped in the group balance with ``[ERROR GRT-0183] Net net35646: heap underflow during 3D maze
routing`` (EST-0104 followed). With the tree's non-default rules taken off it passed the balance and the repairs, and
then the port stage stopped in its incremental route with ``[ERROR GRT-0183] Net net8669: heap underflow during 3D
maze routing``, on a signal net. The error is not tied to the rules, so that change was not kept, and the run ended
there. It was judged on its global-route database, before the two hold stages:

======================= ====================== ====================== ==================================
Mode                    Setup SS / FF (ps)     Hold SS / FF (ps)      Worst hold path
======================= ====================== ====================== ==================================
func                    -13.5 (245) / +131.1   -20.9 (35) / -56.7     lane 4 into lane 2's ``slope_x``
                                               (438)
capture and shift       +376.4 / +625.6        -60.7 (108) / -63.0    before the shift stage
                                               (455)
======================= ====================== ====================== ==================================

Register clock pin slew at SS reached 236.1 ps, with 155 of 8,144 pins over 60 ps. The IR estimate was 1.36% on VDD
and 1.37% on VSS at 48.48 mW.

Its tree stage without the split and its global-route change are not kept in the repository. The setup-aware port
register move and the ring crossing test are (commit after r11's route).

So the split clock gates are not the cause of the func hold seen at global route, and without them the clock slew is
five times as bad by count. The next tree keeps the split and takes the setup-aware port register move and the
clock-tree test for ring crossings from this run. How far the global-route estimate of the late lane clocks holds
after routing is in r11's record.
