Trees and global route of the third netlist
===========================================

The RTL with the new context working set and init table unit synthesized to 71,609 cells (7,272
registers), with the clock missed by 2.90 ns at synthesis. It was placed at the same outline and taken
through the flow of runs cts-2 and grt-2 without a change of settings.

==================  ============  ============  ============
Figure              Placement     cts-3         grt-3
==================  ============  ============  ============
WNS, slow           -3.64 ns      -2.13 ns      -3.09 ns
TNS, slow           -3,157.35 ns  -1,656.55 ns  -2,872.94 ns
Worst hold          -0.62 ns      0.10 ns       0.00 ns
Worst recovery      \-            0.30 ns       0.14 ns
Instances           85,119        88,004        89,471
Utilization         71%           72%           72%
==================  ============  ============  ============

On global-route parasitics the worst slack was -5.72 ns before repair and -3.09 ns after it. The worst
path is again the decode loop, ``u_bin_seq.u_elem.cmd_q[30]`` to ``u_bin_seq.queue_q[153]``. The balanced
reset trees held recovery without a change.

The route overflows its held-back capacity far less than in grt-2: 1,138 gcell edges by 1,685 tracks
(3,681 by 6,992 before), with 964 crowded edges in the report, 856 of them vertical. The excess is no
longer gathered at the north band's ends. The largest share (342 tracks) lies at x 1,000 to 1,200 um,
y 1,000 to 1,200 um, which is the 20 um gap between the two inner neighbor banks, and the rest is spread
over the west end of the north band, the south-east corner and the core's west half.

Detailed routing was not run: the route still spends the reserve, and the clock is missed by 3.1 ns.

Not checked: detailed routing, extracted timing, the other three modes.
