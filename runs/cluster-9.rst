Registered-state loop on its own outline
========================================

The netlist of commit bcbbfd1 starts the decode loop from registered context states. It has 84,093 cells at
synthesis against 67,740, and its cells take 1.407 mm2 after placement (run place-loop3-3, placed on the
outline of cluster-1 at 60% utilization). The outline was derived again from that area: die 2,602.56 by
1,735.02 um, core 2,535.36 by 1,689.66 um. The supply taps and the sign-off power sources moved with it.

With this netlist only 861 cells (11,204 um2) between the loop registers have under 0.75 ns of slack on
ideal wires, so the loop region is 167.4 by 111.6 um. The placement came within 0.6 ns of the clock, and the
run went on through the clock tree and global routing.

Results
-------

==========================  ==============  ==============  ==============
Figure                      Placement       Clock tree      Global route
==========================  ==============  ==============  ==============
WNS                         -0.59 ns        -0.67 ns        -1.32 ns
TNS                         -12.90 ns       -43.35 ns       -307.08 ns
Worst hold                  -0.59 ns        0.10 ns         0.09 ns
                            (ideal clocks)  (shift 0.01)
Overflow                                                    2,726 tracks
Utilization                 52.5%           54%             53%
==========================  ==============  ==============  ==============

At every stage the worst path is inside the element sequencer, not through the engine::

    u_bin_seq.u_elem.below_q[50]  ->  u_bin_seq.u_elem.state_q[11]   -1.32 ns (global route)

The loop from the working set has 1.91 ns of slack after placement. On global routes the design missed by
1.88 ns before repair and 1.32 ns after it. The global route overflow is 2,253 gcell edges over the adjusted
capacity by 2,726 tracks, all with free tracks, spread over the decode core west of the loop region. Run
grt-4 had 1,851 tracks over at 72% utilization with the old netlist.

On the outline of cluster-1 this netlist placed at -0.47 ns (place-loop3-3), and here at -0.59 ns. The larger
die spreads the cells, and the sequencer path lost about 0.1 ns of wire.

Not checked: detailed routing, extraction, the other modes after global routing, the fast corner, and the
trial global route of the placement alone. The floorplan check passes except that signoff/pending still
lists ``floorplan_utilization``, which is now met.
