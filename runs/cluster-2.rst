Decode loop region
==================

With the outline of cluster-1, the worst paths still run inside the decode loop
(``u_bin_seq.u_elem.cmd_q[31]`` to ``cmd_q[36]``, -1.04 ns). Timed on ideal wires the same repaired path meets
with 0.34 ns to spare, so about 1.4 ns is wire. Its 72 cells lie in a box of 1,000 by 380 um, with 2,853 um of
Manhattan distance from cell to cell.

Cluster
-------

Synthesis is flat, so only the registers keep their unit names. The flow takes the registers of
``u_arith_engine``, ``u_ctx_store`` (without the bank wrappers) and ``u_bin_seq.u_elem``, walks the logic
forward from them and backward from them, and keeps the cells found both ways, which are the cells between
two loop registers. Of these it keeps the ones with under 1 ns of slack on ideal wires (13,599 cells,
205,383 um2) and puts them in an inclusive region at 0.6 density (716.6 by 477.7 um), centred over the south
band. Slacks are read before any parasitics, and only on outputs and data inputs, since the unbuffered
reset nets fail recovery by tens of ns at that point.

A first try repaired setup straight after design repair. Repair reached -0.07 ns, but legalization then
moved cells up to 256 um and the placed WNS came out at -2.73 ns. The flow now legalizes before setup repair,
and the second legalization moves nothing.

Results
-------

=========================  ==============  ==============
Figure                     cluster-1       cluster-2
=========================  ==============  ==============
Placed WNS                 -1.04 ns        -0.83 ns
Placed TNS                 -552.43 ns      -614.03 ns
Decode loop, placed        -0.91 ns        -0.70 ns
Worst path length          2,853 um        1,789 um
Trial global route         969 tracks      85,697 tracks
Utilization                52.8%           54.1%
=========================  ==============  ==============

The region shortens the loop but cannot be routed. The trial global route reports 14% of the die beyond what
detailed routing can fill, concentrated in the 200 um tiles of the region and below it, up to 325% of
capacity. The region holds 0.75 density after repair, since cells outside the group may enter it.

Not checked: the clock tree and routing.
