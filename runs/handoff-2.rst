Hand-off views on a routed copy
===============================

handoff-2 took the hand-off through extraction on routed metal. No routed database of the flow exists yet, so we
routed a copy of the global-route database of the same build as handoff-1 (commit d0864a7, the figures of grt-5,
4,389 tracks of overflow) with flow/detail_route.tcl at 1 thread, ran flow/final.tcl on it without the ECO stage, and
ran ``make -o final handoff`` on the result at 2 threads. The flow routes at 8 threads, and the router's result
depends on the thread count, so this layout is a test object and not a result of the flow.

The detailed route took 15 minutes and left 3 spacing violations on Metal2, with 303 nets over the antenna ratio.

``make handoff`` passed in 2 min 54 s. The extraction found no fault and took 26 s, and the nominal SPEF of 104,042
nets (209 MB) was scaled to both corners. All four views read back with the same 245 signal pins, and the chain
report matched handoff-1 (16 chains of 481 and 482 flops, 39 lockup latches).

======================================  ==================
Figure                                  handoff-2
======================================  ==================
Instances in the LVS netlist            219,629
Fill cells left out                     47,018
Decap cells kept                        116,268
Antenna diodes kept                     71
Worst setup slack, func, slow, max RC   -1.67 ns
Total negative slack, func, slow        -252.28 ns
Worst hold slack, func, fast, min RC    +0.03 ns
``tdo`` net load in the slow model      0.34 pF
======================================  ==================

The slack figures are those of the timing model sessions, with the SPEF scaled by 1.11 and 0.89 and without the ECO
stage's repair. They are the first on extracted routes and read better than the -1.88 ns of grt-5 on global routes,
but they rest on a route at another thread count.

Not run: the ECO stage, a route at the flow's thread count, and the views from the flow's own final database.
