Timing-driven first placement
=============================

The log of cluster-2 showed that the first global placement carried no timing weights: with ``-skip_io`` the
placer leaves them out, and the later ``-incremental -timing_driven`` run only placed the 210 um2 of scan
cells that stitching adds. The pins are placed with the floorplan, so the first run needs no ``-skip_io``. It
now runs timing-driven, which also sizes and buffers (timing-driven delta area +15%).

Results
-------

==========================  ==============  ==============
Figure                      cluster-2       cluster-3
==========================  ==============  ==============
Placed WNS                  -0.83 ns        -0.97 ns
Placed TNS                  -614.03 ns      -471.53 ns
Decode loop, placed         -0.70 ns        -0.73 ns
Trial global route          85,697 tracks   60,329 tracks
==========================  ==============  ==============

TNS improved by a quarter. The worst path now starts at a slice parameter in ``ctx_init`` and loses 1.63 ns in
one cell that repair left on a long net::

    u_ctx_init.slice_param[46]  ->  u_bin_seq.u_elem.cmd_q[5]   -0.97 ns
    remap72161/Y (sg13g2_a22oi_1)   0.17 pF   slew 2.23 ns   delay 1.63 ns

The region still overflows in the trial global route (up to 355% near the region and the south band). We
keep the timing-driven first placement and change the region (runs cluster-4 to cluster-6).

Not checked: why repair leaves the weak driver on the 0.17 pF net, the clock tree and routing.
