Timing-driven placement without a region
========================================

The reference for the region: cluster-3's flow with the region left out.

=========================  ==============  ==============
Figure                     cluster-3       cluster-5
=========================  ==============  ==============
Placed WNS                 -0.97 ns        -0.96 ns
Placed TNS                 -471.53 ns      -553.74 ns
Decode loop, placed        -0.73 ns        -0.83 ns
Trial global route         60,329 tracks   1,074 tracks
Utilization                54.3%           53.3%
=========================  ==============  ==============

Without the region the placement routes (622 gcell edges over the adjusted capacity, all with free tracks),
and the loop is 0.1 ns slower. The loop's worst path spans 2,972 um from cell to cell over a box of 1,650 by
380 um. The region is worth keeping only if it holds few enough cells to leave the routing as it is here.
