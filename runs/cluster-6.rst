Region for the loop's core
==========================

Runs cluster-2 to cluster-5 showed that a region of 13,599 cells shortens the loop but turns the region's
edges into a cut that global routing cannot carry, whatever its density. The loop itself meets the clock on
ideal wires, so only the cells whose paths have the least slack need short wires. The selection threshold was
lowered from 1 ns to 0.75 ns of slack on ideal wires, which keeps 4,203 cells (57,248 um2, 200 of them
registers). At 0.6 density the region is 378.3 by 252.2 um, centred over the south band with its lower edge
345 um above the core's.

Results
-------

=========================  ==============  ==============  ==============
Figure                     cluster-5       cluster-3       cluster-6
                           (no region)     (13,599 cells)  (4,203 cells)
=========================  ==============  ==============  ==============
Placed WNS                 -0.96 ns        -0.97 ns        -0.82 ns
Placed TNS                 -553.74 ns      -471.53 ns      -621.28 ns
Decode loop, placed        -0.83 ns        -0.73 ns        -0.74 ns
Worst hold (ideal clocks)  -0.58 ns        -0.62 ns        -0.59 ns
Trial global route         1,074 tracks    60,329 tracks   4,598 tracks
Utilization                53.3%           54.3%           54.5%
=========================  ==============  ==============  ==============

The trial global route has 3,217 gcell edges over the adjusted capacity by 4,598 tracks, all with free tracks,
most of them at the region's south-west corner and in the centre gap of the south band. The worst path runs
from the command register back into the working set::

    u_bin_seq.u_elem.cmd_q[33]  ->  u_ctx_store.entry_state[15][4][2]   -0.82 ns

It has 66 cells over 2,244 um, against 2,972 um for the loop's worst path in cluster-5. It is made of sized
inverter pairs and small gates with no outlier, and setup repair stopped at -0.92 ns on its own terms (rows
taken back) before the last legalization, not at the five-round bound. What remains is logic depth, which the
RTL restructure of the loop addresses.

The placement is 0.82 ns from timing, so the clock tree and global routing were not run on it. Not checked:
detailed routing, the other modes and the fast corner, and the hold figures after the tree.
