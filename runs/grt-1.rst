Global route of the second full netlist
=======================================

The database of run cts-1 was routed globally on Metal2 to Metal5, with 0.65 of the Metal2 capacity,
0.5 of Metal3 and 0.15 of Metal4 and Metal5 held back for the detailed router, and clock nets on Metal3
to Metal5. Hold was then repaired on global-route parasitics, and 24 antenna diodes were added for 25
violations.

Congestion
----------

The route completed, but 3,611 gcell edges carry 7,517 more tracks than the adjusted capacity allows,
and some wires on the upper layers left the track grid. No edge exceeds its full capacity, so the
router's reserve is spent where it is needed most. The congestion report holds 2,644 crowded edges, 2,308
of them vertical. Binned in 200 um squares, the excess gathers at the two ends of the north macro band::

    x 1800-2000, y 1000-1200   525 edges, 2,061 tracks over
    x    0- 200, y 1000-1200   284 edges, 1,417 tracks over
    x  200- 400, y 1000-1200   283 edges,   983 tracks over
    x 2000-2100, y 1000-1200   112 edges,   771 tracks over

The neighbor banks stand from x 273.6 to 1,862.6 um, the outer row at y 1,283.5 and the inner row at
y 1,043.7. The outer row's data, address and BIST pins face south into the 121 um channel, and their read
registers and write data leave the channel through its two ends and run down beside the inner row into
the core. At the west end that strip is also shared with the bitstream buffer. The nets named in the
report are mostly ``u_nbr_store.u_nbr_ram_top_*.rdata``, ``din_top_q`` and ``din_bottom_q``. This is
the channel-mouth crowding that the floorplan review foresaw, made worse by 72% utilization against the
planned 53%.

Timing
------

==================  ============  ============
Figure              cts-1         Global route
==================  ============  ============
WNS, slow           -1.92 ns      -3.73 ns
TNS, slow           -1,440.84 ns  -4,813.80 ns
Worst hold          0.10 ns       0.09 ns
Recovery, reset     -0.31 ns      -0.29 ns
Instances           86,760        87,620
==================  ============  ============

The worst path is still the decode loop of ``u_bin_seq.u_elem``, now ``cmd_q[34]`` to ``e_q[44]``
through about 75 cells, with the routed wires 1.8 ns slower than the placement estimate. Setup repair
was skipped because the miss is far beyond what repair on global routes can recover.

Decision
--------

Detailed routing, fill and the GDS were not run. The route uses the router's reserve at the channel
mouths and the clock is missed by half its period, so a detailed route would decide nothing that the RTL
restructuring and the outline growth will not change. The stages stay in the flow for the next netlist.
Before the next route, the floorplan should leave the north channel's ends and the strips beside the
inner row to wiring (partial placement blockages, or a wider band at the outline growth), and the
decode reset needs its buffer tree (run cts-1).

Not checked: detailed routing, antennas after detailed routing, extracted timing, the other three modes.
