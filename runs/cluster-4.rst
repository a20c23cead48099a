Loop region at lower density
============================

To give the region's wires room, cluster-3 was run with the region at 0.4 density (877.6 by 585.1 um, same
13,599 cells). The layout picture shows why this does not help: the group's cells are pulled hard towards
the logic outside and pile up along the region's edges, leaving an empty band across its middle. The trial
global route overflows along the region's north and south edges instead of inside it.

=========================  ==============  ==============
Figure                     cluster-3       cluster-4
=========================  ==============  ==============
Region density             0.6             0.4
Placed WNS                 -0.97 ns        -1.16 ns
Placed TNS                 -471.53 ns      -991.97 ns
Decode loop, placed        -0.73 ns        -1.03 ns
Trial global route         60,329 tracks   54,022 tracks
=========================  ==============  ==============

The selection, not the density, sets the congestion: 13,599 cells with many nets to the rest of the core make
the region's edges a cut that every such net crosses.
